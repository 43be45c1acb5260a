# Layout picture
import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]
lefs += [f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32")]

# Read the DEF with the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, lef) for lef in lefs]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False
print(f"image: reading {def_file}")

# Draw the cells, macros, blockages and signal pins, and leave the upper grid out
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
shown = {"M1", "M2", "M3", "M4", "PLACEMENT_BLK", "M4.PIN", "M5.PIN"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = view.cellview(0).layout().get_info(node.layer_index())
    node.visible = info.name in shown
    layers.next()
view.zoom_fit()
view.save_image(png_file, 600, 880)
print(f"image: wrote {png_file}")
