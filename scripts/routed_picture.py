# Routed layout picture
# klayout -zz -r scripts/routed_picture.py -rd gds=FINAL.gds -rd placement=DUMP.txt -rd picture=OUT.png
# Draws the routing layers of the final GDS, M2 lowest and M7 on top, and over them the SRAM outlines from the
# placement dump (the SRAMs are empty cells in the GDS).

import pya

WIDTH_PIXELS = 1200
# ASAP7 GDS layer numbers of the routing layers, lowest first, with their colours
ROUTING = [
    (20, "M2", "#4060ff"), (30, "M3", "#30b030"), (40, "M4", "#e08020"), (50, "M5", "#c040c0"),
    (60, "M6", "#20b0b0"), (70, "M7", "#d03030"),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# SRAM outlines and the die from the placement dump
die = None
macro_layer = layout.layer(1000, 0, "macros")
for line in open(placement):
    fields = line.split()
    box = pya.DBox(*[float(value) for value in fields[1:5]])
    if fields[0] == "die":
        die = box
    elif fields[0] == "macro":
        top.shapes(macro_layer).insert(box)
if die is None:
    raise SystemExit("routed_picture: no die line in " + placement)

view.clear_layers()
drawn = 0
for number, name, colour in ROUTING:
    if layout.find_layer(number, 0) is None:
        raise SystemExit(f"routed_picture: {gds} has no {name} ({number}/0) layer")
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
    drawn += 1
# SRAM outlines over the wires
macro_props = pya.LayerPropertiesNode()
macro_props.source = "1000/0@1"
macro_props.frame_color = 0x000000
macro_props.dither_pattern = 1
macro_props.width = 3
view.insert_layer(view.end_layers(), macro_props)
view.zoom_box(die.enlarged(2.0, 2.0))
height = int(WIDTH_PIXELS * (die.height() + 4.0) / (die.width() + 4.0))
view.save_image(picture, WIDTH_PIXELS, height)
print(f"routed_picture: wrote {picture}, {WIDTH_PIXELS} x {height} pixels, {drawn} routing layers")
