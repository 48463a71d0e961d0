# Usage: klayout -zz -rd def_file=placed.def -rd lefs="tech.lef cells.lef ..." -rd png=out.png -r scripts/layout_picture.py
# A placement picture: cell and macro outlines, the met5 straps and the pins. With -rd clocks=1 the
# picture of a routed design: cell and macro outlines and the wires of the clock nets.
import pya

try:
    clocks
except NameError:
    clocks = ""

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source_name or ""
    if clocks:
        properties.visible = name in ("OUTLINE", "met1", "met2", "met3", "met4")
    else:
        properties.visible = name in ("OUTLINE", "met5") or name.endswith(".PIN") and name.startswith(("met2", "met3"))
    properties.width = 1
    if name == "OUTLINE":
        properties.frame_color = 0x1f3f9f
        properties.dither_pattern = 1
    elif clocks:
        properties.frame_color = 0xd02000
        properties.fill_color = 0xd02000
        properties.dither_pattern = 0
    elif name == "met5":
        properties.frame_color = 0xd09000
        properties.fill_color = 0xd09000
        properties.dither_pattern = 5
    else:
        properties.frame_color = 0xc00000
        properties.fill_color = 0xc00000
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 800)
