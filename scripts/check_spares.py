#!/usr/bin/env python3
"""Spare-cell islands of a level's layout database and netlist, and the lists of spare cells for the hand-off."""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
import settings as flow_settings  # noqa: E402
from scan_shift import Failure, parse_netlist  # noqa: E402

SETTINGS = ("SPARE_ISLAND", "SPARE_REACH", "SPARE_MIN_PERCENT", "SPARE_SAMPLE_STEP", "BLACK_BOXES", "TAP_CELL",
            "DECAP_CELLS", "FILL_CELLS")
# The sampling grid may be finer than the placement's, never coarser
GRID_MAX = 1.08
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
FINDINGS_SHOWN = 50
TIE_NET = re.compile(r"spare_\d+_(high|low)")
USED_NAME = re.compile(r"spare_\d{2,}_[a-z_]+_\d+")
# Orientations as the database names them, each as the matrix (xx, xy, yx, yy) that it applies to a cell's own frame
ORIENTATIONS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
                "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}
LIST_FIELDS = 9
RECORD_FIELDS = {"spare-dump": 2, "top": 2, "dbu": 2, "die": 5, "core": 5, "row": 7, "block": 11, "master": 8,
                 "cell": 12, "pin": 6, "net": 5, "term": 6, "port": 4}


class CannotRun(Exception):
    pass


def plain(name):
    """Net and instance names as the database and the netlist both spell them, without escapes."""
    return name.replace("\\", "")


# Island table, read as the stage reads it
def read_table(path):
    if not path.is_file():
        raise CannotRun(f"missing island table {path}")
    table = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        if len(words) != 4 or not re.fullmatch(r"\d+", words[2]):
            raise CannotRun(f"unparsed line {number} of {path}: {line.strip()}")
        kind, cell, count, inputs = words
        tie = kind in ("tie_high", "tie_low")
        if (tie and inputs != "-") or (not tie and inputs not in ("high", "low")):
            raise CannotRun(f"line {number} of {path}: inputs '{inputs}' for kind {kind}")
        if int(count) < 1 or any(entry["kind"] == kind for entry in table):
            raise CannotRun(f"line {number} of {path}: count {count} of kind {kind}, or the kind listed twice")
        table.append({"kind": kind, "cell": cell, "count": int(count), "inputs": inputs, "tie": tie})
    kinds = [entry["kind"] for entry in table]
    if "tie_high" not in kinds or "tie_low" not in kinds or len(kinds) < 3:
        raise CannotRun(f"{path} lacks a tie_high, a tie_low or a spare kind")
    return table


def read_dump(path, database):
    if not Path(database).is_file():
        raise CannotRun(f"missing database {database}")
    if not path.is_file():
        raise CannotRun(f"no dump {path} of {database}, the dump run failed")
    dump = defaultdict(list)
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("spare-dump\t"):
        raise CannotRun(f"dump {path} is empty or has no header")
    end = lines[-1].split("\t")
    if len(end) != 2 or end[0] != "end" or not end[1].isdigit() or int(end[1]) != len(lines) - 1:
        raise CannotRun(f"dump {path} is cut short (no end line, or a count that does not match)")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if RECORD_FIELDS.get(fields[0]) != len(fields):
            raise CannotRun(f"unparsed line {number} of dump {path}: {line}")
        dump[fields[0]].append(fields[1:])
    dumped = lines[0].split("\t", 1)[1]
    if dumped != database:
        raise CannotRun(f"dump {path} is of {dumped}, not of {database}")
    for record in ("top", "dbu", "core"):
        if len(dump[record]) != 1:
            raise CannotRun(f"dump {path} has {len(dump[record])} '{record}' records")
    if not dump["row"] or not dump["master"]:
        raise CannotRun(f"dump {path} has no rows or no cells")
    return dump


def read_used(path, level):
    """Used spares of one level from the used-spares file: instance and reason."""
    if not path.is_file():
        raise CannotRun(f"no used-spares file {path}")
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split(None, 2)
        if len(words) != 3 or not USED_NAME.fullmatch(words[1]) or words[2].startswith("#"):
            raise CannotRun(f"unparsed line {number} of {path}: {line.strip()}")
        if not (ROOT / "flow" / "settings" / f"{words[0]}.mk").is_file():
            raise CannotRun(f"line {number} of {path}: no level {words[0]}")
        if words[0] != level:
            continue
        if words[1] in used:
            raise CannotRun(f"line {number} of {path}: {words[1]} of {level} listed twice")
        used[words[1]] = words[2].strip()
    return used


