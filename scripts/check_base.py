#!/usr/bin/env python3
"""Layouts against their recorded release: each file of the hash list must have its SHA-256, and each named
partition's LEF abstract must keep its pins in the ECO build. Changed blockages are listed for the top's sign-off."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

ROUTING_LAYER = re.compile(r"^(M|V)\d+$")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def abstract(path):
    """The pins' text, and the obstruction shapes of each layer, of a LEF abstract."""
    pins = []
    shapes = {}
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1:
            pins.append(line)
            section = None
            continue
        if section == "pin":
            pins.append(line)
        elif section == "obs":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.setdefault(layer, Counter())[line.strip()] += 1
    return pins, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hashes", type=Path, required=True, help="lines of SHA-256, tree (base or build) and path")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--base", type=Path, required=True)
    parser.add_argument("--same-lef", nargs="*", default=[], help="partitions whose abstract must not change")
    args = parser.parse_args()

    trees = {"build": args.build, "base": args.base}
    failed = 0
    checked = 0
    for number, line in enumerate(args.hashes.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in trees or len(fields[0]) != 64:
            print(f"base: FAIL, unread line {number} of {args.hashes}: {line}")
            failed = 1
            continue
        expected, tree, relative = fields
        path = trees[tree] / relative
        checked += 1
        if not path.is_file():
            print(f"base: FAIL, {tree} {relative} is missing")
            failed = 1
            continue
        actual = sha256(path)
        if actual == expected:
            print(f"base: same   {tree} {relative} {actual}")
        else:
            print(f"base: FAIL, {tree} {relative} has {actual}, the release has {expected}")
            failed = 1

    # The top keeps its layout only if the partition keeps its pins. Its blockages may change where the partition's
    # own wires moved, and the top's sign-off on the merged GDS and the new abstract judges those.
    for partition in args.same_lef:
        base_lef = args.base / partition / f"{partition}.lef"
        build_lef = args.build / partition / f"{partition}.lef"
        checked += 1
        if not base_lef.is_file() or not build_lef.is_file():
            print(f"base: FAIL, {partition}.lef is missing in the base or the build")
            failed = 1
            continue
        base_pins, base_shapes = abstract(base_lef)
        build_pins, build_shapes = abstract(build_lef)
        if not base_pins or not base_shapes:
            print(f"base: FAIL, no pins or no obstructions read in {base_lef}")
            failed = 1
            continue
        changed = sorted(layer for layer in set(base_shapes) | set(build_shapes)
                         if base_shapes.get(layer) != build_shapes.get(layer))
        if base_pins != build_pins:
            print(f"base: FAIL, the pins of {partition}'s abstract differ from the base's")
            failed = 1
            continue
        print(f"base: same   pins of {partition}'s abstract as the base's")
        for layer in changed:
            gone = sum((base_shapes.get(layer, Counter()) - build_shapes.get(layer, Counter())).values())
            new = sum((build_shapes.get(layer, Counter()) - base_shapes.get(layer, Counter())).values())
            kind = "routing" if ROUTING_LAYER.match(layer) else "other"
            print(f"base: note   {partition}'s blockages on {layer} ({kind}): {gone} shapes gone, {new} new; "
                  f"the top's sign-off on the merged GDS judges them")

    if checked == 0:
        print(f"base: FAIL, nothing to check in {args.hashes}")
        failed = 1
    print(f"base: {'FAIL' if failed else 'PASS'}, {checked} files compared")
    return failed


if __name__ == "__main__":
    sys.exit(main())
