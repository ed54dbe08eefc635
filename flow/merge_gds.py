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

# The technology's own LEF path counts from the DEF's folder, so every LEF is given in full here
lefs = [settings["TECH_LEF"], *settings["CELL_LEFS"].split(), *settings["MACRO_LEFS"].split()]
lefs += [str(build_root / name / f"{name}.lef") for name in settings["BLACK_BOXES"].split()]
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

output = build_dir / "final.gds"
layout.write(str(output))
print(f"merge_gds: {output} with {layout.cells()} cells, top {top.name}")
