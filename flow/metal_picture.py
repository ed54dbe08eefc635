"""Pictures of a metal-only change: the base's cells in grey, the used spares in red, the changed nets' wires by layer."""
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402

settings = flow_settings.load(os.environ["LEVEL"])
change_dir = Path(os.environ["METAL_CHANGE"])
sizes = {}
for lef in [*settings["CELL_LEFS"].split(), *settings["MACRO_LEFS"].split()]:
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

spares = {line.split()[0] for line in (change_dir / "spares.txt").read_text().splitlines() if line.strip()}
nets = {line.strip() for line in (change_dir / "nets.txt").read_text().splitlines() if line.strip()}
if not spares or not nets:
    sys.exit("metal_picture: no used spares or changed nets listed")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ["LEVEL"])
kinds = ["die", "macro", "base", "M2", "M3", "M4", "M5", "spare"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds)}
text = Path(os.environ["PICTURE_DEF"]).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1000 / units
die = [round(int(value) * scale) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
top.shapes(layers["die"]).insert(db.Box(*die))

# Cells
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
spare_boxes = []
for name, master, x, y, orient in placed.findall(components):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    x0, y0 = round(int(x) * scale), round(int(y) * scale)
    box = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
    kind = "macro" if master.startswith("fake") else "spare" if name in spares else "base"
    top.shapes(layers[kind]).insert(box)
    if kind == "spare":
        spare_boxes.append(box)
if len(spare_boxes) != len(spares):
    sys.exit(f"metal_picture: {len(spare_boxes)} of {len(spares)} used spares found in the DEF")

# Wires of the changed nets, drawn wider than they are
net_section = text[text.index("\nNETS"):text.index("END NETS")]
segment = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
drawn = 0
for entry in re.finditer(r"^\s+- (\S+)(.*?);\s*$", net_section, re.S | re.M):
    if entry.group(1) not in nets:
        continue
    for layer, x0, y0, x1, y1 in segment.findall(entry.group(2)):
        if layer not in layers:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        xa, xb = sorted((round(int(x0) * scale), round(int(x1) * scale)))
        ya, yb = sorted((round(int(y0) * scale), round(int(y1) * scale)))
        top.shapes(layers[layer]).insert(db.Box(xa - 40, ya - 40, xb + 40, yb + 40))
        drawn += 1
print(f"metal_picture: {len(spare_boxes)} used spares, {drawn} wire segments of {len(nets)} changed nets")

colours = {"die": 0x000000, "macro": 0x6a8fd0, "base": 0xd0d0d0, "spare": 0xd01010,
           "M2": 0x1a9850, "M3": 0xe08000, "M4": 0x7b3294, "M5": 0x0060c0}


def picture(path, box, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout.dup(), False)
    for name in kinds:
        props = lay.LayerPropertiesNode()
        props.source = f"{kinds.index(name)}/0"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 1 if name == "die" else 0
        props.width = 3 if name == "spare" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(path, width, height)


picture(os.environ["PICTURE_PNG"], db.DBox(die[0] / 1000, die[1] / 1000, die[2] / 1000, die[3] / 1000), 480, 1360)
area = db.Box()
for box in spare_boxes:
    area += box
for shape in top.shapes(layers["M2"]).each():
    area += shape.box
for name in ("M3", "M4", "M5"):
    for shape in top.shapes(layers[name]).each():
        area += shape.box
area = area.enlarged(2000, 2000)
picture(os.environ["PICTURE_ZOOM_PNG"], db.DBox(area.left / 1000, area.bottom / 1000, area.right / 1000, area.top / 1000),
        1200, round(1200 * area.height() / area.width()))
