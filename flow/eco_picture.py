"""Picture of the ECO's routed partition: the base's cells in grey, the cells that the ECO added in red."""
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402

settings = flow_settings.load(os.environ["LEVEL"])
sizes = {}
for lef in [*settings["CELL_LEFS"].split(), *settings["MACRO_LEFS"].split()]:
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

added = set()
for line in Path(os.environ["ECO_ADDED"]).read_text().splitlines():
    if line.strip():
        added.add(line.split()[0].replace("\\", ""))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ["LEVEL"])
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "base", "eco"])}
text = Path(os.environ["PICTURE_DEF"]).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
scale = 1000 / units
top.shapes(layers["die"]).insert(db.Box(*[round(int(value) * scale) for value in die]))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
counts = {"base": 0, "eco": 0}
for name, master, x, y, orient in placed.findall(components):
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = round(int(x) * scale), round(int(y) * scale)
    box = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
    if master.startswith("fake"):
        kind = "macro"
    else:
        kind = "eco" if name.replace("\\", "") in added else "base"
        counts[kind] += 1
    top.shapes(layers[kind]).insert(box)
print(f"eco_picture: {counts['base']} cells of the base, {counts['eco']} added")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, color in (("die", 0x000000), ("macro", 0x6a8fd0), ("base", 0xb8b8b8), ("eco", 0xd01010)):
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(name)}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 480, 1480)
