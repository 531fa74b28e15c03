import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# lower routing layers, dimmed, so that the rows and macros show under the marks
keep = {int(value) for value in layers.split(",")}
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current()
    props.visible = props.source_layer in keep
    props.transparent = True
    view.set_layer_properties(entry, props)
    entry.next()

# one mark a spare cell, from the hand-off list, on layers of the picture's own
layout = view.cellview(0).layout()
top = view.cellview(0).cell
die = top.dbbox()
mark = float(size)
free_marks = layout.layer(1000, 0)
used_marks = layout.layer(1001, 0)
legend = layout.layer(1002, 0)


# a ring around a used spare, several marks wide, so that a single gate
# still shows at the scale of the whole level
def ring(x, y, radius):
    outer = pya.DPolygon.ellipse(pya.DBox(x - radius, y - radius, x + radius, y + radius), 64)
    inner = pya.DPolygon.ellipse(pya.DBox(x - 0.75 * radius, y - 0.75 * radius, x + 0.75 * radius, y + 0.75 * radius), 64)
    return pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))


free = 0
used = 0
for line in open(spares):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 7 or fields[6] not in ("used", "free"):
        raise RuntimeError(f"spares_picture: {spares}: no state in '{line.strip()}'")
    x = float(fields[3])
    y = float(fields[4])
    box = pya.DBox(x, y, x + mark, y + mark)
    if fields[6] == "used":
        top.shapes(used_marks).insert(box)
        top.shapes(used_marks).insert(ring(box.center().x, box.center().y, 4 * mark))
        used += 1
    else:
        top.shapes(free_marks).insert(box)
        free += 1

# legend in a band under the die
text_height = 0.05 * die.height()
scale = text_height / pya.TextGenerator.default_generator().dheight()
legend_y = die.bottom - 2 * text_height
entries = [(free_marks, f"free spare ({free})"), (used_marks, f"used spare ({used})")]
x = die.left
for layer, label in entries:
    top.shapes(layer).insert(pya.DBox(x, legend_y, x + text_height, legend_y + text_height))
    if layer == used_marks:
        top.shapes(layer).insert(ring(x + text_height / 2, legend_y + text_height / 2, 0.9 * text_height))
    text = pya.TextGenerator.default_generator().text(label, layout.dbu, scale)
    text.move(pya.DVector(x + 2 * text_height, legend_y).to_itype(layout.dbu))
    top.shapes(legend).insert(text)
    x += 2 * text_height + text.bbox().width() * layout.dbu + 3 * text_height

for source, color in (("1000/0", 0xffd000), ("1001/0", 0xff30ff), ("1002/0", 0xffffff)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"spares_picture: {free + used} spare cells marked in {out}, {used} of them used")
