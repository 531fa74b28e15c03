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

# one mark a spare cell, from the hand-off list, on a layer of the picture's own
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(1000, 0)
count = 0
for line in open(spares):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    x = float(fields[3])
    y = float(fields[4])
    top.shapes(marks).insert(pya.DBox(x, y, x + float(size), y + float(size)))
    count += 1

mark = pya.LayerPropertiesNode()
mark.source = "1000/0"
mark.fill_color = 0xffd000
mark.frame_color = 0xffd000
mark.dither_pattern = 0
view.insert_layer(view.end_layers(), mark)

view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"spares_picture: {count} spare cells marked in {out}")
