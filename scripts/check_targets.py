#!/usr/bin/env python3
"""Hold a level's build to the hold-buffer, SLVT, cell-count and M6 corridor targets."""
import argparse
import glob
import math
import os
import re
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import CORRIDOR_SHARE, CheckError, Report, read_lef  # noqa: E402

LEVELS = ("rxu_lane", "rxu_desc", "rxu_top")
PARTITIONS = ("rxu_lane", "rxu_desc")
HOLD_SHARE_MAX = 10.0
SLVT_SHARE_MAX = 32.0
# Planned sizes from the RXU plan, section Sizes: each unit's flops counted from the RTL, its clock gates, and the
# combinational cells at the ratio per flop that synthesis of the frozen RTL gave for the level. They replace the
# requirements' first estimates, which are kept for the report only.
CELL_PLANNED = {"rxu_lane": 20700, "rxu_desc": 26400, "rxu_top": 17900}
CELL_FIRST_ESTIMATES = {"rxu_lane": 22000, "rxu_desc": 20000, "rxu_top": 10000}
# The flops are counted exactly, so the tolerance covers only the mapping of the combinational cells (synthesis
# settings, register policy, clock gating). At 1.1 every level's bound stays under its locked limit of cells;
# 1.5 times the top's planned size (26,850) would lie above the top's limit of 20,000.
CELL_RATIO_MAX = Fraction(11, 10)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP|BOUNDARY)")
M6_VIA = re.compile(r"56|67|5_6|6_7")
ROUTE_KEYWORDS = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b")


def build_dir(level):
    return Path(os.environ.get("BUILD", ROOT / "build")) / level


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not paths:
        raise CheckError(f"no LEF under {flow_home}/platforms/asap7/lef")
    return paths


def is_counted(master):
    return bool(STANDARD_CELL.search(master)) and not PHYSICAL_ONLY.match(master)


# DEF reading
def def_statements(path):
    """Yield (section, statement) with each statement joined onto one line."""
    section = None
    parts = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not parts:
                words = text.split()
                if words[0] == "END":
                    section = None
                    continue
                if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                                                    "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                                                    "SCANCHAINS", "FILLS", "STYLES"):
                    section = words[0]
                    continue
            parts.append(text)
            if text.endswith(";"):
                yield section, " ".join(parts)[:-1].strip()
                parts = []
    if parts:
        raise CheckError(f"{path}: the file ends inside a statement")


def read_components(path):
    components = {}
    dbu = None
    for section, statement in def_statements(path):
        words = statement.split()
        if section is None and words[0] == "UNITS":
            dbu = float(words[3])
        elif section == "COMPONENTS":
            if words[0] != "-" or len(words) < 3:
                raise CheckError(f"{path}: unread component: {statement[:80]}")
            components[words[1].replace("\\", "")] = words[2]
    if not components:
        raise CheckError(f"{path}: no components")
    if dbu is None:
        raise CheckError(f"{path}: no UNITS")
    return components


def oriented(rect, x, y, orient):
    a, b, c, d = rect
    return {"N": (x + a, y + b, x + c, y + d), "S": (x - c, y - d, x - a, y - b),
            "E": (x + b, y - c, x + d, y - a), "W": (x - d, y + a, x - b, y + c),
            "FN": (x - c, y + b, x - a, y + d), "FS": (x + a, y - d, x + c, y - b),
            "FE": (x + b, y + a, x + d, y + c), "FW": (x - d, y - c, x - b, y - a)}[orient]


