import pya

# GDS layer, datatype, colour and stipple (0 solid, 1 outline, 2 and 3 dotted), drawn in order
layers = [
    (1, 0, 0x3b4656, 0),     # Activ
    (10, 0, 0x2e86c1, 0),    # Metal2
    (30, 0, 0x27ae60, 0),    # Metal3
    (50, 0, 0xd4ac0d, 2),    # Metal4
    (67, 0, 0xe67e22, 3),    # Metal5
    (126, 0, 0xc0392b, 1),   # TopMetal1
    (134, 0, 0x8e44ad, 1),   # TopMetal2
    (9, 0, 0xf4f4f4, 0),     # Passiv, the bond pad openings
]

layout = pya.Layout()
layout.read(gds)

# SRAM outlines, on a layer that exists only in this session
top = layout.top_cell()
outline = layout.layer(1000, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        top.shapes(outline).insert(instance.bbox())

view = pya.LayoutView()
for key, value in (("background-color", "#101418"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for layer, datatype, color, stipple in layers + [(1000, 0, 0xffffff, 1)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = stipple
    node.width = 3 if layer == 1000 else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 1000)
