import re
import struct
import sys
import zlib
from pathlib import Path

lef_dir, def_path, png_path = sys.argv[1:4]
width_px = 1000
background = (12, 12, 12)
macro_colour = (70, 70, 70)
stage_colour = (0, 158, 115)
wire_colours = {"M2": (255, 190, 90), "M3": (255, 140, 40), "M4": (255, 190, 90), "M5": (240, 90, 60),
                "M6": (255, 230, 120), "M7": (230, 60, 160)}

sizes = {}
for name in [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + ["fakeregfile_128x64.lef"]:
    master = None
    for line in (Path(lef_dir) / name).read_text().splitlines():
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and master:
            sizes[master] = (float(match.group(1)), float(match.group(2)))

text = Path(def_path).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)

# wire segments of the refill exit nets
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
segments = []
for entry in re.findall(r"^    - refill_out\[\d+\] \(.*?;\n", nets, re.M | re.S):
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)(?: TAPER)? ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", entry):
        coordinates = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            previous = coordinates[-1] if coordinates else (0, 0)
            coordinates.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
        segments += [(layer, start, end) for start, end in zip(coordinates, coordinates[1:])]
if not segments:
    sys.exit(f"{def_path}: no wiring on the refill exit nets")

scale = width_px / (die[2] - die[0])
height_px = int((die[3] - die[1]) * scale) + 1
pixels = [bytearray(bytes(background) * width_px) for _ in range(height_px)]


def fill(x0, y0, x1, y1, colour, outline=False):
    left, right = max(0, int((x0 - die[0]) * scale)), min(width_px - 1, int((x1 - die[0]) * scale))
    top, bottom = max(0, int((die[3] - y1) * scale)), min(height_px - 1, int((die[3] - y0) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            if outline and top < row < bottom and left < column < right:
                continue
            pixels[row][3 * column:3 * column + 3] = bytes(colour)


# macros and the second refill stage, then the exit wiring on top
for name, master, x, y in components:
    if master in sizes and (master.startswith("fakeregfile") or name.startswith("u_refill_second")):
        width, height = sizes[master]
        x, y = int(x) / units, int(y) / units
        fill(x, y, x + width, y + height, macro_colour if master.startswith("fakeregfile") else stage_colour)
for layer, (x0, y0), (x1, y1) in segments:
    fill(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), wire_colours.get(layer, (255, 255, 255)))
fill(die[0], die[1], die[2], die[3], (200, 200, 200), outline=True)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
Path(png_path).write_bytes(png)
print(f"{png_path}: {len(segments)} exit wire segments, {width_px} x {height_px} pixels")
