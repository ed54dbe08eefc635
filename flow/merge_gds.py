"""Stream a level's final DEF to GDS with the cells' own layouts, kept as instances."""
import fnmatch
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402

level = os.environ["LEVEL"]
build_dir = Path(os.environ["BUILD_DIR"])
build_root = Path(os.environ["BUILD_ROOT"])
settings = flow_settings.load(level)


class MergeError(Exception):
    pass


technology = db.Technology()
technology.load(settings["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config

# A relative LEF path counts from the DEF's folder, so every LEF is given in full here. A partition whose LEF is not
# found is taken as an empty macro, and a mirrored copy of it then lands a whole width away from its place.
lefs = [settings["TECH_LEF"], *settings["CELL_LEFS"].split(), *settings["MACRO_LEFS"].split()]
lefs += [str((build_root / name / f"{name}.lef").resolve()) for name in settings["BLACK_BOXES"].split()]
for path in lefs:
    if not Path(path).is_file():
        raise MergeError(f"merge_gds: no LEF at {path}")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# Cells come from their own GDS, a partition from its final GDS, all in one library so that the cells inside a
# partition are the same cells as the top's own. Blocks without a layout stay empty and are named below.
library = db.Layout()
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in settings["CELL_GDS"].split():
    library.read(path, library_options)
for name in settings["BLACK_BOXES"].split():
    path = build_root / name / "final.gds"
    if not path.exists():
        raise MergeError(f"merge_gds: no GDS of the partition {name} at {path}")
    library.read(str(path), library_options)
lefdef.macro_layouts = [library]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(str(build_dir / "final.def"), options)
top = layout.top_cells()
if len(top) != 1:
    raise MergeError(f"merge_gds: {len(top)} top cells in the streamed DEF")
top = top[0]

# Every placed cell must have a layout, but for the SRAMs, which have none in the kit
allowed = settings["GDS_ALLOW_EMPTY"].split()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            empty.append(cell.name)
if empty:
    raise MergeError(f"merge_gds: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

# Each partition where the DEF places it, mirrored copies included
sizes = {}
for name in settings["BLACK_BOXES"].split():
    for line in (build_root / name / f"{name}.lef").read_text().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
placements = {}
for line in (build_dir / "final.def").read_text().splitlines():
    words = line.split()
    if len(words) >= 10 and words[0] == "-" and words[2] in sizes and words[4] in ("FIXED", "PLACED"):
        placements[words[1]] = (words[2], int(words[6]) / 1000.0, int(words[7]) / 1000.0)
found = {}
for instance in top.each_inst():
    found.setdefault(instance.cell.name, []).append(instance.dbbox())
for name, (master, x, y) in placements.items():
    width, height = sizes[master]
    centre = (x + width / 2, y + height / 2)
    if not any(abs(box.center().x - centre[0]) < 1.0 and abs(box.center().y - centre[1]) < 1.0 for box in found.get(master, [])):
        raise MergeError(f"merge_gds: no {master} centred at {centre[0]:.3f} {centre[1]:.3f} um for {name}")

# No time stamps, so that the same layout gives the same file
output = build_dir / "final.gds"
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(str(output), save_options)
print(f"merge_gds: {output} with {layout.cells()} cells, top {top.name}")
