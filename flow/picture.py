# klayout -zz -r flow/picture.py -rd shapes=FILE -rd png=PNG
# FILE holds one rectangle a line: kind x0 y0 x1 y1, in database units given by its first line
import pya

layout = pya.Layout()
top = layout.create_cell("layout")
layers = {}
with open(shapes) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "unit":
            layout.dbu = 1.0 / float(words[1])
            continue
        if words[0] not in layers:
            layers[words[0]] = layout.layer(words[0])
        top.shapes(layers[words[0]]).insert(pya.Box(*[int(word) for word in words[1:5]]))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# die, cells in grey, macros in blue, grid straps, then pins
styles = [
    ("die", 0x000000, 1),
    ("cell", 0xb8b8b8, 0),
    ("macro", 0x5070b0, 0),
    ("M5", 0xe09030, 0),
    ("M6", 0x30a060, 0),
    ("M7", 0xc03030, 0),
    ("clock", 0x8020a0, 0),
    ("pin", 0x000000, 0),
]
optional = ("clock",)
for name, colour, pattern in styles:
    if name not in layers:
        if name in optional:
            continue
        raise SystemExit("picture: no shapes of kind " + name)
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layers[name]
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.transparent = name in ("M5", "M6", "M7")
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, 1350)
