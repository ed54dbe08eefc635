#!/usr/bin/env python3
"""Pin groups and supply straps of a routed level, as reStructuredText tables, from the pin map and the DEF."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import gen_pins  # noqa: E402

BIT = re.compile(r"^(.*)\[(\d+)\]$")
INTERFACE = re.compile(r"^([a-z]+\d+)_")
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


# Header and PINS section of the DEF
def read_def(path):
    dbu = die = None
    statements = []
    inside = False
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            buffer.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(buffer))
                buffer = []
        else:
            raise TableError(f"{path}: no PINS section")
    if buffer:
        raise TableError(f"{path}: unfinished pin statement: {buffer[0][:60]}")
    if dbu is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA before the pins")
    pins = {name: pin for name, pin in (read_pin(statement, dbu) for statement in statements)}
    return [value / dbu for value in die], pins


def read_pin(statement, dbu):
    tokens = statement.rstrip(";").split()
    if tokens[0] != "-":
        raise TableError(f"unread pin statement: {statement[:60]}")
    pin = {"use": "SIGNAL", "shapes": []}
    name = tokens[1].replace("\\", "")
    pending = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise TableError(f"pin {name}: unread word {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            words = tokens[index + 1:index + 9]
            if [words[0], words[3], words[4], words[7]] != ["(", ")", "(", ")"]:
                raise TableError(f"pin {name}: unread shape on {layer}")
            pending.append((layer, [int(word) for word in words[1:3] + words[5:7]]))
            index += 9
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
            if orient not in ORIENTS:
                raise TableError(f"pin {name}: unknown orientation {orient}")
            for layer, (x1, y1, x2, y2) in pending:
                corners = [ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                pin["shapes"].append((layer, xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu))
            pending = []
            index += 5
        else:
            raise TableError(f"pin {name}: unread keyword {keyword}")
    if pending or not pin["shapes"]:
        raise TableError(f"pin {name}: a shape without a place")
    return name, pin


def edge_of(name, shapes, die):
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        for edge, touches in (("N", y2 >= die[3]), ("S", y1 <= die[1]), ("W", x1 <= die[0]), ("E", x2 >= die[2])):
            if touches:
                edges.add(edge)
    if len(edges) != 1:
        raise TableError(f"pin {name} touches {len(edges)} edges of the die")
    return edges.pop()


def compact(names):
    """Buses as base[high:low] where their bits run without a gap, in the order given."""
    bases = {}
    for name in names:
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bases.setdefault(base, []).append(bit)
    words = []
    for base, bits in bases.items():
        if bits == [None]:
            words.append(f"``{base}``")
            continue
        low, high = min(bits), max(bits)
        if None in bits or sorted(bits) != list(range(low, high + 1)):
            raise TableError(f"{base}: bits with gaps in one group")
        words.append(f"``{base}[{high}]``" if low == high else f"``{base}[{high}:{low}]``")
    return ", ".join(words)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(word).ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(word).ljust(width) for word, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:.3f}"


# Signal pins by the map's groups
def signal_rows(level, map_path, die, pins):
    ports = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    placed = {}
    rows = []
    for entry in gen_pins.read_map(level, map_path):
        names = gen_pins.expand(entry["pins"], ports)
        for name in names:
            if name in placed:
                raise TableError(f"{name} is in map lines {placed[name]} and {entry['line']}")
            placed[name] = entry["line"]
        # A line that holds several numbered interfaces (spm0 to spm3) gets a row for each
        groups = {}
        for name in names:
            match = INTERFACE.match(name)
            groups.setdefault(match.group(1) if match else None, []).append(name)
        if len(groups) == 1 or None in groups:
            groups = {None: names}
        for names in groups.values():
            rows.append(signal_row(entry, names, die, pins))
    missing = [name for name in ports if name not in placed]
    if missing:
        raise TableError(f"{len(missing)} pins of the DEF are in no map line, such as {missing[0]}")
    order = {"N": 0, "E": 1, "S": 2, "W": 3}
    return sorted(rows, key=lambda row: order[row[0]])


def signal_row(entry, names, die, pins):
    along = [0, 2] if entry["edge"] in "NS" else [1, 3]
    centres, layers, sizes = [], set(), set()
    for name in names:
        shapes = pins[name]["shapes"]
        edge = edge_of(name, shapes, die)
        if edge != entry["edge"]:
            raise TableError(f"{name} is on edge {edge}, map line {entry['line']} says {entry['edge']}")
        _, x1, y1, x2, y2 = shapes[0]
        layers.update(shape[0] for shape in shapes)
        sizes.add(f"{number(x2 - x1)} x {number(y2 - y1)}")
        box = (x1, y1, x2, y2)
        centres.append((box[along[0]] + box[along[1]]) / 2)
    centres.sort()
    steps = [high - low for low, high in zip(centres, centres[1:])]
    if entry["start"] == entry["end"]:
        planned = entry["start"]
    elif re.fullmatch(r"[0-9.]+", entry["start"]):
        planned = f"{entry['start']} to {entry['end']}"
    else:
        planned = f"over ``{entry['start']}``"
    span = number(centres[0]) if len(centres) == 1 else f"{number(centres[0])} to {number(centres[-1])}"
    return [entry["edge"], compact(names), len(names), ", ".join(sorted(layers)), planned, span,
            "; ".join(sorted(sizes)), number(min(steps)) if steps else "-"]


# Supply pins: straps that run across the die, and the count of every other shape
def supply_rows(die, pins):
    rows = []
    stubs = {}
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if y2 - y1 >= 0.9 * (die[3] - die[1]):
                by_layer.setdefault((layer, "vertical"), []).append((x1, x2, y1, y2))
            elif x2 - x1 >= 0.9 * (die[2] - die[0]):
                by_layer.setdefault((layer, "horizontal"), []).append((y1, y2, x1, x2))
            else:
                stubs.setdefault(layer, 0)
                stubs[layer] += 1
        if not by_layer:
            raise TableError(f"supply pin {name} has no strap across the die")
        for (layer, direction), straps in sorted(by_layer.items()):
            straps.sort()
            widths = {round(high - low, 4) for low, high, _, _ in straps}
            centres = [(low + high) / 2 for low, high, _, _ in straps]
            steps = {round(high - low, 4) for low, high in zip(centres, centres[1:])}
            pitch = number(steps.pop()) if len(steps) == 1 else ("-" if not steps else "uneven")
            extent = f"{number(min(strap[2] for strap in straps))} to {number(max(strap[3] for strap in straps))}"
            rows.append([f"``{name}``", layer, direction, len(straps), "; ".join(number(width) for width in sorted(widths)),
                         f"{number(centres[0])} to {number(centres[-1])}", pitch, extent])
    if not rows:
        raise TableError("no supply pin in the DEF")
    return rows, stubs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="rxu_top")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--map", default=str(ROOT / "flow" / "pins.map"))
    args = parser.parse_args()

    try:
        die, pins = read_def(args.def_path)
        signals = signal_rows(args.level, args.map, die, pins)
        supplies, stubs = supply_rows(die, pins)
    except (TableError, OSError, ValueError, IndexError) as error:
        print(f"pin_map_table: {error}", file=sys.stderr)
        return 1

    print(f".. Generated by scripts/pin_map_table.py --level {args.level} from the pin map and the routed DEF.")
    print()
    header = ["Edge", "Pins", "Count", "Layer", "Map", "Centres (um)", "Pin (um)", "Pitch (um)"]
    print("\n".join(table(header, signals)))
    print()
    header = ["Net", "Layer", "Straps", "Count", "Width (um)", "Centres (um)", "Pitch (um)", "Extent (um)"]
    print("\n".join(table(header, supplies)))
    print()
    shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(stubs.items()))
    print(f"Other supply pin shapes, each shorter than the die: {shapes or 'none'}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
