"""Write the GDS inputs of the extent check's tests: one inside its outline, one with an M2 rail 0.009 um past it."""
import sys
from pathlib import Path

import klayout.db as db

OUTLINE = (0.0, 0.0, 10.0, 20.0)

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for name, past in (("good", 0.0), ("past_north", 0.009)):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("extent_case")
    m2 = layout.layer(20, 0)
    m5 = layout.layer(50, 0)
    cell.shapes(m5).insert(db.DBox(1.0, 0.0, 1.12, 20.0))
    cell.shapes(m2).insert(db.DBox(0.0, 20.0 - 0.009, 10.0, 20.0 + past))
    layout.write(str(out / f"{name}.gds"))
