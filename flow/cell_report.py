#!/usr/bin/env python3
"""Cell count, standard-cell area and threshold-voltage shares of a synthesized level."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--level", required=True)
args = parser.parse_args()

# The flattened section when modules were kept, else the only one
sections = {}
name = None
for line in Path(args.report).read_text().splitlines():
    header = re.match(r"^=== (.+) ===$", line)
    if header:
        name = header.group(1)
        sections[name] = []
    elif name:
        sections[name].append(line)
if not sections:
    sys.exit(f"{args.report}: no cell table")
lines = sections.get("design hierarchy", sections[list(sections)[-1]])

row = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
counts = {"L": 0, "R": 0, "SL": 0}
cells = 0
blocks = 0
area = 0.0
for line in lines:
    match = row.match(line)
    if not match or match.group(3) == "cells":
        continue
    count, cell_area, master = int(match.group(1)), float(match.group(2)), match.group(3)
    flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if flavour:
        counts[flavour.group(1)] += count
        cells += count
        area += cell_area
    else:
        blocks += count
if cells == 0:
    sys.exit(f"{args.report}: no standard cells found")

slvt = 100.0 * counts["SL"] / cells
limit = float(flow_settings.load(args.level)["SLVT_MAX_PERCENT"])
print(f"cells {cells}")
print(f"macros {blocks}")
print(f"std_area_um2 {area:.1f}")
for flavour, count in counts.items():
    print(f"share_{flavour}VT_percent {100.0 * count / cells:.1f}")
if slvt > limit:
    print(f"SLVT share {slvt:.1f}% over {limit:.0f}%")
    sys.exit(1)
