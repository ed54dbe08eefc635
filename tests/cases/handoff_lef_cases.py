#!/usr/bin/env python3
"""Write the small top-level LEFs on which the hand-off LEF check is shown to pass and to fail.

One signal pin for each pattern of the top's rows in flow/pins.map, on that row's edge and within its span, and a
supply pin of each kind. The cases differ from the good one by one planted fault:
  handoff_lef_good.lef         passes
  handoff_lef_wrong_side.lef   spm0_valid moved from the south edge to the north edge
  handoff_lef_unreadable.lef   a pin's rectangle with three numbers, which the layout tool can't read
Run from the project's root: python3 tests/cases/handoff_lef_cases.py
"""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import gen_pins  # noqa: E402

LEVEL = "rxu_top"
WIDTH, HEIGHT = 414.936, 259.2  # the top's outline (plan, RTL freeze outline)
DEPTH = 0.24
LAYERS = {"N": ("M5", 0.024), "S": ("M5", 0.024), "W": ("M6", 0.032), "E": ("M6", 0.032)}
MOVED = "spm0_valid"


def pin_name(pattern):
    return pattern.replace("[*]", "[0]").replace("*", "valid")


def pins(moved=False):
    """(name, edge, position along the edge in um) for one pin of each pattern of the level's rows."""
    found = []
    spans = [row for row in gen_pins.read_map(LEVEL) if not row["start"][0].isdigit()]
    for row in gen_pins.read_map(LEVEL):
        length = WIDTH if row["edge"] in "NS" else HEIGHT
        if row["start"][0].isdigit():
            low, high = float(row["start"]) * length, float(row["end"]) * length
        else:
            # A span of an instance: the cases take a share of the edge for each such row, clear of its middle
            index = spans.index(row)
            low, high = (0.05 + 0.08 * index) * length, (0.1 + 0.08 * index) * length
        for number, pattern in enumerate(row["pins"]):
            share = (number + 1) / (len(row["pins"]) + 1)
            position = round(low + (high - low) * share, 3) if high > low else low
            found.append((pin_name(pattern), row["edge"], position))
    if moved:
        found = [(name, "N", 300.0) if name == MOVED else (name, edge, position) for name, edge, position in found]
    return found


def rect(edge, position):
    layer, width = LAYERS[edge]
    half = width / 2
    if edge == "N":
        box = (position - half, HEIGHT - DEPTH, position + half, HEIGHT)
    elif edge == "S":
        box = (position - half, 0.0, position + half, DEPTH)
    elif edge == "W":
        box = (0.0, position - half, DEPTH, position + half)
    else:
        box = (WIDTH - DEPTH, position - half, WIDTH, position + half)
    return layer, " ".join(f"{value:.3f}" for value in box)


def write(path, pin_list, unreadable=False):
    lines = [f"# A test case of the hand-off LEF check, written by tests/cases/handoff_lef_cases.py; do not edit.",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {LEVEL}", f"  FOREIGN {LEVEL} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;"]
    for index, (name, edge, position) in enumerate(pin_list):
        layer, box = rect(edge, position)
        if unreadable and index == 0:
            box = " ".join(box.split()[:3])
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  f"        RECT  {box} ;", "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 100.0), ("VSS", "GROUND", 101.0)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;",
                  f"        RECT  {x:.3f} 0.000 {x + 0.544:.3f} {HEIGHT:.3f} ;", "    END", f"  END {name}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"     RECT  0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", f"END {LEVEL}", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def main():
    here = Path(__file__).resolve().parent
    write(here / "handoff_lef_good.lef", pins())
    write(here / "handoff_lef_wrong_side.lef", pins(moved=True))
    write(here / "handoff_lef_unreadable.lef", pins(), unreadable=True)


if __name__ == "__main__":
    main()
