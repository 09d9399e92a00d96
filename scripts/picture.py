import pya

colours = {
    "u_credit": 0xd62728, "u_hold": 0xff7f0e, "g_egress.u_egress": 0x2ca02c, "u_xlate": 0x1f77b4,
    "u_ingress": 0x9467bd, "u_regs": 0x8c564b, "u_stripe": 0xe377c2, "u_linkstate": 0x17becf,
    "u_clocks": 0x000000, "fam": 0x7f7f7f, "pin": 0x0000ff, "label": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fam")
numbers = {}


def shapes(name):
    if name not in numbers:
        numbers[name] = len(numbers) + 1
        layout.layer(numbers[name], 0, name)
    return top.shapes(layout.layer(numbers[name], 0))


with open(boxes) as lines:
    for line in lines:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "cell":
            shapes(name).insert(box)
        elif kind == "macro":
            shapes("macro").insert(box)
            shapes("label").insert(pya.DText(name, box.center().x, box.center().y))
        else:
            shapes(kind).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "2.5")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")

# outlines first, then the units drawn solid over them
view.clear_layers()
for name, number in sorted(numbers.items(), key=lambda item: item[0] not in ("die", "core", "macro")):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.name = name
    props.frame_color = colours.get(name, 0x000000)
    props.fill_color = colours.get(name, 0x999999) if name != "macro" else 0xdddddd
    props.dither_pattern = 1 if name in ("die", "core") else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
size = int(width)
view.save_image(png, size, int(size * 1.25))
