# Picture of the routed layout from its DEF and LEFs, drawn by KLayout.
# klayout -zz -r flow/layout_picture.py -rd def=FILE -rd lefs="TECH CELLS MACROS" -rd out=PNG [-rd width=PIXELS]
import pya

def_file = globals().get("def")
lefs = globals().get("lefs", "").split()
out = globals().get("out")
if not def_file or not out or not lefs:
    raise SystemExit("layout_picture: give -rd def=FILE -rd lefs=\"LEF ...\" -rd out=PNG")
width = int(globals().get("width", "1600"))

# LAYERS
# Signal routing on its own layers, supply routing on layers with the suffix .SUPPLY, and each cell's outline, so
# that the supply grid can be drawn faintly and the signal wiring over it.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = True
config.routing_suffix = ""
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 1
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
layout = pya.Layout()
layout.read(def_file, options)
index = view.show_layout(layout, True)

# SRAM outlines on a layer of their own, so that the macros stand out from the rows, and the die outline as a
# frame.
outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
macro = layout.insert_layer(pya.LayerInfo(1000, 0, "MACRO"))
die = layout.insert_layer(pya.LayerInfo(1001, 0, "DIE"))
for cell in layout.each_cell():
    if cell.name.startswith("sky130_sram"):
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
top = layout.top_cell()
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()

colors = {"met1": 0x3b6fd1, "met2": 0xd13b3b, "met3": 0x2e9e4f, "met4": 0xb26bd1, "met5": 0xd19a1a}
view.clear_layers()
# KLayout draws the list's first layer at the bottom.
order = {"OUTLINE": 0, "MACRO": 1, "DIE": 1}
ordered = sorted(layout.layer_infos(), key=lambda info: (order.get(info.name, 3 if info.name.endswith(".SUPPLY") else 4),
                                                         info.name))
drawn = []
for info in ordered:
    props = pya.LayerPropertiesNode()
    props.source = (info.name if info.layer < 0 else f"{info.layer}/{info.datatype}") + f"@{index + 1}"
    base = info.name.split(".")[0]
    if info.name == "OUTLINE":
        props.fill_color = props.frame_color = 0xd8c69f
        props.dither_pattern = 0
        props.width = 0
    elif info.name == "DIE":
        props.frame_color = 0x404040
        props.dither_pattern = 1
        props.width = 1
    elif info.name == "MACRO":
        props.fill_color = 0xb8b8b8
        props.frame_color = 0x404040
        props.dither_pattern = 0
        props.width = 2
    elif info.name.endswith(".SUPPLY"):
        props.fill_color = props.frame_color = 0xe4e4e4
        props.dither_pattern = 0
        props.transparent = True
    elif base in colors:
        props.fill_color = props.frame_color = colors[base]
        props.dither_pattern = 0
        props.width = 1
    else:
        props.visible = False
    view.insert_layer(view.end_layers(), props)
    drawn.append(info.name)
view.max_hier()
view.zoom_fit()
cell = layout.top_cell()
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"layout_picture: {def_file} top cell {cell.name}, {box.width():.1f} x {box.height():.1f} um, layers "
      f"{' '.join(drawn)}, {out} {width}x{height}")
