# ============================================================================
# layout_picture.py : PNG of a placed level from its DEF
# ============================================================================
# Run by KLayout in batch mode: klayout -b -r scripts/layout_picture.py with
# DEF_IN, PNG_OUT, STDCELL_LEF and MACRO_LEFS in the environment.

import os
import re

import pya

# Cell sizes from the LEFs
sizes = {}
for lef in [os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split():
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))

# Die and placed components
text = open(os.environ["DEF_IN"]).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_box = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
die = [float(value) / dbu for value in die_box]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = ["die", "partition", "sram", "flop", "logic", "fabric", "buffer", "clock"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}


def draw(kind, x, y, width, height):
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))


draw("die", die[0], die[1], die[2] - die[0], die[3] - die[1])
for match in placed.finditer(components):
    instance, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / dbu
    y = float(y) / dbu
    if master == "fft_engine":
        kind = "partition"
    elif master.startswith("RM_"):
        kind = "sram"
    elif "u_fabric" in instance:
        kind = "fabric"
    elif "dfrbp" in master:
        kind = "flop"
    elif instance.startswith("clkbuf") or "lgcp" in master:
        kind = "clock"
    elif re.match(r"sg13g2_(buf|inv|dly)", master):
        kind = "buffer"
    else:
        kind = "logic"
    draw(kind, x, y, width, height)

# Colours by kind
colours = {"die": 0x000000, "partition": 0x9ab0d0, "sram": 0x2e6fbf, "flop": 0xd04020,
           "logic": 0x20a040, "fabric": 0xa040c0, "buffer": 0xe0b000, "clock": 0x000000}
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % index
    properties.frame_color = colours[kind]
    properties.fill_color = 0xffffff if kind == "die" else colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG_OUT"], 1200, 820)
