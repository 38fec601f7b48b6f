# ==============================================================================
# eco1_image.py
# Picture of ECO 1's region in the routed GDS, with sign-off's routing faults
# ==============================================================================

# Run as: klayout -b -r eco/eco1_image.py -rd gds_file=GDS -rd lyp_file=LYP
#   -rd box="X1 Y1 X2 Y2" (um) -rd violations=FILE -rd png_file=PNG
# FILE is sign-off's routing/violations.txt; each fault inside the box gets a
# white square of 0.3 um. A line that cannot be read stops the script.

import re

import pya

# GDS layers of M2 to M4 in the platform's map, where the new wires run,
# drawn solid in blue, red and green.
SHOWN = {20: 0x3060ff, 30: 0xff4040, 40: 0x40c040}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in SHOWN and props.source_datatype == 0
    if props.visible:
        props.fill_color = SHOWN[props.source_layer]
        props.frame_color = SHOWN[props.source_layer]
        props.dither_pattern = 0
        props.transparent = False
    view.set_layer_properties(layer, props)
    layer.next()

x1, y1, x2, y2 = (float(value) for value in box.split())
faults = 0
with open(violations) as handle:
    for line in handle:
        if not line.strip():
            continue
        found = re.search(r" at ([-\d.]+) ([-\d.]+) um$", line.strip())
        if not found:
            raise RuntimeError(f"unread line in {violations}: {line.strip()}")
        x, y = float(found.group(1)), float(found.group(2))
        if x1 <= x <= x2 and y1 <= y <= y2:
            marker = pya.Annotation()
            marker.p1 = pya.DPoint(x - 0.15, y - 0.15)
            marker.p2 = pya.DPoint(x + 0.15, y + 0.15)
            marker.style = pya.Annotation.StyleLine
            marker.outline = pya.Annotation.OutlineBox
            marker.fmt = ""
            marker.fmt_x = ""
            marker.fmt_y = ""
            view.insert_annotation(marker)
            faults += 1
print(f"{faults} faults marked")

view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png_file, 1600, 1200)
