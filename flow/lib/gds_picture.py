# Layout picture of a merged GDS, for the README
# klayout -zz -r flow/lib/gds_picture.py -rd gds=IN.gds -rd png=OUT.png -rd width=1200
import pya

width = int(globals().get("width", "1200"))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

# Metal2 to TopMetal1 and cell outlines; Metal1 rails and device layers would hide the routing
shown = {10: "#3c78d8", 30: "#6aa84f", 50: "#e69138", 67: "#cc4125", 126: "#8e7cc3", 189: "#000000"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    color = shown.get(properties.source_layer)
    properties.visible = color is not None
    if color is not None:
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        # The boundary layer is drawn as an outline so that it hides nothing
        properties.dither_pattern = 1 if properties.source_layer == 189 else 5
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
