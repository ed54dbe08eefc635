"""Picture of a level's placed cells in grey, its spare islands in red with their 25 um reach."""
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402

level = os.environ["LEVEL"]
settings = flow_settings.load(level)
lefs = [*settings["CELL_LEFS"].split(), *settings["MACRO_LEFS"].split()]
lefs += [str(Path(os.environ["BUILD_ROOT"]) / name / f"{name}.lef") for name in settings["BLACK_BOXES"].split()]
sizes = {}
for lef in lefs:
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
names = ["die", "macro", "cells", "reach", "spare"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}
text = Path(os.environ["PICTURE_DEF"]).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
scale = 1000 / units
die_box = db.Box(*[round(int(value) * scale) for value in die])
top.shapes(layers["die"]).insert(db.Path([die_box.p1, db.Point(die_box.left, die_box.top), die_box.p2,
                                          db.Point(die_box.right, die_box.bottom), die_box.p1], 200))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
islands = {}
cells = 0
for name, master, x, y, orient in placed.findall(components):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master not in sizes:
        sys.exit(f"spare_picture: no size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = round(int(x) * scale), round(int(y) * scale)
    box = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
    island = re.match(r"spare_(\d+)_", name)
    if master.startswith("fake") or master in settings["BLACK_BOXES"].split():
        top.shapes(layers["macro"]).insert(box)
    elif island:
        islands[island.group(1)] = islands.get(island.group(1), db.Box()) + box
    else:
        top.shapes(layers["cells"]).insert(box)
        cells += 1
if not islands:
    sys.exit(f"spare_picture: no spare islands in {os.environ['PICTURE_DEF']}")

reach = float(settings["SPARE_REACH"]) * 1000
for box in islands.values():
    centre = box.center()
    top.shapes(layers["spare"]).insert(box.enlarged(1000, 1000))
    points = [db.Point(round(centre.x + reach * math.cos(step * math.pi / 32)),
                       round(centre.y + reach * math.sin(step * math.pi / 32))) for step in range(64)]
    top.shapes(layers["reach"]).insert(db.Path(points + points[:1], 100))
print(f"spare_picture: {cells} cells, {len(islands)} islands")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, color in (("die", 0x000000), ("macro", 0x6a8fd0), ("cells", 0xc8c8c8), ("reach", 0xe08080), ("spare", 0xd01010)):
    props = lay.LayerPropertiesNode()
    props.source = f"{names.index(name)}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if name in ("die", "reach") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width, height = (float(value) for value in re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \)", text).groups())
pixels = int(os.environ.get("PICTURE_WIDTH", "480"))
view.save_image(os.environ["PICTURE_PNG"], pixels, round(pixels * height / width))