class Layout:
    """The database as dumped, in microns."""

    def __init__(self, dump, table):
        self.database = dump["spare-dump"][0][0]
        self.top = dump["top"][0][0]
        self.dbu = int(dump["dbu"][0][0])
        self.core = self.box(dump["core"][0])
        self.rows = [self.box(row[1:5]) for row in dump["row"]]
        self.blocks = [{"name": name, "master": master, "box": self.box(rest[:4]), "x": int(rest[4]), "y": int(rest[5]),
                        "orient": rest[6]} for name, master, _, *rest in dump["block"]]
        self.masters = {name: {"type": kind, "filler": filler == "1", "width": int(width) / self.dbu,
                               "height": int(height) / self.dbu, "placed": int(placed), "unplaced": int(unplaced)}
                        for name, kind, filler, width, height, placed, unplaced in dump["master"]}
        self.cells = {}
        for name, master, status, x, y, orient, *rest in dump["cell"]:
            self.cells[plain(name)] = {"master": master, "placed": status not in ("NONE", "UNPLACED"),
                                       "status": status, "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                                       "orient": orient, "box": self.box(rest[:4]), "dont_touch": rest[4] == "1",
                                       "pins": {}}
        for inst, pin, io, signal, net in dump["pin"]:
            if plain(inst) not in self.cells:
                raise CannotRun(f"dump: pin {inst}/{pin} of a cell that was not dumped")
            self.cells[plain(inst)]["pins"][pin] = {"io": io, "net": None if net == "-" else plain(net)}
        self.nets = {plain(name): {"dont_touch": dont_touch == "1", "terms": [], "ports": []}
                     for name, _, dont_touch, _ in dump["net"]}
        for net, inst, pin, io, _ in dump["term"]:
            self.nets[plain(net)]["terms"].append((plain(inst), pin, io))
        for net, port, io in dump["port"]:
            self.nets[plain(net)]["ports"].append((plain(port), io))
        self.islands = islands_of(self.cells, table)

    def box(self, values):
        return tuple(int(value) / self.dbu for value in values)


def islands_of(cells, table):
    """Island cells by island number; names of the spare_ prefix that fit no kind of the table go under None."""
    kinds = "|".join(re.escape(entry["kind"]) for entry in table)
    pattern = re.compile(rf"^spare_(\d{{2,}})_({kinds})_(\d+)$")
    islands = defaultdict(dict)
    for name in cells:
        match = pattern.match(name)
        if match:
            islands[match.group(1)][name] = (match.group(2), int(match.group(3)))
        else:
            islands[None][name] = (None, None)
    return islands


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# Standard-cell area: the rows, and at a level with partitions the rows around them (the bands under and over them,
# the margins at the west and east edges and the channels between them)
def area_regions(layout, black_boxes):
    partitions = [block["box"] for block in layout.blocks if block["master"] in black_boxes]
    if black_boxes and not partitions:
        raise CannotRun(f"no instance of the partitions {' '.join(black_boxes)} in the database")
    if not partitions:
        return [layout.core], "the rows"
    partitions.sort()
    low = min(box[1] for box in partitions)
    high = max(box[3] for box in partitions)
    x0, y0, x1, y1 = layout.core
    pieces = [(x0, y0, x1, low), (x0, high, x1, y1), (x0, low, partitions[0][0], high), (partitions[-1][2], low, x1, high)]
    pieces += [(left[2], low, right[0], high) for left, right in zip(partitions, partitions[1:])]
    regions = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
    return regions, f"the rows around {len(partitions)} partitions, in {len(regions)} pieces"


def sample_points(rows, regions, step):
    """Points along the bottom and top edge of every row piece in the regions, both ends included."""
    points = set()
    for row in rows:
        for region in regions:
            x0, y0 = max(row[0], region[0]), max(row[1], region[1])
            x1, y1 = min(row[2], region[2]), min(row[3], region[3])
            if x1 <= x0 or y1 <= y0:
                continue
            count = max(1, math.ceil((x1 - x0) / step - 1e-9))
            for index in range(count + 1):
                x = round(x0 + (x1 - x0) * index / count, 4)
                points.add((x, round(y0, 4)))
                points.add((x, round(y1, 4)))
    return sorted(points)


