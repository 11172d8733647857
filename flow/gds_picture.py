# Picture of a streamed layout, drawn by KLayout without a display
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")

# routing layers only, as layer:colour; the cells' own layers would grey the picture at this scale
for entry in layers.split():
    layer, colour = entry.split(":")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = int(colour, 16)
    properties.frame_color = int(colour, 16)
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, int(width), int(height))
