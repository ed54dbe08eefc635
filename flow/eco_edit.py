#!/usr/bin/env python3
"""Write the database edits of a functional ECO: the cells of the synthesized change logic, joined to the base
netlist by the map. The result is a Tcl file of odb commands that flow/eco_change.tcl sources.

Each line of the map is one join:
  net   PORT PIN       the port takes the net that is on PIN
  pin   PORT PIN       PIN leaves its net and is driven by the port
  tie0  - PIN          PIN leaves its net and gets a tie-low cell of its own
  clock PATTERN PIN    new registers and clock gates whose names match PATTERN take the clock net on PIN
  gate  PATTERN CELL   the gated clock of each new clock gate that matches PATTERN gets a buffer CELL
PIN is INSTANCE/PIN, and * in an instance name stands for the suffix that synthesis gave a register. A bus port takes
one pin a bit, with % replaced by the bit's index in the list after the pin, most significant first. Every input of
the change logic but clk needs a net, every output a pin, and each instance pattern must match exactly one instance.
"""

import argparse
import re
import sys
from pathlib import Path

PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
BIT_RE = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    print(f"eco_edit: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Ports (name -> (direction, [bits])) and cells (name, master, {pin: net}) of a flat gate netlist."""
    text = path.read_text()
    body = text[text.index(");") + 2 : text.index("endmodule")]
    ports = {}
    cells = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        port = PORT_RE.match(statement + ";")
        if port:
            direction, msb, lsb, name = port.groups()
            bits = [None] if msb is None else list(range(int(msb), int(lsb) - 1, -1))
            ports[name] = (direction, bits)
            continue
        if statement.startswith("wire "):
            continue
        cell = CELL_RE.match(statement)
        if not cell:
            fail(f"unread statement in {path}: {statement[:80]}")
        master, name = cell.groups()
        pins = {}
        for pin, net in CONN_RE.findall(statement):
            net = net.strip()
            if not net:
                continue
            if net.startswith("1'b") or "{" in net:
                fail(f"constant or concatenation on {name}/{pin}; the change logic must drive every pin from a net")
            pins[pin] = net
        cells.append((name.lstrip("\\"), master, pins))
    return ports, cells


def base_instances(def_path):
    """Instance names of the base layout, from its DEF."""
    names = []
    inside = False
    for line in def_path.open():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            names.append(line.split()[1].replace("\\", ""))
    if not names:
        fail(f"no components in {def_path}")
    return names


def indices(text):
    result = []
    for part in text.split(","):
        if ":" in part:
            high, low = (int(value) for value in part.split(":"))
            step = -1 if high >= low else 1
            result.extend(range(high, low + step, step))
        else:
            result.append(int(part))
    return result


class Resolver:
    def __init__(self, names):
        self.names = names
        self.cache = {}

    def instance(self, pattern):
        if pattern not in self.cache:
            expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            found = [name for name in self.names if expression.match(name)]
            if len(found) != 1:
                fail(f"instance pattern {pattern} matches {len(found)} instances of the base")
            self.cache[pattern] = found[0]
        return self.cache[pattern]

    def pin(self, text):
        instance, pin = text.rsplit("/", 1)
        return self.instance(instance), pin


def tcl_quote(text):
    return "{" + text + "}"


def instance_name(name):
    """A register's name as the database holds those that it read from Verilog, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def net_name(name):
    """A net of the change logic, named without brackets, which a DEF reader would take for a bus."""
    return re.sub(r"[\[\]]", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized change logic")
    parser.add_argument("--map", type=Path, required=True)
    parser.add_argument("--base-def", type=Path, help="the base layout, whose components are matched")
    parser.add_argument("--base-names", type=Path, help="instance names of the base, one a line, in place of its DEF")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--write-names", type=Path, help="also write the base instances that the map resolved to")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    if (args.base_def is None) == (args.base_names is None):
        fail("give either --base-def or --base-names")
    if args.base_def:
        names = base_instances(args.base_def)
    else:
        names = [line.strip() for line in args.base_names.read_text().splitlines() if line.strip() and not line.startswith("#")]
    resolver = Resolver(names)

    port_bits = {}
    for name, (direction, bits) in ports.items():
        for bit in bits:
            port_bits[name if bit is None else f"{name}[{bit}]"] = direction

    inputs = {}
    outputs = {}
    ties = []
    clocks = []
    gates = []
    for number, line in enumerate(args.map.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        kind = fields[0]
        if kind in ("net", "pin", "tie0"):
            if len(fields) not in (3, 4):
                fail(f"{args.map}:{number}: expected KIND PORT PIN [INDICES]")
            port, pin = fields[1], fields[2]
            if len(fields) == 4:
                bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
                positions = indices(fields[3])
                if bus:
                    name = bus.group(1)
                    bits = list(range(int(bus.group(2)), int(bus.group(3)) - 1, -1))
                    if len(bits) != len(positions):
                        fail(f"{args.map}:{number}: {len(bits)} port bits and {len(positions)} pins")
                    pairs = [(f"{name}[{bit}]", pin.replace("%", str(position))) for bit, position in zip(bits, positions)]
                else:
                    pairs = [(port, pin.replace("%", str(position))) for position in positions]
            else:
                pairs = [(port, pin)]
            for port_bit, pin_text in pairs:
                target = resolver.pin(pin_text)
                if kind == "tie0":
                    ties.append(target)
                    continue
                if port_bit not in port_bits:
                    fail(f"{args.map}:{number}: {port_bit} is not a port of the change logic")
                wanted = "input" if kind == "net" else "output"
                if port_bits[port_bit] != wanted:
                    fail(f"{args.map}:{number}: {port_bit} is not an {wanted}")
                table = inputs if kind == "net" else outputs
                if port_bit in table and kind == "net":
                    fail(f"{args.map}:{number}: {port_bit} mapped twice")
                table.setdefault(port_bit, []).append(target)
        elif kind == "clock":
            clocks.append((fields[1], resolver.pin(fields[2])))
        elif kind == "gate":
            gates.append((fields[1], fields[2]))
        else:
            fail(f"{args.map}:{number}: unknown kind {kind}")

    clock_ports = [name for name in port_bits if name == "clk"]
    for name, direction in port_bits.items():
        if name in clock_ports:
            continue
        if direction == "input" and name not in inputs:
            fail(f"input {name} of the change logic has no net in the map")
        if direction == "output" and name not in outputs:
            fail(f"output {name} of the change logic drives no pin in the map")

    def pattern_match(pattern, name):
        expression = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
        return re.match(expression, name) is not None

    # The edits
    lines = ["# Generated by flow/eco_edit.py from the change logic's netlist and its map; do not edit", ""]
    lines.append("# nets of the base that the change reads, taken before any pin moves")
    for port_bit, targets in sorted(inputs.items()):
        instance, pin = targets[0]
        lines.append(f"eco_take_net {tcl_quote(port_bit)} {tcl_quote(instance)} {pin}")
    lines.append("")
    lines.append("# nets of the change logic")
    nets = set()
    for _, _, pins in cells:
        for net in pins.values():
            if net in port_bits and port_bits[net] == "input":
                continue
            if net == "clk":
                continue
            nets.add(net)
    for net in sorted(nets):
        lines.append(f"eco_new_net {tcl_quote(net)} {net_name(net)}")
    lines.append("")
    lines.append("# cells of the change logic")
    for name, master, pins in cells:
        sequential = pins.get("CLK") == "clk"
        instance = instance_name(name) if ("$" in name or "u_icg" in name) else f"eco{name}"
        lines.append(f"eco_new_cell {tcl_quote(instance)} {master}")
        for pin, net in pins.items():
            if net == "clk":
                reference = [target for pattern, target in clocks if pattern_match(pattern, name)]
                if not reference:
                    fail(f"no clock rule for {name}")
                lines.append(f"eco_connect_clock {tcl_quote(instance)} {pin} {tcl_quote(reference[0][0])} {reference[0][1]}")
            else:
                lines.append(f"eco_connect {tcl_quote(instance)} {pin} {tcl_quote(net)}")
        if sequential:
            pass
    lines.append("")
    lines.append("# pins of the base that move to the change logic")
    for port_bit, targets in sorted(outputs.items()):
        for instance, pin in targets:
            lines.append(f"eco_move_pin {tcl_quote(instance)} {pin} {tcl_quote(port_bit)}")
    lines.append("")
    lines.append("# pins of the base that go to the constant 0")
    for instance, pin in ties:
        lines.append(f"eco_tie_low {tcl_quote(instance)} {pin}")
    lines.append("")
    lines.append("# buffers of the new gated clocks")
    for pattern, master in gates:
        matched = [name for name, cell_master, _ in cells if cell_master.startswith("ICG") and pattern_match(pattern, name)]
        if not matched:
            fail(f"gate rule {pattern} matches no clock gate")
        for name in matched:
            lines.append(f"eco_gate_buffer {tcl_quote(instance_name(name))} {master}")
    args.output.write_text("\n".join(lines) + "\n")
    if args.write_names:
        header = f"# Base instances that {args.map} names, written by flow/eco_edit.py --write-names"
        args.write_names.write_text("\n".join([header] + sorted(set(resolver.cache.values()))) + "\n")
    print(f"eco_edit: {len(cells)} cells, {len(nets)} nets, {sum(len(t) for t in outputs.values())} moved pins, "
          f"{len(ties)} tied pins, {len(inputs)} base nets read")


if __name__ == "__main__":
    main()
