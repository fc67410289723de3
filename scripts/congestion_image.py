# Layout picture with global routing overflow marked, for klayout -zz
import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    name = layer.source.split("/")[0].split("@")[0]
    if name in ("M1", "M2", "M3", "M4", "V0", "V1", "V2", "V3", "V4", "M1.PIN", "M2.PIN", "M3.PIN"):
        layer.visible = False

# Overflowing global routing cells, one red box for each report entry
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker = layout.layer(pya.LayerInfo(999, 0, "overflow"))
pattern = re.compile(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
count = 0
with open(report) as source:
    for match in pattern.finditer(source.read()):
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        top.shapes(marker).insert(pya.DBox(x0, y0, x1, y1))
        count += 1
properties = pya.LayerPropertiesNode()
properties.source = "999/0@%d" % (index + 1)
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
print("congestion_image: %d overflow entries" % count)

view.zoom_fit()
view.save_image(image_file, int(width), int(height))
