import pya

# routing layers of the top cell, lower layers first so that the upper ones are drawn over them
colours = [
    ("M2", 20, 0x4f81bd), ("M3", 30, 0x9bbb59), ("M4", 40, 0xf79646),
    ("M5", 50, 0x8064a2), ("M6", 60, 0xc0504d), ("M7", 70, 0x4bacc6),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("text-visible", "false")

view.clear_layers()
for name, number, colour in colours:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

# Only the top cell's own shapes are drawn, so the cells show as boxes under the wiring.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
size = int(width)
view.save_image(png, size, int(size * 1.25))
