#!/usr/bin/env python3
"""Hold a level's hand-off LEF, as the layout tool read it back, to the pin map.

The read-back report comes from flow/handoff_views.tcl (VIEW=readback): the macro's size and every pin shape as the
tool read them after the kit's technology and cell LEFs, and each error or warning that reading the LEF gave. The
check fails on any such message, on a pin that the tool did not read, on a signal pin that is not on the edge that
flow/pins.map gives it (or, where the map gives a span of the edge, not within that span), on a map row that matches no
pin, and, given the level's netlist, on a port without a pin or a pin without a port. A report that is missing,
cut short or has an unread line fails as well.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import gen_pins  # noqa: E402

EDGE_TOLERANCE = 0.005  # um: a pin's shapes must reach the edge to within this
SPAN_TOLERANCE = 1.0  # um: as scripts/check_floorplan.py allows along the edge
PIN_LINE = re.compile(r"^pin (\S+) (\S+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
MACRO_LINE = re.compile(r"^macro (\S+) size ([\d.]+) ([\d.]+)$")


class CheckError(Exception):
    pass


def read_report(path, lef, log=None):
    path = Path(path)
    if not path.is_file():
        said = ""
        if log and Path(log).is_file():
            errors = [line for line in Path(log).read_text().splitlines() if re.match(r"^(Error|\[ERROR)", line)]
            said = f" ({errors[-1]})" if errors else ""
        raise CheckError(f"no read-back report at {path}: the layout tool did not finish reading {lef}{said}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} is cut short")
    if lines[0] != f"readback lef {lef}":
        raise CheckError(f"{path} reads back {lines[0].split()[-1]}, not {lef}")
    found = {"messages": [], "macro": None, "pins": {}}
    for number, line in enumerate(lines[1:-1], 2):
        if line.startswith("message "):
            found["messages"].append(line[len("message "):])
        elif line.startswith("macro ") and line.endswith(" none"):
            found["macro"] = None
        elif MACRO_LINE.match(line):
            name, width, height = MACRO_LINE.match(line).groups()
            found["macro"] = (name, float(width), float(height))
        elif PIN_LINE.match(line):
            name, use, direction, layer, *box = PIN_LINE.match(line).groups()
            pin = found["pins"].setdefault(name, {"use": use, "direction": direction, "boxes": []})
            pin["boxes"].append((layer, *(float(value) for value in box)))
        else:
            raise CheckError(f"{path}:{number}: unread line: {line!r}")
    return found


def lef_pin_names(path):
    """Pin names as the LEF's text declares them, to tell a pin that the tool dropped."""
    names = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            names.append(words[1])
    return names


def netlist_ports(path, module):
    """Port bits of a module as a structural netlist declares them."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if not name:
                continue
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    if not ports:
        raise CheckError(f"{path}: module {module} declares no port")
    return ports


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += 0 if passed else 1


def judge(args, results):
    report = read_report(args.readback, args.lef, args.log)

    errors = [message for message in report["messages"] if "[ERROR" in message]
    warnings = [message for message in report["messages"] if "[WARNING" in message]
    log_errors = []
    if args.log:
        log = Path(args.log)
        if not log.is_file():
            raise CheckError(f"no log of the read-back at {log}")
        log_errors = [line for line in log.read_text().splitlines() if "[ERROR" in line]
    results.check("readback", not errors and not warnings and not log_errors and report["macro"] is not None,
                  f"{args.lef}: {len(errors) + len(log_errors)} errors, {len(warnings)} warnings"
                  + (f", such as {(errors + log_errors + warnings)[0]}" if errors or warnings or log_errors else "")
                  + ("" if report["macro"] else f", no macro {args.level} read"))
    if report["macro"] is None:
        return
    name, width, height = report["macro"]
    results.check("size", width > 0 and height > 0, f"macro {name} {width:.3f} x {height:.3f} um")

    pins = report["pins"]
    declared = lef_pin_names(args.lef)
    dropped = [pin for pin in declared if pin not in pins]
    results.check("pins read", not dropped and len(declared) == len(pins),
                  f"{len(pins)} pins with shapes read of {len(declared)} declared"
                  + (f", without shapes or dropped: {dropped[:5]}" if dropped else ""))
    supplies = {pin["use"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")}
    results.check("supply pins", supplies == {"POWER", "GROUND"},
                  f"supply uses read: {', '.join(sorted(supplies)) or 'none'}")

    signals = [pin for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")]
    rows = gen_pins.read_map(args.level)
    if not rows:
        raise CheckError(f"flow/pins.map has no row of {args.level}")
    matched = {}
    wrong = []
    for row in rows:
        try:
            names = gen_pins.expand(row["pins"], signals)
        except SystemExit as error:
            wrong.append(f"pins.map line {row['line']}: {error}")
            continue
        for pin in names:
            matched.setdefault(pin, []).append(row)
    unmapped = [pin for pin in signals if pin not in matched]
    twice = [pin for pin, found in matched.items() if len(found) > 1]
    for pin, found in sorted(matched.items()):
        row = found[0]
        boxes = pins[pin]["boxes"]
        low_x = min(box[1] for box in boxes)
        low_y = min(box[2] for box in boxes)
        high_x = max(box[3] for box in boxes)
        high_y = max(box[4] for box in boxes)
        edges = {"W": low_x <= EDGE_TOLERANCE, "E": high_x >= width - EDGE_TOLERANCE,
                 "S": low_y <= EDGE_TOLERANCE, "N": high_y >= height - EDGE_TOLERANCE}
        where = f"({low_x:.3f} {low_y:.3f} {high_x:.3f} {high_y:.3f})"
        if not edges[row["edge"]]:
            on = "".join(edge for edge, touched in edges.items() if touched) or "no edge"
            wrong.append(f"{pin} {where} on {on}, not {row['edge']} (pins.map line {row['line']})")
            continue
        if row["start"][0].isdigit():
            along, length = ((low_x + high_x) / 2, width) if row["edge"] in "NS" else ((low_y + high_y) / 2, height)
            low, high = float(row["start"]) * length, float(row["end"]) * length
            if not low - SPAN_TOLERANCE <= along <= high + SPAN_TOLERANCE:
                wrong.append(f"{pin} {where} outside {row['edge']} {low:.1f}-{high:.1f} (pins.map line {row['line']})")
    results.check("pin sides", not wrong and not unmapped and not twice,
                  f"{len(signals)} signal pins against flow/pins.map"
                  + (f", {len(wrong)} wrong: {wrong[:3]}" if wrong else "")
                  + (f", {len(unmapped)} not in the map: {unmapped[:3]}" if unmapped else "")
                  + (f", {len(twice)} in two rows: {twice[:3]}" if twice else ""))

    if args.netlist:
        ports = netlist_ports(args.netlist, args.level)
        missing = [port for port in ports if port not in pins]
        extra = [pin for pin in signals if pin not in ports]
        results.check("ports", not missing and not extra,
                      f"{len(ports)} ports of {args.netlist}" + (f", without a pin: {missing[:5]}" if missing else "")
                      + (f", pins without a port: {extra[:5]}" if extra else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="the LEF under test, as the read-back report names it")
    parser.add_argument("--readback", required=True, help="report of flow/handoff_views.tcl, VIEW=readback")
    parser.add_argument("--log", help="the layout tool's log of the read-back")
    parser.add_argument("--netlist", help="the level's netlist, whose ports must all have pins")
    args = parser.parse_args()
    results = Results()
    try:
        judge(args, results)
    except (CheckError, OSError) as error:
        results.check("report", False, str(error))
    print("\n".join(results.lines))
    print(f"handoff-lef: {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
