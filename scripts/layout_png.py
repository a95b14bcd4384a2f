import os
import pya

def_file = os.environ["DEF"]
png_file = os.environ["PNG"]
lefs = os.environ["LEFS"].split()
width = int(os.environ.get("WIDTH", "800"))

# READ
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
# DRAW
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
palette = [0x1f77b4, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf]
iterator = view.begin_layers()
index = 0
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source
    color = palette[index % len(palette)]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if "OUTLINE" in name else 5
    # The top's M7 to M9 grid would cover the whole picture.
    props.visible = not name.split()[0].startswith(("M7", "M8", "M9", "V6", "V7", "V8"))
    view.set_layer_properties(iterator, props)
    iterator.next()
    index += 1
view.zoom_fit()
box = view.box()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(png_file, width, height)