def farthest(points, centres):
    """Farthest point from its nearest centre as (distance, point, island), and every point's distance."""
    worst = (-1.0, None, None)
    distances = []
    by_row = defaultdict(list)
    for x, y in points:
        by_row[y].append(x)
    for y, xs in by_row.items():
        offsets = [(number, cx, (cy - y) ** 2) for number, (cx, cy) in centres.items()]
        for x in xs:
            best, nearest = math.inf, None
            for number, cx, dy2 in offsets:
                d2 = (cx - x) ** 2 + dy2
                if d2 < best:
                    best, nearest = d2, number
            distance = math.sqrt(best)
            distances.append(distance)
            if distance > worst[0]:
                worst = (distance, (x, y), nearest)
    return worst, distances


def net_of(connection):
    kind = connection[0]
    if kind == "name":
        return plain(connection[1])
    if kind == "bit":
        return f"{plain(connection[1])}[{connection[2]}]"
    return repr(connection)


def netlist_view(path, level):
    if not path.is_file():
        raise CannotRun(f"missing netlist {path}")
    try:
        modules = parse_netlist(path)
    except IndexError:
        raise CannotRun(f"netlist {path} ends inside a statement")
    except Failure as failure:
        raise CannotRun(str(failure))
    if level not in modules:
        raise CannotRun(f"netlist {path} has no module {level}")
    cells = {}
    terms = defaultdict(set)
    for cell, name, pins in modules[level].instances:
        name = plain(name)
        connected = {pin: net_of(connection) for pin, connection in pins if connection is not None}
        if name.startswith("spare_"):
            cells[name] = {"master": plain(cell), "pins": connected}
        for pin, net in connected.items():
            terms[net].add((name, pin))
    return cells, terms


def check_used(layout, name, findings):
    """A used spare: every input on a net with a driver, and no other driver on its outputs' nets."""
    for pin, connection in sorted(layout.cells[name]["pins"].items()):
        net = connection["net"]
        if connection["io"] in ("INPUT", "INOUT"):
            if net is None:
                findings.append(f"{name}/{pin} floats (no net), and a used spare has every input on a net")
                continue
            drivers = [(inst, other) for inst, other, io in layout.nets[net]["terms"]
                       if io in ("OUTPUT", "INOUT") and (inst, other) != (name, pin)]
            drivers += [(port, None) for port, io in layout.nets[net]["ports"] if io in ("INPUT", "INOUT")]
            if not drivers:
                findings.append(f"{name}/{pin} floats on net {net}, which nothing drives")
        elif connection["io"] == "OUTPUT" and net is not None:
            others = [f"{inst}/{other}" for inst, other, io in layout.nets[net]["terms"]
                      if io in ("OUTPUT", "INOUT") and (inst, other) != (name, pin)]
            others += [f"port {port}" for port, io in layout.nets[net]["ports"] if io in ("INPUT", "INOUT")]
            if others:
                findings.append(f"{name}/{pin} drives net {net} with {len(others)} other "
                                f"{'driver' if len(others) == 1 else 'drivers'} ({', '.join(sorted(others)[:3])})")


