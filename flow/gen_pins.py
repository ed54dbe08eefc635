#!/usr/bin/env python3
"""Write a level's pin placement from the pin map."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings as flow_settings  # noqa: E402

FLOW_DIR = Path(__file__).resolve().parent
BIT = re.compile(r"^(.*)\[(\d+)\]$")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def read_map(level, path=FLOW_DIR / "pins.map"):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 5 or words[1] not in "NSEW":
            raise SystemExit(f"{path}:{number}: expected 'level edge from to pins...'")
        if words[0] == level:
            rows.append({"line": number, "edge": words[1], "start": words[2], "end": words[3], "pins": words[4:]})
    return rows


def read_blocks(path):
    die, blocks, ports = None, {}, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            die = [float(word) for word in words[1:5]]
        elif words[0] == "block":
            blocks[words[1]] = [float(word) for word in words[4:8]]
        elif words[0] == "port":
            ports.append(words[1])
    return die, blocks, ports


def expand(patterns, ports):
    """Ports in the order the patterns give, bits ascending."""
    def split(name):
        match = BIT.match(name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)

    found = []
    for pattern in patterns:
        ranged = RANGE.match(pattern)
        if ranged:
            base, low, high = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            group = [port for port in ports if split(port)[0] == base and low <= split(port)[1] <= high]
        else:
            literal = pattern.replace("[", "[[]")
            group = [port for port in ports if fnmatch.fnmatchcase(port, literal) or fnmatch.fnmatchcase(split(port)[0], literal)]
        if not group:
            raise SystemExit(f"pins.map: {pattern} matches no port")
        bases = []
        for port in group:
            if split(port)[0] not in bases:
                bases.append(split(port)[0])
        found += sorted(group, key=lambda port: (bases.index(split(port)[0]), split(port)[1]))
    return found


def tracks(settings, layer):
    """Offset and pitch of a layer's tracks across its direction."""
    text = Path(settings["TRACKS"]).read_text()
    match = re.search(rf"make_tracks {layer} -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", text)
    if not match:
        raise SystemExit(f"no tracks for {layer} in {settings['TRACKS']}")
    x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in match.groups())
    return {"x": (x_offset, x_pitch), "y": (y_offset, y_pitch)}


def blocked_intervals(settings, layer, length, m6_shift):
    """Straps and corridors that a pin on this layer must keep clear of, across the edge."""
    numbers = flow_settings.numbers
    intervals = []

    # A strap's offset is its centre line, counted from the core's edge
    if layer == "M5":
        width, spacing, pitch, offset = (float(settings[name]) for name in ("PDN_M5_WIDTH", "PDN_M5_SPACING", "PDN_M5_PITCH", "PDN_M5_OFFSET"))
        position = offset
        while position < length:
            intervals.append((position - width / 2, position + 1.5 * width + spacing))
            position += pitch
    if layer == "M6":
        width, spacing, pitch = float(settings["PDN_M6_WIDTH"]), float(settings["PDN_M6_SPACING"]), float(settings["CORRIDOR_PITCH"])
        for offset in numbers(settings["PDN_M6_OFFSETS"]):
            position = float(settings["CORE_INSET_Y"]) + (offset + m6_shift) % pitch
            while position < length:
                intervals.append((position - width / 2, position + 1.5 * width + spacing))
                position += pitch
        if settings["CORRIDORS"] == "1":
            position, height = float(settings["CORRIDOR_OFFSET"]), float(settings["CORRIDOR_HEIGHT"])
            while position < length:
                intervals.append((position, position + height))
                position += pitch
    return intervals


def free_slots(settings, edge, die, layer, m6_shift):
    vertical = edge in "NS"
    length = die[2] if vertical else die[3]
    offset, pitch = tracks(settings, layer)["x" if vertical else "y"]
    half = dict(zip(settings["PIN_WIDTHS"].split()[::2], map(float, settings["PIN_WIDTHS"].split()[1::2])))[layer] / 2
    clearance = float(settings["PIN_CLEARANCE"])
    blocked = blocked_intervals(settings, layer, length, m6_shift)
    slots = []
    position = offset
    while position < length - pitch:
        if position > pitch and all(position + half + clearance <= low or position - half - clearance >= high for low, high in blocked):
            slots.append(round(position, 4))
        position += pitch
    return slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = flow_settings.load(args.level)
    die, blocks, ports = read_blocks(args.blocks)
    rows = read_map(args.level)
    layers = {"N": settings["PIN_LAYER_VERTICAL"], "S": settings["PIN_LAYER_VERTICAL"],
              "E": settings["PIN_LAYER_HORIZONTAL"], "W": settings["PIN_LAYER_HORIZONTAL"]}
    widths = dict(zip(settings["PIN_WIDTHS"].split()[::2], map(float, settings["PIN_WIDTHS"].split()[1::2])))
    depth = float(settings["PIN_DEPTH"])
    # The top runs its M6 straps at the partitions' strap heights, as the power grid does
    pitch = float(settings["CORRIDOR_PITCH"])
    shifts = {round(box[1] % pitch, 3) for box in blocks.values()} if args.level == "rxu_top" else {0.0}
    if len(shifts) != 1:
        raise SystemExit(f"gen_pins: the partitions stand at more than one height modulo {pitch} um: {sorted(shifts)}")
    m6_shift = shifts.pop()
    slots = {edge: free_slots(settings, edge, die, layers[edge], m6_shift) for edge in "NSEW"}
    taken = {edge: set() for edge in "NSEW"}
    placed = {}

    def span(row):
        length = die[2] if row["edge"] in "NS" else die[3]
        if row["start"] in blocks:
            box = blocks[row["start"]]
            return (box[0], box[2]) if row["edge"] in "NS" else (box[1], box[3])
        return float(row["start"]) * length, float(row["end"]) * length

    # Single positions first, then the ranges in map order
    for row in sorted(rows, key=lambda row: row["start"] != row["end"]):
        names = expand(row["pins"], ports)
        low, high = span(row)
        edge = row["edge"]
        free = [slot for slot in slots[edge] if low <= slot <= high and slot not in taken[edge]]
        if low == high:
            free = sorted((slot for slot in slots[edge] if slot not in taken[edge]), key=lambda slot: abs(slot - low))[:1]
        if len(free) < len(names):
            raise SystemExit(f"pins.map:{row['line']}: {len(names)} pins, {len(free)} free tracks on edge {edge}")
        step = (len(free) - 1) / (len(names) - 1) if len(names) > 1 else 0
        for index, name in enumerate(names):
            if name in placed:
                raise SystemExit(f"pins.map:{row['line']}: {name} is placed twice")
            slot = free[round(index * step)] if len(names) > 1 else free[len(free) // 2 if low != high else 0]
            taken[edge].add(slot)
            placed[name] = (edge, slot)

    missing = [port for port in ports if port not in placed]
    if missing:
        raise SystemExit(f"pins.map: no place for {len(missing)} ports of {args.level}, such as {missing[0]}")

    lines = [f"# Generated by flow/gen_pins.py from flow/pins.map for {args.level}"]
    for name, (edge, slot) in placed.items():
        layer = layers[edge]
        width = widths[layer]
        if edge == "N":
            location, size = (slot, die[3] - depth / 2), (width, depth)
        elif edge == "S":
            location, size = (slot, depth / 2), (width, depth)
        elif edge == "E":
            location, size = (die[2] - depth / 2, slot), (depth, width)
        else:
            location, size = (depth / 2, slot), (depth, width)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.4f} {location[1]:.4f}}} -pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"gen_pins: {len(placed)} pins of {args.level} written to {args.out}")


if __name__ == "__main__":
    main()
