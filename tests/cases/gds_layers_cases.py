"""Write the GDS inputs of the layer comparison's tests: a base, and copies with one change each."""
import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# layer and datatype of the kit's map
GATE = (7, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)
M6 = (60, 0)
UNNAMED = (7, 77)


def case(name, gate_x=1.0, extra=(), cell_x=0.0):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("layers_case")
    inverter = layout.create_cell("layers_inverter")
    inverter.shapes(layout.layer(*GATE)).insert(db.DBox(0.2, 0.0, 0.22, 0.27))
    inverter.shapes(layout.layer(*M1)).insert(db.DBox(0.1, 0.05, 0.118, 0.2))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(cell_x, 0.0)))
    top.shapes(layout.layer(*GATE)).insert(db.DBox(gate_x, 0.0, gate_x + 0.02, 0.27))
    top.shapes(layout.layer(*M2)).insert(db.DBox(0.0, 0.1, 2.0, 0.118))
    top.shapes(layout.layer(*V1)).insert(db.DBox(0.1, 0.1, 0.118, 0.118))
    for layer, box in extra:
        top.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    layout.write(str(out / f"{name}.gds"))


case("base")
case("metal_only", extra=[(M2, (0.0, 0.2, 1.0, 0.218)), (V1, (0.5, 0.2, 0.518, 0.218))])
case("gate_moved", gate_x=1.054)
case("cell_moved", cell_x=0.054)
case("m1_via_inside", extra=[(M1, (0.1, 0.1, 0.118, 0.118)), (V1, (0.1, 0.15, 0.118, 0.168))])
case("m1_outside", extra=[(M1, (0.1, 0.19, 0.118, 0.25))])
case("m6_wire", extra=[(M6, (0.0, 1.0, 2.0, 1.04))])
case("unnamed_layer", extra=[(UNNAMED, (0.0, 1.0, 2.0, 1.04))])
