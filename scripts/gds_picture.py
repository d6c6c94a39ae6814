# usage: $PYTHON_EXE scripts/gds_picture.py GDS TOP OUT.png [--width PIXELS] [--box X1 Y1 X2 Y2] [--nets FILE]
import argparse
import os
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# GDS layer and colour of each metal
METALS = [
    (19, "#b4bef0"),  # M1
    (20, "#e03030"),  # M2
    (30, "#30b030"),  # M3
    (40, "#e8a000"),  # M4
    (50, "#10b8d8"),  # M5
    (60, "#c050c0"),  # M6
    (70, "#8a5a2a"),  # M7
    (80, "#404040"),  # M8
    (90, "#000000"),  # M9
]
CUTS = [21, 25, 35, 45, 55, 65, 75, 85]  # V1 to V8
SUPPLY_NETS = {"VDD", "VSS"}
SUPPLY_DATATYPE = 1000
MARKED_DATATYPE = 1001
VIA_LAYER = 237
SRAM_LAYER = 236
OUTLINE_LAYER = 235
BOUNDARY_LAYER = 100

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--box", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                    help="area in um, default the whole top cell")
parser.add_argument("--lef-folder", type=Path,
                    default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef",
                    help="LEF of every macro whose GDS cell is empty, as NAME.lef")
parser.add_argument("--nets", type=Path, help="file of net names, one a line, whose wires are drawn bold")
args = parser.parse_args()
marked_nets = set(args.nets.read_text().split()) if args.nets else set()

# headless view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drop-small-cells", "false")
view.set_config("drawing-workers", "2")
index = view.load_layout(args.gds, False)
cellview = view.cellview(index)
cellview.cell_name = args.top
layout = cellview.layout()

# The kit's SRAMs have no GDS of their own, so their cells are empty and would
# not show. Each gets the outline of its LEF macro on a layer of its own.
sram = layout.layer(SRAM_LAYER, 0)
for cell in layout.each_cell():
    lef = args.lef_folder / f"{cell.name}.lef"
    if cell.bbox().empty() and lef.is_file():
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text()).groups()
        cell.shapes(sram).insert(db.DBox(0, 0, float(width), float(height)))

# Wires carry their net's name as GDS property 1, so supply wires move to a
# datatype of their own and are drawn as faint outlines. Drawn solid, the grid
# would cover the die from M5 up and every empty row on M1 and M2.
for number, _ in METALS:
    source = layout.find_layer(number, 0)
    if source is None:
        continue
    target = layout.layer(number, SUPPLY_DATATYPE)
    marked_layer = layout.layer(number, MARKED_DATATYPE)
    for cell in layout.each_cell():
        supply, signal, marked = db.Shapes(), db.Shapes(), db.Shapes()
        for shape in cell.shapes(source).each():
            net = dict(layout.properties(shape.prop_id)).get(1) if shape.prop_id else None
            if net in SUPPLY_NETS:
                supply.insert(shape)
            elif net in marked_nets:
                marked.insert(shape)
            else:
                signal.insert(shape)
        cell.shapes(source).assign(signal)
        cell.shapes(target).insert(supply)
        cell.shapes(marked_layer).insert(marked)

# Via cells carry no net name, so every via, cuts and enclosures, is drawn
# faint. The grid's via arrays would otherwise draw M7 to M9 solid again.
cuts = [layout.find_layer(number, 0) for number in CUTS]
via = layout.layer(VIA_LAYER, 0)
for cell in layout.each_cell():
    if any(layer is not None and not cell.shapes(layer).is_empty() for layer in cuts):
        for layer in layout.layer_indexes():
            if layer != via:
                cell.shapes(via).insert(cell.shapes(layer))
                cell.shapes(layer).clear()

# layer properties, drawn in list order
def add_layer(source, colour, stipple):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = stipple
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.clear_layers()
add_layer(f"{BOUNDARY_LAYER}/0", "#f0f0f0", 0)
for number, _ in METALS:
    add_layer(f"{number}/{SUPPLY_DATATYPE}", "#c8c8c8", 1)
add_layer(f"{VIA_LAYER}/0", "#b0b0b0", 1)
for number, colour in METALS:
    add_layer(f"{number}/0", "#d8d8d8" if marked_nets else colour, 0)
for number, colour in METALS:
    add_layer(f"{number}/{MARKED_DATATYPE}", colour, 0)
add_layer(f"{SRAM_LAYER}/0", "#000000", 1)
add_layer(f"{OUTLINE_LAYER}/0", "#000000", 1)

# every level expanded
view.max_hier()
box = db.DBox(*args.box) if args.box else layout.cell(args.top).dbbox()
view.zoom_box(box)
height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, box, False)
print(f"gds_picture: wrote {args.out} ({args.width} x {height}) of {args.top} in {args.gds}")
