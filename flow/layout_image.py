# ==============================================================================
# layout_image.py
# KLayout picture of the placed cells by unit
# ==============================================================================

# Run as: klayout -b -r flow/layout_image.py -rd def_file=X.def -rd png_file=X.png
# Flip-flops are coloured by the unit in their name, other cells are grey.

import glob
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ---------------------------------------------------------------- cell sizes

sizes = {}
for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# ---------------------------------------------------------------- placement

units = [
    ("u_mf.", 0xD62728),
    ("u_engine", 0x1F77B4),
    ("u_min.", 0x9467BD),
    ("u_reest.", 0x2CA02C),
    ("u_estimates.", 0xFF7F0E),
    ("u_tone_in.", 0x17BECF),
    ("u_window.", 0x8C564B),
    ("u_sequencer.", 0xE377C2),
    ("u_ring.", 0xBCBD22),
    ("u_config.", 0xBCBD22),
]
colours = {"logic": 0xC8C8C8, "macro": 0x404040, "blockage": 0xF0E0A0, "die": 0x000000, "pin": 0x000000}
for prefix, colour in units:
    colours[prefix] = colour

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clic")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units_per_micron = 1000.0
section = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_micron = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            box = pya.DBox(numbers[0] / units_per_micron, numbers[1] / units_per_micron,
                           numbers[2] / units_per_micron, numbers[3] / units_per_micron)
            top.shapes(layers["die"]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                        pya.DPoint(box.left, box.top), box.p1], 0.4))
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units_per_micron, int(match.group(4)) / units_per_micron
            width, height = sizes[master]
            if match.group(5) in ("N", "S", "FN", "FS"):
                box = pya.DBox(x, y, x + width, y + height)
            else:
                box = pya.DBox(x, y, x + height, y + width)
            if master.startswith("fakeram"):
                kind = "macro"
            elif master.startswith("SDFH"):
                kind = next((prefix for prefix, _ in units if name.replace("\\", "").startswith(prefix)), "logic")
            else:
                kind = "logic"
            top.shapes(layers[kind]).insert(box)
        elif section == "BLOCKAGES" and words[0] == "RECT":
            numbers = [float(value) / units_per_micron for value in re.findall(r"-?\d+", line)]
            top.shapes(layers["blockage"]).insert(pya.DBox(*numbers[:4]))
        elif section == "PINS" and "PLACED" in line:
            numbers = [float(value) / units_per_micron for value in re.findall(r"-?\d+", line.split("PLACED")[1])]
            top.shapes(layers["pin"]).insert(pya.DBox(numbers[0] - 0.4, numbers[1] - 0.4, numbers[0] + 0.4, numbers[1] + 0.4))

# ---------------------------------------------------------------- picture

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for order in ("blockage", "logic", "macro") + tuple(prefix for prefix, _ in units) + ("die", "pin"):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % list(colours).index(order)
    properties.fill_color = colours[order]
    properties.frame_color = colours[order]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1200)
