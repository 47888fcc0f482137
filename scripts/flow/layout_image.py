"""Render a placed or routed DEF of eqrx to a PNG with KLayout.

usage: $PYTHON_EXE scripts/flow/layout_image.py DEF PNG [--routing | --units [--change NETS...]]

With --change, the wiring of the nets that the files name (one a line) is
drawn over the units, and the spare cells on those nets are drawn apart from
the unused ones.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_style import add_layer, plain_view  # noqa: E402

def_file, png_file = sys.argv[1], sys.argv[2]
show_routing = "--routing" in sys.argv
show_units = "--units" in sys.argv
change_files = sys.argv[sys.argv.index("--change") + 1:] if "--change" in sys.argv else []
change_nets = set()
for path in change_files:
    with open(path) as stream:
        change_nets |= {line.strip().replace("\\", "") for line in stream if line.strip()}
if change_files and not change_nets:
    sys.exit(f"layout_image: {change_files} name no net")

sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
# supply straps hide the cells at this scale
lefdef.produce_special_routing = False
lefdef.produce_routing = show_routing

if not show_units:
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    view.save_image(png_file, 1600, 440)
    sys.exit(0)

# unit colours
units = [
    ("u_afe_fifo", "#1f5fb4"),
    ("u_preamble_detect", "#ff7f0e"),
    ("u_rx_front", "#2ca02c"),
    ("u_equalizer", "#d62728"),
    ("u_capture", "#9467bd"),
    ("u_carrier_loop", "#8c564b"),
    ("u_despreader", "#e377c2"),
    ("u_rx_back", "#a6a600"),
    ("u_viterbi", "#17becf"),
    ("u_traceback", "#2b2f8f"),
    ("u_survivor", "#e0a800"),
    ("u_mac_out", "#000000"),
    ("u_reg_port", "#ff00cc"),
    ("u_reg_file", "#00796b"),
    ("other", "#bdbdbd"),
    ("spare_*", "#00d000"),
]
if change_nets:
    units += [("spare_* in use", "#00ffff"), ("changed nets", "#000000")]

# the stdcell LEF names a FOREIGN cell in every macro, and KLayout leaves
# such cells empty unless it is told to build them from the LEF
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = 1
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
if change_nets:
    lefdef.produce_routing = True
    lefdef.net_property_name = 2

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()
outline = placed.find_layer(200, 0)
die = top.bbox_per_layer(outline)

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index + 1, 0) for index, (name, color) in enumerate(units)}
macro_layer = picture.layer(100, 0)
die_layer = picture.layer(101, 0)
canvas.shapes(die_layer).insert(die)

# spare cells with a pin on a changed net, from the DEF's net section
used = set()
if change_nets:
    with open(def_file) as stream:
        text = stream.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split(";"):
        words = entry.split()
        if len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") in change_nets:
            used |= {name for name in words if name.startswith("spare_")}

# cells and macros
spares = []
for instance in top.each_inst():
    name = instance.property(1)
    master = instance.cell.name
    if name is None or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
    if master.startswith("RM_IHPSG13"):
        label = db.Text(name, db.Trans(box.center()), 16000, -1)
        label.halign = db.Text.HAlignCenter
        label.valign = db.Text.VAlignCenter
        canvas.shapes(macro_layer).insert(box)
        canvas.shapes(macro_layer).insert(label)
        continue
    # a spare cell is drawn 8 um larger all round, so its group shows
    if name.startswith("spare_"):
        spares.append((box.enlarged(8000, 8000), name in used))
        continue
    unit = name.split("/")[0] if "/" in name else "other"
    canvas.shapes(layers.get(unit, layers["other"])).insert(box)
for box, in_use in sorted(spares, key=lambda spare: spare[1]):
    canvas.shapes(layers["spare_* in use" if in_use else "spare_*"]).insert(box)

# wiring of the changed nets
if change_nets:
    for index in placed.layer_indexes():
        for shape in top.shapes(index).each():
            net = shape.property(2)
            if net is None or net.replace("\\", "") not in change_nets:
                continue
            # a routed path is drawn segment by segment, not as its bounding box
            points = list(shape.path.each_point()) if shape.is_path() else []
            pieces = [db.Box(a, b) for a, b in zip(points, points[1:])] or [shape.bbox()]
            for piece in pieces:
                canvas.shapes(layers["changed nets"]).insert(piece.enlarged(2000, 2000))

# legend
columns = 5
pitch = die.width() // columns
for index, (name, color) in enumerate(units):
    x = die.left + (index % columns) * pitch
    y = die.bottom - 60000 - (index // columns) * 60000
    # KLayout marks the origin of every text with a dot, so it is hidden
    # in the swatch and a space keeps the name clear of it
    label = db.Text(" " + name, db.Trans(x + 30000, y), 28000, -1)
    label.valign = db.Text.VAlignCenter
    canvas.shapes(layers[name]).insert(db.Box(x, y - 16000, x + 32000, y + 16000))
    canvas.shapes(layers[name]).insert(label)

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = [(layers[name], color, True) for name, color in units]
styles += [(macro_layer, "#000000", False), (die_layer, "#505050", False)]
for layer, color, filled in styles:
    add_layer(view, layer, color, filled, 1 if filled else 2)
plain_view(view)
view.zoom_fit()
# doubled line width closes the gaps between single cells at this scale
view.save_image_with_options(png_file, 1600, 500, 4, 2, 0, db.DBox(), False)
