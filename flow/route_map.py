import pya

# Routing demand per global-routing cell from the route guides: the nets that use each layer in a
# cell, over the tracks that the layer has there before blockages. Macros and supply straps are
# not taken off, so the figure reads low over them.
pitches = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
bins = [(0.3, 0xd9ead3), (0.5, 0xfff2cc), (0.7, 0xf9cb9c), (0.9, 0xe06666), (9.9, 0x990000)]

demand = {}
size = None
extent = pya.Box()
with open(guide) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        extent += pya.Box(x0, y0, x1, y1)
        if fields[4] not in pitches:
            continue
        cell = min(x1 - x0, y1 - y0)
        size = cell if size is None else min(size, cell)
        for x in range(x0, x1, cell):
            for y in range(y0, y1, cell):
                key = (x // cell, y // cell)
                demand[key] = demand.get(key, 0) + 1.0 / (cell / 1000.0 / pitches[fields[4]])

tracks = len(pitches)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = [layout.layer(index + 1, 0) for index in range(len(bins))]
counts = [0] * len(bins)
for (column, row), value in demand.items():
    usage = value / tracks
    index = next(number for number, (limit, colour) in enumerate(bins) if usage < limit)
    counts[index] += 1
    top.shapes(layers[index]).insert(pya.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))
# The pins lie on all four edges, so the guides reach out to the die.
outline = [extent.p1, pya.Point(extent.right, extent.bottom), extent.p2, pya.Point(extent.left, extent.top), extent.p1]
top.shapes(layout.layer(99, 0)).insert(pya.Path(outline, 500))

for (limit, colour), count in zip(bins, counts):
    print(f"route map: {count} cells below {limit}")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (limit, colour) in enumerate(bins):
    props = pya.LayerPropertiesNode()
    props.source = f"{index + 1}/0"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "99/0"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = int(width)
view.save_image(png, width, int(width * 1.25))
