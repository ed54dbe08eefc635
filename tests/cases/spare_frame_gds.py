"""Merged GDS of the spare-frame case: the partitions' DEFs streamed, then placed by the top's DEF."""
import sys
from pathlib import Path

import klayout.db as db

cases = Path(__file__).resolve().parent
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [str(cases / "spare_frame.lef")]
lefdef.read_lef_with_def = False

library = db.Layout()
for name in ("lane", "desc"):
    library.read(str(cases / f"spare_frame_{name}.def"), options)
lefdef.macro_layouts = [library]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(str(cases / "spare_frame_top.def"), options)
layout.write(sys.argv[1])
print(f"spare-frame case: {sys.argv[1]} with {layout.cells()} cells")
