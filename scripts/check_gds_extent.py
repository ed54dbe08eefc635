"""Check that every shape of a level's GDS lies inside its outline, read from a DEF's DIEAREA or a LEF's SIZE."""
import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def outline_from_def(path):
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or no rectangular DIEAREA")
    dbu = int(units.group(1))
    return [int(value) / dbu for value in die.groups()]


def outline_from_lef(path, macro):
    text = path.read_text()
    block = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", block.group(1), re.M)
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return [x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="top cell of the GDS")
    parser.add_argument("--def", dest="def_file", help="outline from this DEF's DIEAREA")
    parser.add_argument("--lef", help="outline from the SIZE of MACRO --cell in this LEF")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"no KLayout module for Python ({error})")

    if bool(args.def_file) == bool(args.lef):
        raise CheckError("give exactly one of --def and --lef")
    source = Path(args.def_file or args.lef)
    if not source.is_file():
        raise CheckError(f"no outline file {source}")
    outline = outline_from_def(source) if args.def_file else outline_from_lef(source, args.cell)

    gds = Path(args.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        raise CheckError(f"no GDS {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(args.cell):
        raise CheckError(f"{gds}: no cell {args.cell}")
    cell = layout.cell(args.cell)
    if cell.bbox().empty():
        raise CheckError(f"{gds}: cell {args.cell} is empty")

    # Edges in database units of the GDS, so that a shape on the edge is inside
    limit = [round(value / layout.dbu) for value in outline]
    past = {}
    for layer_index in layout.layer_indexes():
        box = cell.bbox_per_layer(layer_index)
        if box.empty():
            continue
        info = layout.get_info(layer_index)
        for edge, distance in (("west", limit[0] - box.left), ("south", limit[1] - box.bottom),
                               ("east", box.right - limit[2]), ("north", box.top - limit[3])):
            if distance > 0:
                past.setdefault(edge, []).append((distance * layout.dbu, f"{info.layer}/{info.datatype}"))

    whole = cell.bbox()
    print(f"gds-extent: {args.cell} outline {outline[0]:.3f} {outline[1]:.3f} {outline[2]:.3f} {outline[3]:.3f} um "
          f"({source.name}), shapes {whole.left * layout.dbu:.3f} {whole.bottom * layout.dbu:.3f} "
          f"{whole.right * layout.dbu:.3f} {whole.top * layout.dbu:.3f} um ({gds.name})")
    for edge in ("west", "south", "east", "north"):
        if edge in past:
            layers = ", ".join(f"{name} {distance:.4f}" for distance, name in sorted(past[edge], reverse=True))
            print(f"gds-extent: FAIL {args.cell} {edge} edge, um past it by layer: {layers}")
        else:
            print(f"gds-extent: PASS {args.cell} {edge} edge")
    return 1 if past else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, RuntimeError, OSError) as error:
        print(f"gds-extent: FAIL could not judge: {error}")
        sys.exit(2)
