#!/usr/bin/env python3
"""Check a spare list in the top's frame against the merged GDS of the top, cell by cell."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

FINDINGS_SHOWN = 50
LIST_FIELDS = 9
# Orientations as the database names them, by the images of the unit vectors x and y
ORIENTATIONS = {((1, 0), (0, 1)): "R0", ((0, 1), (-1, 0)): "R90", ((-1, 0), (0, -1)): "R180",
                ((0, -1), (1, 0)): "R270", ((-1, 0), (0, 1)): "MY", ((1, 0), (0, -1)): "MX",
                ((0, 1), (1, 0)): "MXR90", ((0, -1), (-1, 0)): "MYR90"}


class CannotRun(Exception):
    pass


def key(box):
    return tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


def orientation(trans):
    origin = trans * db.DPoint(0, 0)
    images = []
    for unit in (db.DPoint(1, 0), db.DPoint(0, 1)):
        image = trans * unit - origin
        images.append((round(image.x), round(image.y)))
    name = ORIENTATIONS.get(tuple(images))
    if name is None or abs(trans.mag - 1) > 1e-9:
        raise CannotRun(f"transformation {trans} is no cell orientation")
    return name


def read_list(path):
    if not path.is_file():
        raise CannotRun(f"no list {path}")
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != LIST_FIELDS:
                raise ValueError
            x, y, width, height = (float(word) for word in words[2:6])
        except ValueError:
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
        entries.append({"path": words[0], "master": words[1], "box": db.DBox(x, y, x + width, y + height),
                        "size": (width, height), "orient": words[6]})
    if not entries:
        raise CannotRun(f"{path} lists no cell")
    return entries


def placed_cells(cell, outer, masters, sizes):
    """Instances of the listed masters in a cell, by master and box in the top's frame, with their orientations."""
    found = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        if name not in masters:
            continue
        if instance.is_regular_array():
            raise CannotRun(f"{cell.name} holds {name} as an array")
        trans = outer * instance.dcplx_trans
        width, height = sizes[name]
        found[(name, key(trans * db.DBox(0, 0, width, height)))] = orientation(trans)
    return found


def check(arguments, report):
    entries = read_list(Path(arguments.list))
    sizes = {}
    for entry in entries:
        if sizes.setdefault(entry["master"], entry["size"]) != entry["size"]:
            raise CannotRun(f"{entry['master']} is listed with two sizes")
    if not Path(arguments.gds).is_file():
        raise CannotRun(f"no GDS {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.cell)
    if top is None:
        raise CannotRun(f"no cell {arguments.cell} in {arguments.gds}")

    # The top's own cells, and the partitions' where they stand
    own = placed_cells(top, db.DCplxTrans(), set(sizes), sizes)
    partitions = []
    for instance in top.each_inst():
        if instance.cell.child_instances() == 0:
            continue
        if instance.is_regular_array():
            raise CannotRun(f"{instance.cell.name} is placed as an array")
        partitions.append((instance, placed_cells(instance.cell, instance.dcplx_trans, set(sizes), sizes)))
    report(f"spare-frame: {len(entries)} cells of {arguments.list} against {arguments.gds}, "
           f"{len(partitions)} partition instances in {arguments.cell}")

    findings = []
    owners = defaultdict(set)
    matched = 0
    for entry in entries:
        prefix, _, _ = entry["path"].rpartition("/")
        if prefix:
            around = [index for index, (instance, _) in enumerate(partitions)
                      if instance.dbbox().contains(entry["box"].p1) and instance.dbbox().contains(entry["box"].p2)]
            if len(around) != 1:
                findings.append(f"{entry['path']}: {len(around)} partition instances hold its box {entry['box']}")
                continue
            owners[prefix].add(around[0])
            found = partitions[around[0]][1]
        else:
            found = own
        placed = found.get((entry["master"], key(entry["box"])))
        if placed is None:
            findings.append(f"{entry['path']}: no {entry['master']} at {entry['box']} in the GDS")
        elif placed != entry["orient"]:
            findings.append(f"{entry['path']}: {entry['orient']} in the list, {placed} in the GDS")
        else:
            matched += 1
    for prefix, indices in sorted(owners.items()):
        if len(indices) != 1:
            findings.append(f"the cells of {prefix} lie in {len(indices)} partition instances")
    claimed = defaultdict(list)
    for prefix, indices in owners.items():
        for index in indices:
            claimed[index].append(prefix)
    for index, prefixes in sorted(claimed.items()):
        if len(prefixes) != 1:
            findings.append(f"{', '.join(sorted(prefixes))} lie in one partition instance")

    report(f"spare-frame: {matched} of {len(entries)} cells at their box and orientation in the GDS")
    for line in findings[:FINDINGS_SHOWN]:
        report(f"spare-frame: FAIL {line}")
    if len(findings) > FINDINGS_SHOWN:
        report(f"spare-frame: FAIL and {len(findings) - FINDINGS_SHOWN} more findings")
    report(f"spare-frame {arguments.cell}: {'PASS' if not findings else 'FAIL'}")
    return 0 if not findings else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the merged GDS of the top")
    parser.add_argument("--cell", required=True, help="the top cell")
    parser.add_argument("--list", required=True, help="the spare list in the top's frame")
    arguments = parser.parse_args()
    try:
        return check(arguments, print)
    except CannotRun as reason:
        print(f"spare-frame {arguments.cell}: FAIL, cannot run: {reason}")
        return 2
    except (OSError, RuntimeError, TypeError, ValueError, KeyError, IndexError) as error:
        print(f"spare-frame {arguments.cell}: FAIL, cannot run: {type(error).__name__} {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
