"""Compare two GDS files of a level layer by layer and list the layers whose drawn shapes differ."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The routing stack. Everything else, and M1 and V0 below it, belongs to the base layers.
METAL = re.compile(r"^(M[2-9]|V[1-9]) drawing$")


def layer_names(technology):
    """Layer names from the kit's layer properties, and from the technology's layer map for the rest."""
    names = {}
    technology = Path(technology)
    properties = technology.with_suffix(".lyp")
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", properties.read_text()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    for match in re.finditer(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", technology.read_text()):
        key = (int(match.group(2)), int(match.group(3)))
        names.setdefault(key, match.group(1))
    if not names:
        raise ValueError(f"no layer names read from {properties} or {technology}")
    return names


def read(path, cell_name):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"{path} has no cell {cell_name}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology, with its layer properties beside it")
    parser.add_argument("--allowed", nargs="+", required=True, help="layers that the change may touch, as M2 or V1")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        names = layer_names(args.technology)
        base_layout, base_cell = read(args.base, args.cell)
        new_layout, new_cell = read(args.new, args.cell)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"layers: FAIL, could not judge: {error}")
        return 2
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        print(f"layers: FAIL, could not judge: database units differ ({base_layout.dbu}, {new_layout.dbu})")
        return 2

    keys = {(info.layer, info.datatype) for info in base_layout.layer_infos()}
    keys |= {(info.layer, info.datatype) for info in new_layout.layer_infos()}
    store = db.DeepShapeStore()
    store.threads = args.threads
    changed = []
    unnamed = []
    for key in sorted(keys):
        name = names.get(key)
        if name is None:
            unnamed.append(key)
        regions = []
        for layout, cell in ((base_layout, base_cell), (new_layout, new_cell)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(cell.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        label = f"{key[0]}/{key[1]} {name or 'unnamed'}"
        if difference.is_empty():
            print(f"layers: same     {label}")
            continue
        area = difference.area() * base_layout.dbu ** 2
        gone = (regions[0] - regions[1]).count()
        added = (regions[1] - regions[0]).count()
        kind = "metal" if name and METAL.match(name) else "base"
        changed.append((label, kind, name))
        print(f"layers: CHANGED  {label} ({kind}), {area:.4f} um2 differ, {gone} pieces gone and {added} new")

    allowed = {f"{layer} drawing" for layer in args.allowed}
    failed = 0
    for label, kind, name in changed:
        if kind == "base":
            print(f"layers: FAIL, base layer {label} changed")
            failed = 1
        elif name not in allowed:
            print(f"layers: FAIL, {label} changed, and the change may touch only {' '.join(args.allowed)}")
            failed = 1
    for key in unnamed:
        print(f"layers: FAIL, layer {key[0]}/{key[1]} has no name in the kit's layer files")
        failed = 1
    summary = ", ".join(f"{label}" for label, _, _ in changed) or "none"
    print(f"layers: {'FAIL' if failed else 'PASS'}, {len(keys)} layers compared, changed: {summary}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