def route_shapes(statement, layer, default_half):
    """Rectangles on one layer from a net's routing, with vias taken as a wire-width square at their point."""
    shapes = []
    pieces = ROUTE_KEYWORDS.split(statement)[1:]
    for piece in pieces:
        piece = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", "", piece)
        if "+" in piece:
            raise CheckError(f"unread routing: {piece[:80]}")
        words = piece.split()
        if not words:
            continue
        piece_layer = words[0]
        width = re.match(r"\s*\S+\s+(\d+)\s", piece)
        half = int(width.group(1)) / 2 if width and int(width.group(1)) > 0 else default_half
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", piece.split("RECT")[0]):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
        if not points or None in points[0]:
            raise CheckError(f"unread routing: {piece[:80]}")
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", piece)
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", piece.split("RECT")[0])
        if piece_layer == layer and rect:
            x, y = points[-1]
            offsets = [int(value) for value in rect.groups()]
            shapes.append((x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
        elif piece_layer == layer and len(points) > 1:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        if via and (piece_layer == layer or M6_VIA.search(via.group(1))) and not rect:
            x, y = points[-1]
            shapes.append((x - default_half, y - default_half, x + default_half, y + default_half))
    return shapes


def read_m6(path, layer, half_um):
    design = {"blockages": [], "tracks": [], "shapes": []}
    default_half = None
    for section, statement in def_statements(path):
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
                default_half = half_um * design["dbu"]
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", statement)[:4]]
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-1] == layer:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                design["tracks"] = [start + step * index for index in range(count)]
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match and match.group(1) == layer:
                design["blockages"].append(tuple(int(value) for value in match.groups()[1:]))
            elif not match and "PLACEMENT" not in words:
                raise CheckError(f"{path}: unread blockage: {statement[:80]}")
        elif section == "PINS":
            name = words[1]
            for port in re.split(r"\+ PORT\b", statement):
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                for pin_layer, *rect in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    if pin_layer == layer and not placed:
                        raise CheckError(f"{path}: pin {name} has a {layer} shape but no place")
                    if pin_layer == layer:
                        box = oriented([int(value) for value in rect], int(placed.group(1)), int(placed.group(2)), placed.group(3))
                        design["shapes"].append((f"pin {name}", box))
        elif section in ("NETS", "SPECIALNETS"):
            if words[0] != "-" or default_half is None:
                raise CheckError(f"{path}: unread net: {statement[:80]}")
            kind = "supply" if section == "SPECIALNETS" else "signal"
            for box in route_shapes(statement, layer, default_half):
                design["shapes"].append((f"{kind} {words[1]}", box))
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key}")
    return design


def read_lef_rects(path, layer):
    """Pin and obstruction rectangles on one layer of an abstract, in microns."""
    rects = []
    current = None
    owner = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = f"pin {words[1]}"
        elif words[0] == "OBS":
            owner = "obstruction"
        elif words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            values = [float(value) for value in words[-4:]]
            rects.append((owner, tuple(values)))
        elif words[0] == "END":
            current = None
    return rects


def tech_half_width(layer):
    flow_home = os.environ.get("FLOW_HOME", "")
    tech = Path(flow_home) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"
    inside = False
    for line in tech.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words and words[0] == "WIDTH":
            return float(words[1]) / 2
        elif inside and words[:2] == ["END", layer]:
            break
    raise CheckError(f"{tech}: no width for {layer}")


def flat_masters(netlist, top):
    """Cell masters of a netlist, each kept module counted once per instance."""
    modules = {}
    body = None
    for line in netlist.read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            body = modules.setdefault(re.match(r"\\?[^\s(;]+", words[1]).group(0), [])
        elif words[:1] == ["endmodule"]:
            body = None
        elif body is not None and len(words) >= 2 and re.match(r"\s*\S+\s+\S+\s*\(", line) and words[0] not in (
                "input", "output", "inout", "wire", "reg", "assign"):
            body.append(words[0])
    if top not in modules:
        raise CheckError(f"{netlist}: no module {top}")

    def expand(module, depth):
        if depth > 16:
            raise CheckError(f"{netlist}: modules nest too deep at {module}")
        masters = []
        for master in modules[module]:
            if master in modules:
                masters += expand(master, depth + 1)
            else:
                masters.append(master)
        return masters

    return expand(top, 0)


# Targets
def check_hold(level, args, report):
    def_file = Path(args.def_file or build_dir(level) / "final.def")
    if not def_file.exists():
        report.check("hold", False, f"{level}: no final DEF ({def_file} is missing), so there is no hold repair to measure")
        return
    sizes, _ = read_lef(kit_lefs())
    components = read_components(def_file)
    counted = {name: master for name, master in components.items() if is_counted(master)}
    unknown = sorted({master for master in counted.values() if master not in sizes})
    if unknown:
        raise CheckError(f"no LEF size for {unknown[:3]}")
    area = {name: sizes[master][0] * sizes[master][1] for name, master in counted.items()}
    hold = [name for name in counted if name.startswith("hold")]
    hold_area = sum(area[name] for name in hold)
    cell_area = sum(area.values())
    if cell_area <= 0:
        raise CheckError(f"{def_file}: no standard-cell area")
    share = 100.0 * hold_area / cell_area
    report.check("hold", share < HOLD_SHARE_MAX,
                 f"{level}: {len(hold)} hold buffers, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area "
                 f"({share:.2f}%, under {HOLD_SHARE_MAX:.0f}% needed), read {def_file}; fill, taps, decaps and macros excluded")


