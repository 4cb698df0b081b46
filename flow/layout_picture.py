# Picture of the routed layout from its GDS, drawn by KLayout.
# klayout -zz -r flow/layout_picture.py -rd gds=FILE -rd out=PNG [-rd width=PIXELS] [-rd layers=sky130.lyp]
# Draws every layer of the top cell, hierarchy opened to the cells' contents, on a white background.
import pya

gds = globals().get("gds")
out = globals().get("out")
if not gds or not out:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd out=PNG")
width = int(globals().get("width", "1600"))
layers = globals().get("layers", "")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
if layers:
    view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
cell = view.cellview(index).layout().top_cell()
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"layout_picture: {gds} top cell {cell.name}, {box.width():.1f} x {box.height():.1f} um, {out} {width}x{height}")
