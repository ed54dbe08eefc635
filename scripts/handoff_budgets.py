#!/usr/bin/env python3
"""Write the hand-off's budgets file: each partition's port budgets and each partition clock pin's latency budget.

Port budgets: the groups and their headings come from the partition's committed SDC (its input_budget and
output_budget calls, each under a comment that names the group); the figures come from the same SDC as the layout tool
resolved it in each mode at the slow corner (flow/handoff_views.tcl, VIEW=sdc), port by port. A group that has no
delay in either mode (the flow's own mode sets it) is listed as such. A group whose ports disagree, a port with a delay
outside every group, a port in no group that is no clock and not held by case analysis, or an unread constraint line
fails.

Clock-pin budgets: the rows of the clock budget file, whose columns a comment line '# KIND COLUMN ...' names. A missing
file, a row without such a header or a pin without both corners fails.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_lef_check import CheckError, netlist_ports  # noqa: E402

NUMBER = r"(-?\d+(?:\.\d+)?)"
DELAY = re.compile(rf"^set_(input|output)_delay {NUMBER} -clock \[get_clocks \{{(\S+)\}}\] -(min|max)( -add_delay)?"
                   r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")
CALL = re.compile(r"^\s*(input|output)_budget\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s+(\S+)\s*$")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$")
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "SS": "SS", "FF": "FF"}


def read_resolved(path):
    """Per port: {(direction, side): (value, clock, reference)}; the clocks' ports and the ports held by case analysis."""
    delays, held, clocks = {}, {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unread delay: {line}")
            direction, value, clock, side, _, reference, port = match.groups()
            key = (direction, side)
            if key in delays.setdefault(port, {}) and delays[port][key][:2] != (float(value), clock):
                raise CheckError(f"{path}:{number}: {port} has two {side} {direction} delays")
            delays[port][key] = (float(value), clock, reference or "")
        elif line.startswith("set_case_analysis"):
            match = CASE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unread case analysis: {line}")
            held[match.group(2)] = match.group(1)
        elif line.startswith("create_clock"):
            match = CLOCK.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unread clock: {line}")
            clocks[match.group(2)] = match.group(1)
    if not delays:
        raise CheckError(f"{path}: no port delay")
    return delays, held, clocks


def read_groups(path):
    """(heading, direction, patterns, max) of each budget call, the heading being the first line of its comment."""
    groups = []
    block, heading = False, ""
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("#"):
            if not block:
                heading = stripped.lstrip("#").strip()
            block = True
            continue
        block = False
        match = CALL.match(line)
        if match:
            direction, ports, value = match.groups()
            groups.append((heading, direction, ports.strip("{}").split(), value))
    if not groups:
        raise CheckError(f"{path}: no input_budget or output_budget call")
    return groups


def matches(port, pattern):
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def partition_table(name, source, netlist, modes):
    ports = netlist_ports(netlist, name)
    groups = read_groups(source)
    resolved = {mode: read_resolved(path) for mode, path in modes.items()}
    lines = [f"{name}: {len(ports)} ports, budgets of {source}"]
    failures = []
    header = f"  {'group':<20} {'dir':<6} {'bits':>4} {'max':>7} {'min':>7}  {'clock':<6} {'modes':<12} ports"
    lines.append(header)
    grouped, listed = set(), set()
    for heading, direction, patterns, _ in groups:
        members = [port for port in ports if any(matches(port, pattern) for pattern in patterns)]
        rows = {}
        for mode, (delays, held, _) in resolved.items():
            values = set()
            for port in members:
                found = delays.get(port, {})
                if (direction, "max") in found or (direction, "min") in found:
                    high = found.get((direction, "max"), (None, "", ""))
                    low = found.get((direction, "min"), (None, "", ""))
                    values.add((high[0], low[0], high[1] or low[1]))
            if len(values) > 1:
                failures.append(f"{name} {heading}: ports disagree in {mode}: {sorted(values, key=str)[:3]}")
            if values:
                rows.setdefault(values.pop(), []).append(mode)
        if not members:
            failures.append(f"{name} {heading}: {' '.join(patterns)} matches no port")
            continue
        listed.update(members)
        if not rows:
            lines.append(f"  {'flow mode only':<20} {direction:<6} {len(members):>4} {'none':>7} {'none':>7}  {'-':<6}"
                         f" {'none':<12} {' '.join(patterns)} (no delay in {' or '.join(modes)}; '{heading}')")
            continue
        grouped.update(members)
        for (high, low, clock), in_modes in rows.items():
            lines.append(f"  {heading[:20]:<20} {direction:<6} {len(members):>4}"
                         f" {high if high is not None else 'none':>7} {low if low is not None else 'none':>7}  {clock:<6}"
                         f" {','.join(in_modes):<12} {' '.join(patterns)}")
    for mode, (delays, held, clocks) in resolved.items():
        stray = [port for port in delays if port not in grouped and port not in clocks]
        if stray:
            failures.append(f"{name} {mode}: delays outside every group: {stray[:5]}")
        bare = [port for port in ports if port not in delays and port not in clocks and port not in held
                and port not in listed]
        if bare:
            failures.append(f"{name} {mode}: ports without a budget: {bare[:5]}")
        references = sorted({entry[2] for found in delays.values() for entry in found.values() if entry[2]})
        lines.append(f"  {mode}: clocks {', '.join(f'{clock} at {port}' for port, clock in clocks.items())};"
                     f" held by case analysis: {', '.join(f'{port}={value}' for port, value in held.items()) or 'none'};"
                     f" reference register at SS as the layout tool picks it: {', '.join(references) or 'none (ideal edge)'}")
    return lines, failures


def read_clock_budgets(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no clock budget file at {path}")
    columns, rows = {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("#"):
            words = line.strip().lstrip("#").split()
            if len(words) > 1 and re.fullmatch(r"[a-z_]+", words[0]) and all(re.fullmatch(r"[A-Z][A-Z0-9_]*", word)
                                                                              for word in words[1:]):
                columns[words[0]] = words[1:]
            continue
        kind = words[0]
        if kind not in columns or len(columns[kind]) != len(words) - 1:
            raise CheckError(f"{path}:{number}: unread line: {line!r}")
        rows.append((kind, dict(zip(columns[kind], words[1:]))))
    pins = {}
    for kind, row in rows:
        if kind != "pin":
            continue
        for column in ("INSTANCE", "CORNER", "BUDGET_PS"):
            if column not in row:
                raise CheckError(f"{path}: the pin rows have no column {column}")
        corner = row["CORNER"]
        if corner not in CORNER_NAMES:
            raise CheckError(f"{path}: unknown corner {corner}")
        try:
            float(row["BUDGET_PS"])
        except ValueError:
            raise CheckError(f"{path}: budget {row['BUDGET_PS']} of {row['INSTANCE']} is no number") from None
        pins.setdefault(row["INSTANCE"].removesuffix("/clk"), {})[CORNER_NAMES[corner]] = row
    if not pins:
        raise CheckError(f"{path}: no pin row")
    return columns, rows, pins


def clock_table(path, instances):
    columns, rows, pins = read_clock_budgets(path)
    failures = []
    lines = [f"clock-pin latency budgets, ps from the rising edge at the top's clk port, from {path}:"]
    extra = [column for column in columns["pin"] if column not in ("INSTANCE", "CORNER", "BUDGET_PS")]
    lines.append(f"  {'pin':<14} {'SS':>8} {'FF':>8}" + "".join(f"  {column} SS/FF" for column in extra))
    for instance in instances:
        found = pins.get(instance, {})
        missing = [corner for corner in ("SS", "FF") if corner not in found]
        if missing:
            failures.append(f"clock budget of {instance}/clk: no row at {', '.join(missing)}")
            continue
        line = f"  {instance + '/clk':<14} {float(found['SS']['BUDGET_PS']):>8.1f} {float(found['FF']['BUDGET_PS']):>8.1f}"
        for column in extra:
            line += f"  {found['SS'][column]}/{found['FF'][column]}"
        lines.append(line)
    unknown = [instance for instance in pins if instance not in instances]
    if unknown:
        failures.append(f"clock budgets for pins that are no partition clock pin: {unknown}")
    others = [(kind, row) for kind, row in rows if kind != "pin"]
    for kind, row in others:
        lines.append(f"  {kind}: " + ", ".join(f"{column} {value}" for column, value in row.items()))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--partition", nargs=5, action="append", default=[],
                        metavar=("NAME", "SDC", "NETLIST", "FUNC_SDC", "SHIFT_SDC"),
                        help="a partition, its committed SDC, its netlist and its SDC resolved in each mode")
    parser.add_argument("--instances", required=True, help="partition instances of the top, each with a clock pin")
    parser.add_argument("--clock-budgets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["# RXU partition budgets for the hand-off, written by scripts/handoff_budgets.py; do not edit.",
             "# Times in ps. A port budget counts from the partition's mean register clock arrival (the reference",
             "# register nearest it); max is the delay outside the partition, min the hold side (a negative input",
             "# min lets the input change before the edge, a negative output min holds the output past it). The register",
             "# is picked when the SDC is read, at each corner; sign-off's timer may pick another one near the mean.", ""]
    failures = []
    try:
        for name, sdc, netlist, func, shift in args.partition:
            table, failed = partition_table(name, sdc, netlist, {"func": func, "shift": shift})
            lines += table + [""]
            failures += failed
        table, failed = clock_table(args.clock_budgets, args.instances.split())
        lines += table
        failures += failed
    except (CheckError, OSError) as error:
        failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"handoff_budgets: FAIL {failure}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_budgets: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
