import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# signal metals only
keep = {int(value) for value in layers.split(",")}
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current()
    props.visible = props.source_layer in keep
    view.set_layer_properties(entry, props)
    entry.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
