# ============================================================================
# layout_picture.py : PNG of a placed level from its DEF
# ============================================================================
# Run by KLayout in batch mode: klayout -b -r scripts/layout_picture.py with
# DEF_IN, PNG_OUT, STDCELL_LEF and MACRO_LEFS in the environment, and
# ECO_NETS=1 to draw the ECO nets and their spare gates over the cells.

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
kinds = ["die", "partition", "sram", "flop", "logic", "fabric", "buffer", "clock",
         "eco_first", "eco_second"]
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

# ECO nets and their spare gates, drawn wide so that they show at full size
eco_kinds = {"eco_blank_": "eco_first", "eco_sym_": "eco_second"}
if os.environ.get("ECO_NETS"):
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S).group(1)
    for net in re.finditer(r"-\s+(eco_\w+)(.*?);\s*$", nets, re.S | re.M):
        kind = next((value for key, value in eco_kinds.items() if net.group(1).startswith(key)), None)
        if kind is None:
            continue
        for instance in re.findall(r"\(\s*(spare_\w+)\s+\w+\s*\)", net.group(2)):
            match = re.search(r"-\s+%s\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)" % instance, components)
            x, y = float(match.group(1)) / dbu, float(match.group(2)) / dbu
            draw(kind, x - 6, y - 6, 12, 12)
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+\w+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\w+)?\s*\)\s*)+)", net.group(2)):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(1))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else float(x) / dbu
                y = previous[1] if y == "*" else float(y) / dbu
                if previous:
                    left, right = sorted((previous[0], x))
                    bottom, top_edge = sorted((previous[1], y))
                    draw(kind, left - 1.5, bottom - 1.5, right - left + 3, top_edge - bottom + 3)
                previous = (x, y)

# Colours by kind
colours = {"die": 0x000000, "partition": 0x9ab0d0, "sram": 0x2e6fbf, "flop": 0xd04020,
           "logic": 0x20a040, "fabric": 0xa040c0, "buffer": 0xe0b000, "clock": 0x000000,
           "eco_first": 0x0030ff, "eco_second": 0xff00c0}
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
