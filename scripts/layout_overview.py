import re
import sys

import klayout.db as db
import klayout.lay as lay

top_def, beam_def, sram_lef, png, width = sys.argv[1:6]
sram_name = "fakeram_256x128"

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    regions = re.findall(r"^\s+- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) \+ TYPE FENCE", text, re.M)
    return units, die, components, regions

sram_size = [float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", open(sram_lef).read()).groups()]
top_units, top_die, top_components, _ = read_def(top_def)
beam_units, beam_die, beam_components, beam_regions = read_def(beam_def)

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("overview")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "partition", "channel", "cells", "strip", "sram", "spine"], 1)}
colours = {"die": 0x000000, "partition": 0xe8e8e8, "channel": 0xc8dcf0, "cells": 0x9a9a9a,
           "strip": 0xe07000, "sram": 0x1f4e9c, "spine": 0x2e8b57}

def box(layer, x0, y0, x1, y1):
    cell.shapes(layers[layer]).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

# partition contents in its own coordinates, in microns
beam_width = beam_die[2] / beam_units
beam_height = beam_die[3] / beam_units
shapes = [("partition", 0, 0, beam_width, beam_height)]
for name, x0, y0, x1, y1 in beam_regions:
    kind = "strip" if "feedthrough" in name else "channel"
    shapes.append((kind, int(x0) / beam_units, int(y0) / beam_units, int(x1) / beam_units, int(y1) / beam_units))
for name, master, x, y, orient in beam_components:
    x, y = int(x) / beam_units, int(y) / beam_units
    if master == sram_name:
        shapes.append(("sram", x, y, x + sram_size[0], y + sram_size[1]))
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        kind = "strip" if "u_feedthrough" in name else "cells"
        shapes.append((kind, x, y, x + 0.4, y + 0.27))

# the eight instances, mirrored as placed, and the top's own cells
for name, master, x, y, orient in top_components:
    x, y = int(x) / top_units, int(y) / top_units
    if master == "arp_beam":
        for kind, x0, y0, x1, y1 in shapes:
            if orient == "FN":
                x0, x1 = beam_width - x0, beam_width - x1
            box(kind, x + x0, y + y0, x + x1, y + y1)
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        box("spine", x, y, x + 0.6, y + 0.6)
box("die", 0, 0, top_die[2] / top_units, top_die[3] / top_units)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name in ["partition", "channel", "cells", "strip", "sram", "spine", "die"]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = round(int(width) * top_die[3] / top_die[2])
view.save_image(png, int(width), height)
