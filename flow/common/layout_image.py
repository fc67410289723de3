# Layout picture of a DEF, for klayout -zz
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide the fine layers below M4, so that macros, straps and cells stay readable
for layer in view.each_layer():
    name = layer.source.split("/")[0].split("@")[0]
    if name in ("M1", "M2", "M3", "V0", "V1", "V2", "V3", "M1.PIN", "M2.PIN", "M3.PIN"):
        layer.visible = False

view.zoom_fit()
view.save_image(image_file, int(width), int(height))
