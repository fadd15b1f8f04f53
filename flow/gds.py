import re
import sys
from pathlib import Path

import klayout.db as db

def_path, gds_path, platform = sys.argv[1], sys.argv[2], Path(sys.argv[3])
black_boxes = re.compile(sys.argv[4])

# the platform's LEF/DEF layer map, with the LEF files named in full so that vias come through
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lef_dir = platform / "lef"
options.lefdef_config.lef_files = [str(lef_dir / "asap7_tech_1x_201209.lef")] + [
    str(lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [str(lef_dir / "fakeregfile_128x64.lef")]

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts from the platform's GDS files
library = db.Layout()
for vt in ("R", "L", "SL"):
    library.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
if abs(library.dbu - layout.dbu) > 1e-12:
    sys.exit(f"cell GDS unit {library.dbu} differs from the layout's {layout.dbu}")

# Each placed cell is emptied of its LEF view and takes its GDS. Cells without a GDS (the register-file macros)
# stay empty, so the GDS holds them as black boxes with only their place and outline.
missing = []
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name.startswith("via"):
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.is_leaf() and not black_boxes.match(cell.name):
            if any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
                missing.append(cell.name)
            continue
        if black_boxes.match(cell.name):
            cell.clear()
            empty.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    sys.exit(f"no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

layout.write(gds_path)
print(f"gds: {gds_path}, top {top.name}, {layout.cells()} cells, black boxes: {' '.join(sorted(empty)) or 'none'}")
