# Layout picture
import os
import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF_FILE"]
image = os.environ["IMAGE_FILE"]
lefs = os.environ["LEF_FILES"].split()

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = pya.LayoutView()
view.load_layout(def_file, options, os.path.join(platform, "KLayout", "asap7.lyt"), True)
view.max_hier()

# Show cell outlines and the M4 macro pins only
for layer in view.each_layer():
    layer.visible = layer.source.startswith("OUTLINE") or layer.source.startswith("M4")

# Write the picture
view.zoom_fit()
view.save_image(image, 1600, 1100)
print("Wrote " + image)
