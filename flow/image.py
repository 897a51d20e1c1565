# Layout picture of a placed level

import os
import pya

level_dir = os.environ["LEVEL_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()

# Read the placed DEF with cell and macro outlines from the LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_via_geometry = False
lefdef.produce_routing = False
lefdef.produce_special_routing = True
lefdef.produce_labels = False
lefdef.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(os.path.join(level_dir, "5_place.def"), options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.add_missing_layers()
view.zoom_fit()

# Save the picture
path = os.path.join(level_dir, "5_place.png")
view.save_image(path, 1200, 1000)
print("image: wrote " + path)
