import os
import re

import pya

# cell sizes from the kit's LEF, placements from the DEF
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
sizes = {}
for flavour in ("L", "R", "SL"):
    with open("%s/asap7sc7p5t_28_%s_1x_220121a.lef" % (platform, flavour)) as lef:
        for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S):
            sizes[name] = (width, height)

with open(os.environ["DEF"]) as def_file:
    text = def_file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placements = re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components)

picture = pya.Layout()
picture.dbu = 1.0 / units
top = picture.create_cell("placement")
colors = [("flops", 0xc0392b), ("cells", 0xa9b4c2), ("die", 0x000000)]
layers = {name: picture.layer(index + 1, 0) for index, (name, color) in enumerate(colors)}
for master, x, y, orient in placements:
    if master.startswith("TAPCELL") or master not in sizes:
        continue
    width, height = (round(float(value) * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "flops" if master.startswith(("SDF", "DFF")) else "cells"
    top.shapes(layers[kind]).insert(pya.Box(int(x), int(y), int(x) + width, int(y) + height))
top.shapes(layers["die"]).insert(pya.Box(*die))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, (name, color) in enumerate(colors):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 600, 600)
