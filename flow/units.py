import re
import struct
import sys
import zlib
from pathlib import Path

lef_dir, def_path, png_path = sys.argv[1:4]
width_px = 1600

unit_colours = {
    "u_front": (230, 159, 0),
    "u_history0": (86, 180, 233),
    "u_history1": (0, 114, 178),
    "u_lookup": (240, 228, 66),
    "u_update": (204, 121, 167),
    "u_ring": (213, 94, 0),
    "u_refill_first": (0, 158, 115),
    "u_refill_second": (120, 220, 120),
}
other_colour = (110, 110, 110)
macro_colours = {"gen_pht": (150, 40, 40), "gen_lht": (40, 40, 150), "gen_brt": (30, 110, 60)}
background = (12, 12, 12)

# cell sizes from the LEF files
sizes = {}
lef_files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + ["fakeregfile_128x64.lef"]
for name in lef_files:
    master = None
    for line in (Path(lef_dir) / name).read_text().splitlines():
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and master:
            sizes[master] = (float(match.group(1)), float(match.group(2)))

# placed components
units_per_micron = 1000
die = None
cells = []
in_components = False
for line in Path(def_path).read_text().splitlines():
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units_per_micron = int(match.group(1))
    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if match:
        die = [int(value) / units_per_micron for value in match.groups()]
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    elif in_components:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orientation = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units_per_micron, int(y) / units_per_micron, orientation))
if die is None or not cells:
    sys.exit(f"{def_path}: no die area or no placed components")

scale = width_px / (die[2] - die[0])
height_px = int((die[3] - die[1]) * scale) + 1
pixels = [bytearray(bytes(background) * width_px) for _ in range(height_px)]


def fill(x0, y0, x1, y1, colour, outline=False):
    left, right = max(0, int((x0 - die[0]) * scale)), min(width_px - 1, int((x1 - die[0]) * scale))
    top, bottom = max(0, int((die[3] - y1) * scale)), min(height_px - 1, int((die[3] - y0) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            if outline and top < row < bottom and left + 1 < column < right - 1:
                continue
            pixels[row][3 * column:3 * column + 3] = bytes(colour)


# standard cells, then macros on top
for name, master, x, y, orientation in cells:
    if master not in sizes or master.startswith("fakeregfile"):
        continue
    width, height = sizes[master]
    colour = unit_colours.get(name.split(".")[0], other_colour)
    fill(x, y, x + width, y + height, colour)
for name, master, x, y, orientation in cells:
    if not master.startswith("fakeregfile"):
        continue
    width, height = sizes[master]
    colour = next((value for key, value in macro_colours.items() if key in name), other_colour)
    fill(x, y, x + width, y + height, colour)
    fill(x, y, x + width, y + height, (230, 230, 230), outline=True)

# spare cells last, each under a marker larger than the cell, so that a cluster shows at this scale
spare_colour = (255, 255, 255)
spares = 0
for name, master, x, y, orientation in cells:
    if not name.startswith("spare_") or master not in sizes:
        continue
    width, height = sizes[master]
    fill(x - 0.3, y - 0.3, x + width + 0.3, y + height + 0.3, spare_colour)
    spares += 1

# die outline
fill(die[0], die[1], die[2], die[3], (200, 200, 200), outline=True)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
Path(png_path).write_bytes(png)
print(f"{png_path}: {len(cells)} components, {spares} spare cells marked, {width_px} x {height_px} pixels")
