import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros to outline")
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=3000)
parser.add_argument("--draft", required=True, help="the same picture as a PPM, for the palette step")
args = parser.parse_args()

# MACRO OUTLINES
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

def_text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                               def_text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
top.shapes(die_layer).insert(db.DBox(*die))

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)
for name, master, x, y, orient in component.findall(def_text):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / dbu, int(y) / dbu
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

# CONGESTION
# Each gcell edge over capacity is drawn in one of four shades by how many tracks it lacks.
levels = [1, 3, 6, 10]
level_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]
entry = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
count = 0
for direction, overflow, x1, y1, x2, y2 in entry.findall(open(args.report).read()):
    level = max(index for index, least in enumerate(levels) if int(overflow) >= least or index == 0)
    top.shapes(level_layers[level]).insert(db.DBox(float(x1), float(y1), float(x2), float(y2)))
    count += 1

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colors = {die_layer: 0x000000, macro_layer: 0x8080c0}
colors.update(zip(level_layers, [0xffd000, 0xff9000, 0xff4000, 0xc00000]))
for index, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if index != die_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.out, args.width, height)
print(f"wrote {args.out}: {count} congested gcell edges")

# DOCUMENTS' COPY
# The pixel buffer's bytes are its size and then BGRA words.
words = view.get_pixels(args.width, height).to_bytes()[-4 * args.width * height:]
rgb = bytearray(3 * args.width * height)
for channel in range(3):
    rgb[channel::3] = words[2 - channel::4]
with open(args.draft, "wb") as handle:
    handle.write(f"P6\n{args.width} {height}\n255\n".encode() + rgb)