def check(arguments, report):
    level = arguments.level
    settings = flow_settings.load(level)
    missing = [name for name in SETTINGS if name not in settings or (name != "BLACK_BOXES" and not settings[name])]
    if missing:
        raise CannotRun(f"settings of {level} lack {' '.join(missing)}")
    try:
        reach = float(settings["SPARE_REACH"])
        minimum = float(settings["SPARE_MIN_PERCENT"])
        step = float(settings["SPARE_SAMPLE_STEP"])
    except ValueError as error:
        raise CannotRun(f"a spare setting of {level} is not a number: {error}")
    if not 0 < step <= GRID_MAX:
        raise CannotRun(f"SPARE_SAMPLE_STEP {step} um is not in (0, {GRID_MAX}] um")
    table_path = ROOT / settings["SPARE_ISLAND"]
    table = read_table(table_path)
    layout = Layout(read_dump(Path(arguments.dump), arguments.database), table)
    if layout.top != level:
        raise CannotRun(f"the database {layout.database} holds {layout.top}, not {level}")
    netlist_cells, netlist_terms = netlist_view(Path(arguments.netlist), level)
    used = read_used(Path(arguments.used), level)
    black_boxes = settings["BLACK_BOXES"].split()
    physical = set(settings["TAP_CELL"].split() + settings["DECAP_CELLS"].split() + settings["FILL_CELLS"].split())

    findings = defaultdict(list)
    notes = []
    islands = {number: members for number, members in layout.islands.items() if number is not None}
    kinds = {entry["kind"]: entry for entry in table}

    # Islands against the table
    if not islands:
        findings["islands"].append("no spare island in the database")
    for name in sorted(layout.islands.get(None, {})):
        findings["islands"].append(f"{name} ({layout.cells[name]['master']}) is named as a spare but fits no kind "
                                   f"of the island table")
    extra = 0
    for number, members in sorted(islands.items()):
        for entry in table:
            for copy in range(1, entry["count"] + 1):
                name = f"spare_{number}_{entry['kind']}_{copy}"
                if name not in members:
                    findings["islands"].append(f"island {number}: {name} ({entry['cell']}) missing, "
                                               f"{entry['count']} {entry['kind']} cells in the table")
                elif layout.cells[name]["master"] != entry["cell"]:
                    findings["islands"].append(f"island {number}: {name} is {layout.cells[name]['master']}, "
                                               f"not {entry['cell']}")
        for name, (kind, copy) in sorted(members.items()):
            extra += copy > kinds[kind]["count"]
            if not layout.cells[name]["placed"]:
                findings["islands"].append(f"island {number}: {name} is not placed ({layout.cells[name]['status']})")
    if extra:
        notes.append(f"{extra} island cells numbered past the table's count, counted as spares")

    # Used spares: a spare of this level each, not a tie cell
    for name in sorted(used):
        kind = next((members[name][0] for members in islands.values() if name in members), None)
        if kind is None:
            findings["used"].append(f"{name} is listed as used in {arguments.used} but is no spare of {level}")
        elif kinds[kind]["tie"]:
            findings["used"].append(f"{name} is listed as used in {arguments.used} but is a tie cell")

    # Tie-offs and open outputs
    for number, members in sorted(islands.items()):
        for side in ("high", "low"):
            net = f"spare_{number}_{side}"
            tie = f"spare_{number}_tie_{side}_1"
            if net not in layout.nets:
                findings["ties"].append(f"island {number}: no net {net}")
                continue
            drivers = [f"{inst}/{pin}" for inst, pin, io in layout.nets[net]["terms"] if io in ("OUTPUT", "INOUT")]
            drivers += [f"port {port}" for port, io in layout.nets[net]["ports"] if io in ("INPUT", "INOUT")]
            if len(drivers) != 1 or not drivers[0].startswith(tie + "/"):
                findings["ties"].append(f"island {number}: net {net} is driven by "
                                        f"{', '.join(sorted(drivers)) or 'nothing'}, not by {tie} alone")
            others = [f"{inst}/{pin}" for inst, pin, io in layout.nets[net]["terms"] if inst not in members]
            if others:
                notes.append(f"net {net} also reaches {len(others)} pins outside its island ({', '.join(others[:3])})")
        for name, (kind, _) in sorted(members.items()):
            entry = kinds[kind]
            if name in used and not entry["tie"]:
                check_used(layout, name, findings["used"])
                continue
            for pin, connection in sorted(layout.cells[name]["pins"].items()):
                net = connection["net"]
                if entry["tie"]:
                    wanted = f"spare_{number}_{kind[4:]}"
                    if connection["io"] == "OUTPUT" and net != wanted:
                        findings["ties"].append(f"{name}/{pin} is on {net or 'no net'}, not on {wanted}")
                elif connection["io"] in ("INPUT", "INOUT"):
                    wanted = f"spare_{number}_{entry['inputs']}"
                    if net != wanted:
                        findings["ties"].append(f"{name}/{pin} is on {net or 'no net'}, not on its tie net {wanted}")
                elif connection["io"] == "OUTPUT" and net is not None:
                    others = [f"{inst}/{other}" for inst, other, _ in layout.nets[net]["terms"]
                              if (inst, other) != (name, pin)]
                    others += [f"port {port}" for port, _ in layout.nets[net]["ports"]]
                    if others:
                        findings["outputs"].append(f"{name}/{pin} drives net {net} with {len(others)} other "
                                                   f"{'pin' if len(others) == 1 else 'pins'} "
                                                   f"({', '.join(sorted(others)[:3])})")

    # Marks: a used spare keeps its mark too
    for name in sorted(name for members in islands.values() for name in members):
        if not layout.cells[name]["dont_touch"]:
            findings["marks"].append(f"{name} is not dont_touch")
    for net, value in sorted(layout.nets.items()):
        if TIE_NET.fullmatch(net) and not value["dont_touch"]:
            findings["marks"].append(f"net {net} is not dont_touch")

    # Reach over the standard-cell area
    regions, area_name = area_regions(layout, black_boxes)
    points = sample_points(layout.rows, regions, step)
    if not points:
        raise CannotRun(f"no standard-cell area in {area_name}")
    centres = {}
    for number, members in islands.items():
        cell_centres = [centre(layout.cells[name]["box"]) for name in members]
        centres[number] = (sum(x for x, _ in cell_centres) / len(cell_centres),
                           sum(y for _, y in cell_centres) / len(cell_centres))
    if centres:
        (worst, where, nearest), distances = farthest(points, centres)
        beyond = sum(distance > reach for distance in distances)
        if beyond:
            findings["reach"].append(f"{beyond} of {len(points)} points of the area are over {reach:g} um from every "
                                     f"island centre, the farthest {worst:.1f} um at ({where[0]:.2f}, {where[1]:.2f}) "
                                     f"from island {nearest}")
        farthest_text = f"{worst:.1f} um at ({where[0]:.2f}, {where[1]:.2f}), from island {nearest}'s centre"
        # Rows that the stage leaves out of the area are shown, not held to the reach
        counted = set(points)
        outside = [point for point in sample_points(layout.rows, [layout.core], step) if point not in counted]
        if black_boxes and outside:
            (far, spot, near), far_distances = farthest(outside, centres)
            notes.append(f"{len(outside)} points of rows outside the area are not held to the reach, "
                         f"{sum(distance > reach for distance in far_distances)} of them over {reach:g} um, "
                         f"the farthest {far:.1f} um at ({spot[0]:.2f}, {spot[1]:.2f}) from island {near}")
    else:
        findings["reach"].append(f"no island centre, so all {len(points)} points of the area are out of reach")
        farthest_text = "no island"

    # Share of the placed standard cells
    standard = 0
    for name, master in layout.masters.items():
        if (master["type"].startswith("CORE") and master["type"] not in PHYSICAL_TYPES and not master["filler"]
                and name not in physical):
            standard += master["placed"]
    spares = [name for members in islands.values() for name, (kind, _) in members.items() if not kinds[kind]["tie"]]
    free = [name for name in spares if name not in used]
    ties = [name for members in islands.values() for name, (kind, _) in members.items() if kinds[kind]["tie"]]

    def area(names):
        return sum(layout.masters[layout.cells[name]["master"]]["width"]
                   * layout.masters[layout.cells[name]["master"]]["height"] for name in names)

    if standard == 0:
        raise CannotRun("no placed standard cell in the database")
    share = 100.0 * len(free) / standard
    if share < minimum:
        findings["share"].append(f"{len(free)} free spare cells are {share:.2f} % of {standard} placed standard cells, "
                                 f"under {minimum:g} %")

    # Netlist against the database
    database_cells = {name: cell for members in islands.values() for name, cell in
                      ((name, layout.cells[name]) for name in members)}
    database_cells.update({name: layout.cells[name] for name in layout.islands.get(None, {})})
    for name in sorted(set(database_cells) | set(netlist_cells)):
        if name not in netlist_cells:
            findings["netlist"].append(f"{name} is in the database, not in the netlist")
            continue
        if name not in database_cells:
            findings["netlist"].append(f"{name} ({netlist_cells[name]['master']}) is in the netlist, not in the database")
            continue
        if netlist_cells[name]["master"] != database_cells[name]["master"]:
            findings["netlist"].append(f"{name} is {netlist_cells[name]['master']} in the netlist, "
                                       f"{database_cells[name]['master']} in the database")
        database_pins = {pin: value["net"] for pin, value in database_cells[name]["pins"].items() if value["net"]}
        netlist_pins = netlist_cells[name]["pins"]
        for pin in sorted(set(database_pins) | set(netlist_pins)):
            if database_pins.get(pin) != netlist_pins.get(pin):
                findings["netlist"].append(f"{name}/{pin} is on {netlist_pins.get(pin) or 'no net'} in the netlist, "
                                           f"on {database_pins.get(pin) or 'no net'} in the database")
    for net, value in sorted(layout.nets.items()):
        if not re.fullmatch(r"spare_\d+_(high|low)", net):
            continue
        database_terms = {(inst, pin) for inst, pin, _ in value["terms"]}
        for inst, pin in sorted(database_terms ^ netlist_terms.get(net, set())):
            side = "the database" if (inst, pin) in database_terms else "the netlist"
            findings["netlist"].append(f"{inst}/{pin} is on {net} in {side} only")

    # Report
    numbers = sorted(islands)
    report(f"spare check {level}: database {layout.database}, netlist {arguments.netlist}, "
           f"island table {settings['SPARE_ISLAND']}")
    report(f"reach {reach:g} um, minimum share {minimum:g} %, area {area_name}")
    report("")
    report(f"islands: {len(islands)}" + (f" (spare_{numbers[0]} to spare_{numbers[-1]})" if numbers else ""))
    report(f"spare cells: {len(spares)} ({len(free)} free, {len(spares) - len(free)} used, used list {arguments.used})")
    report(f"tie cells: {len(ties)}")
    report(f"spare area: {area(spares):.1f} um2 ({area(spares + ties):.1f} um2 with the tie cells)")
    report(f"placed standard cells: {standard} (fill, decap and tap cells, macros and partitions excluded)")
    report(f"free spare share: {share:.2f} % (minimum {minimum:g} %)")
    for number in numbers:
        taken = sorted(name for name in islands[number] if name in used)
        if taken:
            total = sum(not kinds[kind]["tie"] for kind, _ in islands[number].values())
            report(f"island {number}: {total - len(taken)} of {total} spares free, used {', '.join(taken)}")
    for name, reason in sorted(used.items()):
        report(f"used {name}: {reason}")
    report(f"area sampled: {len(points)} points along the row edges, at most {step:g} um apart")
    report(f"farthest point: {farthest_text} (reach {reach:g} um)")
    for note in notes:
        report(f"note: {note}")
    report("")
    count = 0
    for category in ("islands", "used", "ties", "outputs", "marks", "reach", "share", "netlist"):
        lines = findings[category]
        count += len(lines)
        for line in lines[:FINDINGS_SHOWN]:
            report(f"{category}: FAIL {line}")
        if len(lines) > FINDINGS_SHOWN:
            report(f"{category}: FAIL and {len(lines) - FINDINGS_SHOWN} more findings")
    report(f"findings: {count}")
    report(f"spare-check {level}: {'PASS' if count == 0 else 'FAIL'}")
    return 0 if count == 0 else 1


