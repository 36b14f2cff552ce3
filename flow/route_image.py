import pya

# LAYOUT PICTURE
# Run as klayout -zz -r flow/route_image.py -rd gds=... -rd layers=... -rd png=...
# Only the routing layers, the TopMetal1 straps and the cell outlines are
# shown, so that the wiring over the cells and macros stays visible.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}

view = pya.LayoutView()
view.load_layout(gds, layers, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
