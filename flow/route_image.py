import pya

# LAYOUT PICTURE
# Run as klayout -zz -r flow/route_image.py -rd gds=... -rd layers=... -rd png=...
# Only the routing layers, the TopMetal1 straps and the cell outlines are
# shown, so that the wiring over the cells and macros stays visible.
# -rd box=X1,Y1,X2,Y2 (um) shows one region, with the pins and their labels.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}
region = globals().get("box", "")
if region:
    shown |= {(10, 2), (10, 25), (30, 2), (30, 25)}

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
view.set_config("text-visible", "true" if region else "false")
if region:
    x1, y1, x2, y2 = (float(value) for value in region.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(png, int(width), int(height))
