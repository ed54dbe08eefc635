#!/usr/bin/env python3
"""Hold a placed level (DEF) and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import gen_pins  # noqa: E402
import settings as flow_settings  # noqa: E402

# Targets of the specification
UTILIZATION_TARGETS = {"rxu_lane": 54.0, "rxu_desc": 52.0}
TOP_LAYERS = {"rxu_lane": "M6", "rxu_desc": "M6", "rxu_top": "M7"}
CORRIDOR_SHARE = 1.0 / 3.0
CHAINS = {"rxu_lane": 16, "rxu_desc": 20, "rxu_top": 24}
CHAIN_MAX_LENGTH = 400
# The constraints time each scan port on its own chain's clock: the ring node's chain is the top's last
RING_CHAINS = {"rxu_top": {107}}
OUTLINE_RATIO = 1.6
OUTLINE_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES"}


class CheckError(Exception):
    pass


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(list), "special_wires": [], "blockages": []}
    section = None
    text = Path(path).read_text()
    for statement in text.split(";"):
        lines = [line.strip() for line in statement.strip().splitlines() if line.strip() and not line.strip().startswith("#")]
        while lines and lines[0].startswith("END "):
            section = None
            lines = lines[1:]
        if not lines:
            continue
        body = " ".join(lines)
        words = body.split()
        if words[0] in SECTIONS:
            section = words[0]
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", body)]
                design["die"] = numbers[:4]
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread statement in {section}: {body[:80]}")
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            name = words[1].replace("\\", "")
            design["components"][name] = {
                "master": words[2],
                "status": match.group(1) if match else "UNPLACED",
                "x": int(match.group(2)) if match else None,
                "y": int(match.group(3)) if match else None,
                "orient": match.group(4) if match else None,
            }
        elif section == "PINS":
            name = words[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
            direction = re.search(r"\+ DIRECTION (\S+)", body)
            use = re.search(r"\+ USE (\S+)", body)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            name = words[1].replace("\\", "")
            design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
                design["special_layers"][words[1]].append(layer)
            for layer, wire_width, y1, y2 in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) [^()]*\( \S+ (\S+) \) \( \S+ (\S+) \)", body):
                if y2 == "*" or y2 == y1:
                    design["special_wires"].append((layer, int(y1) - int(wire_width) // 2, int(y1) + int(wire_width) // 2))
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if match:
                design["blockages"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key}")
    if not design["components"] or not design["pins"]:
        raise CheckError(f"{path}: no components or pins")
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{name}: {'PASS' if ok else 'FAIL'} {detail}")
        if not ok:
            self.failures += 1


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--override", help="settings file read over the flow's")
    parser.add_argument("--lef-root", help="folder of the partitions' LEF folders; default the DEF's build folder")
    args = parser.parse_args()
    level = args.level

    settings = flow_settings.load(level)
    if args.override:
        settings.update(flow_settings.read_file(Path(args.override), settings))
    build_root = Path(args.lef_root) if args.lef_root else Path(args.def_file).resolve().parent.parent
    lefs = settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split()
    lefs += [str(build_root / box / f"{box}.lef") for box in settings["BLACK_BOXES"].split()]
    sizes, directions = read_lef(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    report = Report()
    components = design["components"]

    unknown = sorted({component["master"] for component in components.values() if component["master"] not in sizes})
    if unknown:
        raise CheckError(f"no LEF size for {unknown[:3]}")
    macros = {name: component for name, component in components.items()
              if component["master"].startswith(("fakeram", "fakeregfile", "rxu_"))}
    boxes = {name: box_of(component, sizes, dbu) for name, component in components.items() if component["x"] is not None}

    # Utilization: standard cells over the core less the macro boxes
    macro_area = sum((boxes[name][2] - boxes[name][0]) * (boxes[name][3] - boxes[name][1]) for name in macros)
    cell_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                    for name, component in components.items()
                    if name not in macros and not component["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * cell_area / (width * height - macro_area)
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    if level in UTILIZATION_TARGETS:
        target = UTILIZATION_TARGETS[level]
        report.check("utilization", abs(utilization - target) <= tolerance and float(settings.get("UTILIZATION", target)) == target,
                     f"{utilization:.1f}% against {target:.0f} +/- {tolerance:.0f}% (settings {settings.get('UTILIZATION')}), "
                     f"core {width:.3f} x {height:.3f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    else:
        print(f"utilization: INFO {utilization:.1f}% of the core less the partitions, core {width:.3f} x {height:.3f} um")

    # Macro orientation
    if level == "rxu_top":
        expected = dict(zip(settings["PARTITION_ORIENT"].split()[::2], settings["PARTITION_ORIENT"].split()[1::2]))
    else:
        expected = {}
        for side in ("WEST", "EAST"):
            for pattern in settings[f"MACRO_{side}"].split():
                for name in macros:
                    if re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name):
                        expected[name] = settings[f"MACRO_ORIENT_{side}"]
    def_orient = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    wrong = [f"{name} {component['orient']}" for name, component in macros.items()
             if name not in expected or def_orient.get(expected[name]) != component["orient"]]
    report.check("macro_orientation", bool(macros) and not wrong, f"{len(macros)} macros" + (f", wrong: {wrong[:4]}" if wrong else ""))

    # Keep-outs: halos around macros
    halo = float(settings["MACRO_HALO"]) - 0.001
    intruders = []
    for name, component in components.items():
        if name in macros or name not in boxes or component["master"].startswith("TAPCELL"):
            continue
        cell = boxes[name]
        for macro in macros:
            mbox = boxes[macro]
            if cell[0] < mbox[2] + halo and cell[2] > mbox[0] - halo and cell[1] < mbox[3] + halo and cell[3] > mbox[1] - halo:
                intruders.append(f"{name} at {macro}")
                break
    report.check("halos", not intruders, f"{halo + 0.001:.3f} um around {len(macros)} macros" + (f", inside: {intruders[:3]}" if intruders else ""))

    # Keep-outs: the top's M6 corridors
    if level != "rxu_top":
        pitch, corridor, offset = (float(settings[name]) for name in ("CORRIDOR_PITCH", "CORRIDOR_HEIGHT", "CORRIDOR_OFFSET"))
        layer = settings["CORRIDOR_LAYER"]
        found = {(round(y1 / dbu, 3), round(y2 / dbu, 3)) for blocked_layer, x1, y1, x2, y2 in design["blockages"]
                 if blocked_layer == layer and x1 <= design["die"][0] and x2 >= design["die"][2]}
        expected_corridors = []
        y = offset
        while y < height:
            expected_corridors.append((round(y, 3), round(min(y + corridor, height), 3)))
            y += pitch
        missing = [band for band in expected_corridors if band not in found]
        share = corridor / pitch
        in_corridor = [name for name, pin in design["pins"].items()
                       if pin["layer"] == layer and pin["y"] is not None
                       and any(low < pin["y"] / dbu < high for low, high in expected_corridors)]
        straps = [(low / dbu, high / dbu) for wire_layer, low, high in design["special_wires"]
                  if wire_layer == layer and any(low / dbu < top and high / dbu > bottom for bottom, top in expected_corridors)]
        report.check("corridors", settings["CORRIDORS"] == "1" and not missing and share >= CORRIDOR_SHARE - 1e-6
                     and not in_corridor and not straps and bool(expected_corridors),
                     f"{len(expected_corridors)} {layer} corridors of {corridor} um every {pitch} um ({100 * share:.1f}% of the tracks)"
                     + (f", missing {missing[:2]}" if missing else "") + (f", pins inside {in_corridor[:3]}" if in_corridor else "")
                     + (f", grid inside {straps[:2]}" if straps else ""))
    else:
        print("corridors: INFO the top owns its corridors; it blocks none")

        # Outline and channels between neighbouring partitions in the row
        ratio = width / height
        report.check("outline", abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_TOLERANCE,
                     f"{width:.3f} x {height:.3f} um, {ratio:.4f}:1 against {OUTLINE_RATIO}:1 within {100 * OUTLINE_TOLERANCE:.0f}%")
        partitions = sorted((boxes[name], name) for name, component in components.items()
                            if component["master"] in settings["BLACK_BOXES"].split())
        channels = []
        for index, (box, name) in enumerate(partitions):
            beside = [(other[0] - box[2], other_name) for other, other_name in partitions[index + 1:]
                      if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]]
            if beside:
                gap, other_name = min(beside)
                channels.append((round(gap, 3), name, other_name))
        wide = [channel for channel in channels if channel[0] > CHANNEL_MAX]
        report.check("channels", len(partitions) > 1 and len(channels) == len(partitions) - 1 and not wide,
                     f"{len(channels)} channels between {len(partitions)} partitions, widest "
                     f"{max(channels)[0] if channels else 'none'} um, at most {CHANNEL_MAX} um"
                     + (f", too wide: {wide[:3]}" if wide else ""))

    # Pin sides against the pin map
    rows = gen_pins.read_map(level)
    ports = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    wrong_side = []
    placed = 0
    for row in rows:
        try:
            names = gen_pins.expand(row["pins"], ports)
        except SystemExit as error:
            wrong_side.append(str(error))
            continue
        for name in names:
            pin = design["pins"][name]
            if pin["x"] is None:
                wrong_side.append(f"{name} unplaced")
                continue
            x, y = pin["x"] / dbu, pin["y"] / dbu
            edges = {"W": abs(x - die[0]) < 1.0, "E": abs(x - die[2]) < 1.0, "S": abs(y - die[1]) < 1.0, "N": abs(y - die[3]) < 1.0}
            along, length = (x, width) if row["edge"] in "NS" else (y, height)
            if row["start"] in boxes:
                box = boxes[row["start"]]
                low, high = (box[0], box[2]) if row["edge"] in "NS" else (box[1], box[3])
            else:
                low, high = float(row["start"]) * length, float(row["end"]) * length
            if not edges[row["edge"]] or not (low - 1.0 <= along <= high + 1.0):
                wrong_side.append(f"{name} at ({x:.2f}, {y:.2f}) not on {row['edge']} {low:.1f}-{high:.1f}")
            placed += 1
    unmapped = len(ports) - placed
    report.check("pin_sides", not wrong_side and unmapped == 0,
                 f"{placed} pins against flow/pins.map" + (f", {unmapped} not in the map" if unmapped else "")
                 + (f", wrong: {wrong_side[:3]}" if wrong_side else ""))

    # Routing layers
    top_layer = TOP_LAYERS[level]
    high_pins = [name for name, pin in design["pins"].items() if pin["layer"] and layer_number(pin["layer"]) > layer_number(top_layer)]
    high_special = sorted({layer for layers in design["special_layers"].values() for layer in layers
                           if layer.startswith("M") and layer_number(layer) > layer_number(top_layer)})
    report.check("routing_layers", settings["MAX_ROUTING_LAYER"] == top_layer and not high_pins and not high_special,
                 f"settings {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, limit {top_layer}"
                 + (f", pins above: {high_pins[:3]}" if high_pins else "") + (f", grid above: {high_special}" if high_special else ""))

    # Scan chains: traced from each scan input through the SI pins
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif directions.get((components[inst]["master"], pin)) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((source[0], "A"))
            else:
                return f"{source[0]}/{source[1]}"
        return None

    def fanout(net):
        """Scan inputs and ports that a net reaches, through repair buffers and inverters."""
        loads, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or len(seen) > 256:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in scan_flops:
                    loads.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", components[inst]["master"]) and (inst, "Y") in pin_net:
                    queue.append(pin_net[(inst, "Y")])
        return loads, ports

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}

    # Spare flops stay off the chains with every input on a tie cell
    def tied_off(inst):
        for pin in ("CLK", "D", "SE", "SI"):
            source = driver(pin_net.get((inst, pin)))
            if source is None or source[0] == "PIN" or not re.match(r"TIE(HI|LO)", components[source[0]]["master"]):
                return False
        return True

    spare_flops = {name for name in scan_flops if name.startswith("spare_") and tied_off(name)}
    scan_flops -= spare_flops
    chained = set()
    problems = []
    chain_count = 0
    lengths = []
    scan_in = settings["SCAN_IN"]
    for port in sorted((name for name in design["pins"] if name.startswith(scan_in + "[")),
                       key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        index = re.search(r"\[(\d+)\]", port).group(1)
        net = next((name for name, connections in nets.items() if ("PIN", port) in connections), None)
        members = []
        ports = []
        while net is not None:
            loads, ports = fanout(net)
            if not loads:
                break
            if len(loads) > 1:
                problems.append(f"chain {index} forks at {net}")
                break
            members.append(loads[0])
            if len(members) > len(scan_flops):
                problems.append(f"chain {index} loops")
                break
            net = pin_net.get((loads[0], "QN"))
        if not members:
            continue
        chain_count += 1
        lengths.append(len(members))
        chained.update(members)
        end = f"{settings['SCAN_OUT']}[{index}]"
        if end not in ports:
            problems.append(f"chain {index} does not end at {end}")
        if len(members) > CHAIN_MAX_LENGTH:
            problems.append(f"chain {index} has {len(members)} flops")
        roots = {clock_root(member) for member in members}
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {index} clocks {sorted(str(root) for root in roots)[:3]}")
        expected = "clk_ring" if int(index) in RING_CHAINS.get(level, set()) else "clk"
        if roots != {expected}:
            problems.append(f"chain {index} on {sorted(str(root) for root in roots)[:2]}, its ports are timed on {expected}")
    loose = scan_flops - chained
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {sorted(loose)[0]}")
    if int(settings["SCAN_MAX_LENGTH"]) > CHAIN_MAX_LENGTH:
        problems.append(f"settings allow {settings['SCAN_MAX_LENGTH']} flops a chain")
    report.check("chains", chain_count == CHAINS[level] and not problems,
                 f"{chain_count} chains, longest {max(lengths) if lengths else 0} of at most {CHAIN_MAX_LENGTH}, "
                 f"{len(chained)} flops, {len(spare_flops)} tied-off spare flops on none"
                 + (f", faults: {problems[:3]}" if problems else ""))

    print(f"check_floorplan {level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KeyError, OSError, ValueError, SystemExit) as error:
        if isinstance(error, SystemExit) and error.code in (0, 1, None):
            raise
        print(f"check_floorplan: FAIL, the check could not run: {error!r}")
        sys.exit(2)
