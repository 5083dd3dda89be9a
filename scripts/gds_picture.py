# usage: klayout -zz -r scripts/gds_picture.py -rd gds=FINAL.gds -rd out=PICTURE.png
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# routing layers by their GDS numbers in the platform's map, lower layers first so the mesh draws on top
palette = [
    (20, "#9fc5e8"),
    (30, "#b6d7a8"),
    (40, "#f9cb9c"),
    (50, "#d5a6bd"),
    (60, "#a4c2f4"),
    (70, "#ffe599"),
    (80, "#e06666"),
    (90, "#674ea7"),
]
for number, colour in palette:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    # the M8 and M9 mesh is drawn in outline, so the routing under it shows
    properties.dither_pattern = 1 if number >= 80 else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(out, 1400, 1000)
