#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py  Placed layout picture, cells coloured by unit
# ==============================================================================

import sys

from PIL import Image, ImageDraw

# Unit colours
UNITS = [
    ("u_slot_alloc",    (214, 39, 40)),
    ("u_slot_table",    (255, 127, 14)),
    ("u_issue_queue",   (188, 189, 34)),
    ("u_dispatch",      (140, 86, 75)),
    ("g_unit",          (31, 119, 180)),
    ("u_key_",          (148, 103, 189)),
    ("u_return_path",   (44, 160, 44)),
    ("u_write_ingress", (227, 119, 194)),
    ("u_write_buffer",  (23, 190, 207)),
    ("u_csr",           (127, 127, 127)),
    ("u_core_control",  (127, 127, 127)),
]
OTHER = (170, 170, 170)
SCALE = 4

dump_file, picture_file = sys.argv[1], sys.argv[2]

with open(dump_file) as dump:
    lines = [line.split() for line in dump]

die = [float(value) for value in lines[0][1:5]]
width = int((die[2] - die[0]) * SCALE) + 1
height = int((die[3] - die[1]) * SCALE) + 1
picture = Image.new("RGB", (width, height), (255, 255, 255))
draw = ImageDraw.Draw(picture)


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return [(x0 - die[0]) * SCALE, height - (y1 - die[1]) * SCALE,
            (x1 - die[0]) * SCALE, height - (y0 - die[1]) * SCALE]


# Cells, then macros on top
for kind, *values, name in lines[1:]:
    if kind != "cell":
        continue
    colour = next((colour for prefix, colour in UNITS if name.startswith(prefix) or ("." + prefix) in name), OTHER)
    draw.rectangle(box(values), fill=colour)

for kind, *values, name in lines[1:]:
    if kind == "macro":
        draw.rectangle(box(values), fill=(60, 60, 60), outline=(0, 0, 0))

draw.rectangle([0, 0, width - 1, height - 1], outline=(0, 0, 0))
picture.save(picture_file)
