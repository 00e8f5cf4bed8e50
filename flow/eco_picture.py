# ECO region picture

import argparse
import fnmatch
import re

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--mark", action="append", default=[], help="name pattern of the cells to fill")
parser.add_argument("--skip", action="append", default=[], help="master pattern of the cells to leave out")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the cell sizes
sizes = {}
for path in arguments.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Read the placed cells
text = open(arguments.def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cells_layer = layout.layer(1, 0)
marked_layer = layout.layer(2, 0)
x0, y0, x1, y1 = arguments.area
marked = 0
for entry in components.split(";"):
    match = placed.search(entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes or any(fnmatch.fnmatch(master, pattern) for pattern in arguments.skip):
        continue
    width, height = sizes[master]
    if orient not in ("N", "S", "FN", "FS"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    if left > x1 or left + width < x0 or bottom > y1 or bottom + height < y0:
        continue
    box = kdb.DBox(left, bottom, left + width, bottom + height)
    name = name.replace("\\", "")
    if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.mark):
        top.shapes(marked_layer).insert(box)
        marked += 1
    else:
        top.shapes(cells_layer).insert(box)

# Draw the cells in outline and the marked ones filled
view = klay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("eco"), index)
for layer, color, pattern in ((1, 0x808080, 1), (2, 0xE03020, 0)):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(kdb.DBox(x0, y0, x1, y1))
height = int(arguments.width * (y1 - y0) / (x1 - x0))
view.save_image(arguments.out, arguments.width, height)
print(f"picture: {marked} marked cells in {arguments.out}")
