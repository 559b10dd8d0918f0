# =============================================================================
# picture.py : layout picture of a placed block, coloured by unit
# =============================================================================
# Run by KLayout: klayout -zz -r flow/common/picture.py -rd boxes=TSV
# -rd image=PNG. The TSV holds the die, macros and cells that OpenROAD wrote.

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a]

rows = []
with open(boxes) as table:  # noqa: F821 (set by -rd)
    for line in table:
        group, x0, y0, x1, y1 = line.split()
        rows.append((group, pya.Box(int(x0), int(y0), int(x1), int(y1))))

# Units of fewer than 100 cells are drawn with the top level's own cells.
counts = {}
for group, _ in rows:
    counts[group] = counts.get(group, 0) + 1
small = {group for group, count in counts.items()
         if count < 100 and group not in ("die", "macro", "marked")}

# Marked cells are drawn as 2 um squares on top of the rest.
marked = [box for group, box in rows if group == "marked"]
rows = [(group, box) for group, box in rows if group != "marked"]
rows += [("marked", pya.Box(box.center().x - 1000, box.center().y - 1000,
                            box.center().x + 1000, box.center().y + 1000)) for box in marked]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
centres = {}
die = None
for group, box in rows:
    if group in small:
        group = "top"
    if group == "die":
        die = box
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(box)
    x, y, count = centres.get(group, (0, 0, 0))
    centres[group] = (x + box.center().x, y + box.center().y, count + 1)

labels = layout.layer(100, 0, "labels")
for group, (x, y, count) in centres.items():
    if group not in ("die", "macro", "tap", "top", "marked"):
        text = pya.Text(group, pya.Trans(int(x / count), int(y / count)))
        text.halign = pya.HAlign.HAlignCenter
        text.size = 2500
        top.shapes(labels).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

units = sorted(group for group in layers if group not in ("die", "macro", "tap", "marked"))
for group, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    if group == "die":
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
    elif group == "macro":
        properties.frame_color = 0x404040
        properties.fill_color = 0xb0b0b0
        properties.dither_pattern = 0
    elif group == "marked":
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 0
    elif group == "tap":
        properties.frame_color = 0xc8c8c8
        properties.fill_color = 0xc8c8c8
        properties.dither_pattern = 0
    else:
        colour = COLOURS[units.index(group) % len(COLOURS)]
        print(f"picture: {group} #{colour:06x}")
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)

properties = pya.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.name = "labels"
view.insert_layer(view.end_layers(), properties)
view.set_config("default-text-size", "2.5")
view.set_config("text-font", "0")

view.zoom_box(pya.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2,
                       die.right * 0.001 + 2, die.top * 0.001 + 2))
height = int(600 * die.height() / die.width())
view.save_image(image, 600, height)  # noqa: F821 (set by -rd)