def spare_list(arguments, report):
    settings = flow_settings.load(arguments.level)
    if not settings.get("SPARE_ISLAND"):
        raise CannotRun(f"settings of {arguments.level} lack SPARE_ISLAND")
    table = read_table(ROOT / settings["SPARE_ISLAND"])
    layout = Layout(read_dump(Path(arguments.dump), arguments.database), table)
    if layout.top != arguments.level:
        raise CannotRun(f"the database {layout.database} holds {layout.top}, not {arguments.level}")
    members = [(number, name) for number, names in layout.islands.items() if number is not None for name in names]
    if not members:
        raise CannotRun(f"no spare island in {layout.database}")
    used = read_used(Path(arguments.used), arguments.level)
    kinds = {entry["kind"]: entry for entry in table}
    spares = {name: kinds[kind]["tie"] for number, names in layout.islands.items() if number is not None
              for name, (kind, _) in names.items()}
    wrong = sorted(name for name in used if spares.get(name, True))
    if wrong:
        raise CannotRun(f"{', '.join(wrong)} listed as used in {arguments.used} but no spare of {arguments.level}")
    lines = [f"# Spare cells of {arguments.level}, the islands' tie cells included, in {layout.database}, listed by "
             f"scripts/check_spares.py from the database dump {arguments.dump}",
             "# Places are the cells' lower-left corners in the level's own frame, in um. A spare that a metal-only change",
             f"# has taken is used (yes), as {arguments.used} lists it with its reason. The others and the tie cells are no.",
             "# instance cell x_um y_um width_um height_um orientation island used"]
    for number, name in sorted(members, key=lambda member: (member[0], member[1])):
        cell = layout.cells[name]
        x0, y0, x1, y1 = cell["box"]
        lines.append(f"{name} {cell['master']} {x0:.3f} {y0:.3f} {x1 - x0:.3f} {y1 - y0:.3f} {cell['orient']} {number} "
                     f"{'yes' if name in used else 'no'}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    report(f"spare-list {arguments.level}: {len(members)} cells, {len(used)} used, in {arguments.out}")
    return 0


def read_list(path, level):
    """Cells of a level's spare list, places in um."""
    if not path.is_file():
        raise CannotRun(f"no spare list {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# Spare cells of {level}, "):
        raise CannotRun(f"{path} is no spare list of {level}")
    cells = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != LIST_FIELDS or words[6] not in ORIENTATIONS or words[8] not in ("yes", "no"):
                raise ValueError
            x, y, width, height = (float(word) for word in words[2:6])
        except ValueError:
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
        cells.append({"name": words[0], "master": words[1], "x": x, "y": y, "width": width, "height": height,
                      "orient": words[6], "island": words[7], "used": words[8]})
    if not cells:
        raise CannotRun(f"{path} lists no cell")
    return cells


def orientation(matrix):
    for name, value in ORIENTATIONS.items():
        if value == matrix:
            return name
    raise CannotRun(f"no orientation for the matrix {matrix}")


def compose(outer, inner):
    a, b, c, d = ORIENTATIONS[outer]
    e, f, g, h = ORIENTATIONS[inner]
    return orientation((a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h))


def place(cell, instance, size):
    """A partition's cell in the top's frame: the instance's orientation turns the partition about its own origin,
    and its location is where the lower-left corner of the turned outline lands, as in DEF."""
    xx, xy, yx, yy = ORIENTATIONS[instance["orient"]]
    width, height = size

    def turn(x, y):
        return (xx * x + xy * y, yx * x + yy * y)

    outline = [turn(x, y) for x in (0, width) for y in (0, height)]
    dx = instance["x"] - min(x for x, _ in outline)
    dy = instance["y"] - min(y for _, y in outline)
    corners = [turn(x, y) for x in (cell["x"], cell["x"] + cell["width"]) for y in (cell["y"], cell["y"] + cell["height"])]
    x0 = min(x for x, _ in corners) + dx
    y0 = min(y for _, y in corners) + dy
    x1 = max(x for x, _ in corners) + dx
    y1 = max(y for _, y in corners) + dy
    return (x0, y0, x1, y1), compose(instance["orient"], cell["orient"])


def top_list(arguments, report):
    settings = flow_settings.load(arguments.level)
    partitions = settings.get("BLACK_BOXES", "").split()
    if not partitions:
        raise CannotRun(f"settings of {arguments.level} name no partitions")
    dump = read_dump(Path(arguments.dump), arguments.database)
    top = dump["top"][0][0]
    if top != arguments.level:
        raise CannotRun(f"the database {arguments.database} holds {top}, not {arguments.level}")
    dbu = int(dump["dbu"][0][0])
    lists = {}
    for value in arguments.list:
        level, _, path = value.partition("=")
        if not path or level in lists:
            raise CannotRun(f"--list {value}: give each level once, as LEVEL=PATH")
        lists[level] = read_list(Path(path), level)
    for level in [arguments.level] + partitions:
        if level not in lists:
            raise CannotRun(f"no spare list of {level}")
    sizes = {name: (int(width) / dbu, int(height) / dbu) for name, _, _, width, height, *_ in dump["master"]}
    instances = sorted((fields for fields in dump["block"] if fields[1] in partitions), key=lambda fields: fields[0])
    if not instances:
        raise CannotRun(f"no instance of the partitions {' '.join(partitions)} in {arguments.database}")
    unplaced = [level for level in lists if level != arguments.level and level not in {fields[1] for fields in instances}]
    if unplaced:
        raise CannotRun(f"spare lists of {' '.join(unplaced)}, which {arguments.level} does not place")

    rows = [(cell["name"], cell, (cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + cell["height"]),
             cell["orient"]) for cell in lists[arguments.level]]
    counts = [f"{len(rows)} of {arguments.level}"]
    for name, master, status, *rest in instances:
        if rest[6] not in ORIENTATIONS:
            raise CannotRun(f"instance {name} has the orientation {rest[6]}")
        if status not in ("PLACED", "FIRM", "FIXED", "LOCKED", "COVER"):
            raise CannotRun(f"instance {name} is {status}")
        instance = {"x": int(rest[4]) / dbu, "y": int(rest[5]) / dbu, "orient": rest[6]}
        outline = tuple(int(value) / dbu for value in rest[:4])
        for cell in lists[master]:
            box, orient = place(cell, instance, sizes[master])
            if box[0] < outline[0] - 1e-6 or box[1] < outline[1] - 1e-6 or box[2] > outline[2] + 1e-6 \
                    or box[3] > outline[3] + 1e-6:
                raise CannotRun(f"{name}/{cell['name']} lands outside its instance's outline")
            rows.append((f"{name}/{cell['name']}", cell, box, orient))
        counts.append(f"{len(lists[master])} of {name} ({master}, {instance['orient']})")

    lines = [f"# Spare cells of {arguments.level} and of every partition instance in it, in the top's frame, from "
             f"{arguments.database} and the levels' spare lists, written by scripts/check_spares.py",
             "# Places are the cells' lower-left corners in um, after the instance's origin and orientation. Orientations",
             "# are the database's names (R0 = N, R180 = S, MX = FS, MY = FN). used is yes for a spare that a metal-only",
             "# change has taken, as its level's spare list marks it.",
             "# path cell x_um y_um width_um height_um orientation island used"]
    for path, cell, box, orient in rows:
        lines.append(f"{path} {cell['master']} {box[0]:.3f} {box[1]:.3f} {box[2] - box[0]:.3f} {box[3] - box[1]:.3f} "
                     f"{orient} {cell['island']} {cell['used']}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    used = sum(cell["used"] == "yes" for _, cell, _, _ in rows)
    report(f"spare-list {arguments.level} in the top's frame: {len(rows)} cells ({', '.join(counts)}), {used} used, "
           f"in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="check the islands, exit 1 on a finding and 2 when it cannot run")
    checking.add_argument("--level", required=True)
    checking.add_argument("--database", required=True, help="the layout database that was dumped")
    checking.add_argument("--dump", required=True, help="the database dump of flow/spare_dump.tcl")
    checking.add_argument("--netlist", required=True, help="Verilog written from the same database")
    checking.add_argument("--used", required=True, help="the used-spares file (flow/spares_used.txt)")
    checking.add_argument("--out", required=True, help="report file")
    listing = commands.add_parser("list", help="write the spare cells of a database dump")
    listing.add_argument("--level", required=True)
    listing.add_argument("--database", required=True, help="the layout database that was dumped")
    listing.add_argument("--dump", required=True)
    listing.add_argument("--used", required=True, help="the used-spares file (flow/spares_used.txt)")
    listing.add_argument("--out", required=True, help="list file")
    placing = commands.add_parser("top-list", help="write the spare cells of a top and its partitions in its frame")
    placing.add_argument("--level", required=True, help="the top")
    placing.add_argument("--database", required=True, help="the top's layout database that was dumped")
    placing.add_argument("--dump", required=True, help="the dump of the top's database, with its partition instances")
    placing.add_argument("--list", action="append", default=[], metavar="LEVEL=PATH",
                         help="the spare list of the top and of each partition, from the list command")
    placing.add_argument("--out", required=True, help="list file")
    arguments = parser.parse_args()

    lines = []

    def report(line=""):
        print(line)
        lines.append(line)

    name = "spare-check" if arguments.command == "check" else "spare-list"
    command = {"check": check, "list": spare_list, "top-list": top_list}[arguments.command]
    try:
        status = command(arguments, report)
    except CannotRun as reason:
        report(f"{name} {arguments.level}: FAIL, cannot run: {reason}")
        status = 2
    except (IndexError, KeyError, ValueError, OSError) as error:
        report(f"{name} {arguments.level}: FAIL, cannot run: {type(error).__name__} {error}")
        status = 2
    if arguments.command == "check":
        out = Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
