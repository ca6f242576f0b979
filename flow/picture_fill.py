import pya

# gds, png, layer and window come from klayout -rd, with the window in um.
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
number = LAYERS[layer]  # noqa: F821
x0, y0, x1, y1 = (float(value) for value in window.split(","))  # noqa: F821

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()

# Drawn metal grey, fill orange
for datatype, colour in ((0, 0x808080), (22, 0xff8c00)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 900
height = int(width * (y1 - y0) / (x1 - x0))
view.save_image(png, width, height)  # noqa: F821
print(f"wrote {png}")  # noqa: F821