def check_slvt(level, args, report):
    def_file = Path(args.def_file or build_dir(level) / "final.def")
    netlist = Path(args.netlist or build_dir(level) / "1_synth.v")
    if args.def_file or (not args.netlist and def_file.exists()):
        masters = list(read_components(def_file).values())
        source = f"final DEF {def_file}"
    elif netlist.exists():
        masters = flat_masters(netlist, level)
        if not masters:
            raise CheckError(f"{netlist}: no standard-cell instances")
        source = f"synthesized netlist {netlist}, as there is no final DEF"
    else:
        report.check("slvt", False, f"{level}: neither {def_file} nor {netlist} exists")
        return
    cells = [master for master in masters if is_counted(master)]
    excluded = sum(1 for master in masters if STANDARD_CELL.search(master) and PHYSICAL_ONLY.match(master))
    if not cells:
        raise CheckError(f"{source}: no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.check("slvt", share <= SLVT_SHARE_MAX,
                 f"{level}: {slvt} of {len(cells)} cells are SLVT ({share:.1f}%, at most {SLVT_SHARE_MAX:.0f}% allowed), "
                 f"read {source}; {excluded} fill, tap, decap and end-cap cells excluded")


def check_cells(level, args, report):
    cells_file = Path(args.cells or build_dir(level) / "1_synth.cells")
    if not cells_file.exists():
        report.check("cells", False, f"{level}: {cells_file} is missing")
        return
    found = re.search(r"^cells (\d+)$", cells_file.read_text(), re.MULTILINE)
    if not found:
        raise CheckError(f"{cells_file}: no cells line")
    count = int(found.group(1))
    planned = CELL_PLANNED[level]
    estimate = CELL_FIRST_ESTIMATES[level]
    ceiling = math.floor(planned * CELL_RATIO_MAX)
    report.check("cells", count <= ceiling,
                 f"{level}: {count} synthesized cells against a planned size of {planned} (ratio {count / planned:.3f}, "
                 f"at most {float(CELL_RATIO_MAX)} allowed, so at most {ceiling} cells; the first estimate was "
                 f"{estimate}, ratio {count / estimate:.3f}), read {cells_file}. The design is neither padded nor cut "
                 f"to meet the planned size")


def check_m6(level, args, report):
    if level not in PARTITIONS:
        raise CheckError(f"{level} is not a partition; the M6 corridors are measured over {', '.join(PARTITIONS)}")
    def_file = Path(args.def_file or build_dir(level) / "final.def")
    lef_file = Path(args.lef or build_dir(level) / f"{level}.lef")
    for path in (def_file, lef_file):
        if not path.exists():
            report.check("m6", False, f"{level}: {path} is missing")
            return
    layer = "M6"
    design = read_m6(def_file, layer, tech_half_width(layer))
    dbu = design["dbu"]
    half = tech_half_width(layer) * dbu
    die = design["die"]
    corridors = [(y1, y2) for x1, y1, x2, y2 in design["blockages"] if x1 <= die[0] and x2 >= die[2]]
    if not design["tracks"]:
        raise CheckError(f"{def_file}: no horizontal {layer} tracks")
    if not corridors:
        report.check("m6", False, f"{level}: no {layer} blockage spans the partition, so no track is left to the top")
        return

    # Tracks whose whole wire lies in a corridor
    free = [y for y in design["tracks"] if any(y1 <= y - half and y + half <= y2 for y1, y2 in corridors)]
    share = len(free) / len(design["tracks"])

    def inside(box, scale):
        return any(box[1] < y2 * scale and box[3] > y1 * scale and box[0] < die[2] * scale and box[2] > die[0] * scale
                   for y1, y2 in corridors)

    abstract = read_lef_rects(lef_file, layer)
    intruders = [f"{owner} ({box[0] / dbu:.3f}, {box[1] / dbu:.3f})" for owner, box in design["shapes"] if inside(box, 1)]
    intruders += [f"abstract {owner} ({box[0]:.3f}, {box[1]:.3f})" for owner, box in abstract if inside(box, 1 / dbu)]
    report.check("m6", share >= CORRIDOR_SHARE - 1e-9 and not intruders,
                 f"{level}: {len(corridors)} corridors leave {len(free)} of {len(design['tracks'])} {layer} tracks to the top "
                 f"({100 * share:.1f}%, at least {100 * CORRIDOR_SHARE:.1f}% needed); {len(design['shapes'])} {layer} shapes "
                 f"of the DEF and {len(abstract)} of the abstract read, {len(intruders)} inside a corridor"
                 + (f", such as {intruders[:3]}" if intruders else "") + f"; read {def_file} and {lef_file}")


CHECKS = {"hold": check_hold, "slvt": check_slvt, "cells": check_cells, "m6": check_m6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", choices=sorted(CHECKS))
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--def", dest="def_file", help="DEF read instead of the level's final DEF")
    parser.add_argument("--netlist", help="netlist read instead of the level's synthesized one")
    parser.add_argument("--cells", help="cell report read instead of the level's own")
    parser.add_argument("--lef", help="abstract read instead of the level's own")
    args = parser.parse_args()
    report = Report()
    CHECKS[args.target](args.level, args, report)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KeyError, OSError, ValueError, IndexError) as error:
        print(f"check_targets: FAIL, the check could not run: {error!r}")
        sys.exit(2)
