#!/usr/bin/env python3
"""Scan coverage of a level's netlist: every register on one of its chains, a synchronizer stage or a tied-off spare."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_spares import CannotRun as SpareFileError, read_used
from scan_shift import (BUFFER_CELL, INVERTER_CELL, SCAN_CELL, Failure, Module, bits, parse_netlist, pin_net,
                        read_chains, trace_chains)

# Sequential cells of the kit: flops, scan flops, latches and the asynchronous set/reset flop
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_[A-Z]+$")
ASYNC_FLOP_CELL = re.compile(r"^DFFASRHQN\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_[A-Z]+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_[A-Z]+$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"CON", "GCLK", "H", "L", "Q", "QN", "SN", "Y"}
SPARE_NAME = re.compile(r"^spare_(\d+)_flop_\d+$")
SPARE_INPUTS = ("CLK", "D", "SE", "SI")


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def display(name):
    return name.lstrip("\\")


# Hierarchy flattened into one module, so that chains can be traced into kept modules
def flatten(modules, top, black_boxes, macros):
    flat = Module(top)
    flat.ports = list(modules[top].ports)
    flat.direction = dict(modules[top].direction)
    flat.width = dict(modules[top].width)
    unknown = []

    def walk(module, prefix, outer, depth):
        if depth > 16:
            raise Failure(f"hierarchy deeper than 16 levels at {prefix}")

        def net(bit):
            if bit.startswith("const:"):
                return bit
            return outer.get(bit, prefix + bit)

        def flat_connection(connection):
            return ("concat", [("name", net(bit)) for bit in bits(connection, module)])

        for cell, name, pins in module.instances:
            definition = modules.get(cell.lstrip("\\"))
            if definition is not None:
                inner = {}
                for pin, connection in pins:
                    if connection is None:
                        continue
                    if pin not in definition.direction:
                        raise Failure(f"{prefix}{display(name)}: module {definition.name} has no port {pin}")
                    outside = [net(bit) for bit in bits(connection, module)]
                    inside = bits(("name", pin), definition)
                    if len(outside) != len(inside):
                        raise Failure(f"{prefix}{display(name)}: {len(outside)} bits on port {pin} of "
                                      f"{len(inside)} bits")
                    inner.update(zip(inside, outside))
                walk(definition, f"{prefix}{display(name)}/", inner, depth + 1)
                continue
            if not (STANDARD_CELL.match(cell) or cell in black_boxes
                    or any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros)):
                unknown.append(f"{prefix}{display(name)} ({cell})")
            flat_name = prefix + display(name) if prefix else name
            flat.instances.append((cell, flat_name, [(pin, None if connection is None else flat_connection(connection))
                                                      for pin, connection in pins]))
        for left, right in module.assigns:
            flat.assigns.append((flat_connection(left), flat_connection(right)))

    walk(modules[top], "", {}, 0)
    return flat, unknown


# Clock root of a flop, back through buffers, inverters and clock gates to an input port
def clock_drivers(module):
    drivers = {}
    for cell, name, pins in module.instances:
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            output, source = pin_net(pins, "Y", module), pin_net(pins, "A", module)
        elif CLOCK_GATE_CELL.match(cell):
            output, source = pin_net(pins, "GCLK", module), pin_net(pins, "CLK", module)
        else:
            continue
        if output:
            drivers[output] = (name, source)
    for left, right in module.assigns:
        for source, sink in zip(bits(right, module), bits(left, module)):
            drivers[sink] = (None, source)
    return drivers


def clock_root(net, module, drivers):
    for _ in range(256):
        if net is None:
            return "unconnected"
        port = re.sub(r"\[\d+\]$", "", net)
        if module.direction.get(port) == "input":
            return net
        if net not in drivers:
            return f"net {net}"
        net = drivers[net][1]
    return "a loop"


# Drivers and loads of every net, with nets joined by assigns taken as one. Pins of memories and black boxes have
# no known direction, so they count as both.
class Nets:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for left, right in module.assigns:
            for source, sink in zip(bits(right, module), bits(left, module)):
                self.parent[self.find(sink)] = self.find(source)
        for cell, name, pins in module.instances:
            self.pins[name] = pins
            kit = STANDARD_CELL.match(cell)
            for pin, connection in pins:
                if connection is None:
                    continue
                for bit in bits(connection, module):
                    group = self.find(bit)
                    if not kit or pin in OUTPUT_PINS:
                        self.drivers.setdefault(group, []).append((name, cell, pin))
                    if not kit or pin not in OUTPUT_PINS:
                        self.loads.setdefault(group, []).append((name, cell, pin))
        for port, direction in module.direction.items():
            for bit in bits(("name", port), module):
                if direction in ("input", "inout"):
                    self.drivers.setdefault(self.find(bit), []).append((bit, "input port", ""))
                if direction in ("output", "inout"):
                    self.loads.setdefault(self.find(bit), []).append((bit, "output port", ""))

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def driver_list(self, net):
        return self.drivers.get(self.find(net), [])

    def load_list(self, net):
        return self.loads.get(self.find(net), [])

    def reach(self, net):
        """Loads reached from a net through buffers and inverters."""
        reached = []
        queue = [net]
        seen = set()
        while queue:
            group = self.find(queue.pop())
            if group in seen:
                continue
            seen.add(group)
            for name, cell, pin in self.load_list(group):
                if pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                    output = pin_net(self.pins[name], "Y", self.module)
                    if output:
                        queue.append(output)
                else:
                    reached.append((name, cell, pin))
        return reached

    def source(self, net):
        """Driver of a net back through buffers and inverters: (name, cell, pin), or (None, why, '')."""
        for _ in range(256):
            if net is None:
                return None, "nothing", ""
            if self.find(net).startswith("const:"):
                return None, f"the constant {self.find(net)[len('const:'):]}", ""
            drivers = self.driver_list(net)
            if len(drivers) != 1:
                return None, f"{len(drivers)} drivers on {display(net)}", ""
            name, cell, pin = drivers[0]
            if pin == "Y" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                net = pin_net(self.pins[name], "A", self.module)
                continue
            return drivers[0]
        return None, "a loop of buffers", ""


def pin_text(entry):
    name, cell, pin = entry
    if cell in ("input port", "output port"):
        return f"{cell} {name}"
    return f"{display(name)}/{pin} ({cell})"


def listed(entries, most=3):
    texts = [pin_text(entry) for entry in entries[:most]]
    if len(entries) > most:
        texts.append(f"{len(entries) - most} more")
    return ", ".join(texts)


# A synchronizer is two of the kit's asynchronous set/reset flops on one port clock, the first taking a tie cell or
# another port clock's register on D and driving nothing but the second's D through buffers and inverters. A pair of
# that shape with a flop on a chain is a stitched synchronizer and fails.
def find_synchronizers(module, nets, registers, on_chain, clocks):
    cells = dict(registers)
    stages = {}
    stitched = []
    faults = {}
    failed_first = {}

    def port_clock(name):
        return module.direction.get(re.sub(r"\[\d+\]$", "", clocks[name])) == "input"

    def output_net(name):
        return pin_net(nets.pins[name], "QN", module) or pin_net(nets.pins[name], "Q", module)

    # The one flop that takes a flop's output, and what keeps the two from being a synchronizer
    def pair(first):
        output = output_net(first)
        loads = [entry for entry in nets.reach(output) if entry[2] != "SI"] if output else []
        flops = [entry for entry in loads if entry[2] == "D" and entry[0] in cells and entry[0] != first]
        if len(flops) != 1:
            return None, [], ""
        second = flops[0][0]
        problems = []
        others = [entry for entry in loads if entry != flops[0]]
        if others:
            problems.append(f"its output also reaches {listed(others)}")
        if not port_clock(first):
            problems.append(f"its clock comes from {clocks[first]}")
        elif clocks[second] != clocks[first]:
            problems.append(f"clock {clocks[first]}, stage 2 on {clocks[second]}")
        name, cell, pin = nets.source(pin_net(nets.pins[first], "D", module))
        source = cell if name is None else pin_text((name, cell, pin))
        if name is None:
            if not cell.startswith("the constant"):
                problems.append(f"its D comes from {cell}")
        elif TIE_CELL.match(cell):
            pass
        elif cell == "input port":
            problems.append(f"its D comes from {source}, whose clock the netlist does not give")
        elif not REGISTER_CELL.match(cell):
            problems.append(f"its D comes from {source}, not from a tie cell or a register")
        elif clocks[name] == clocks[first]:
            problems.append(f"its D comes from {display(name)} ({cell}) on its own clock {clocks[first]}")
        elif not port_clock(name):
            problems.append(f"its D comes from {display(name)} ({cell}), whose clock comes from {clocks[name]}")
        if name is not None and REGISTER_CELL.match(cell):
            source += f" on {clocks[name]}"
        return second, problems, source

    for first, cell in registers:
        second, problems, source = pair(first)
        if second is None:
            continue
        members = ((first, 1, second), (second, 2, first))
        if not problems and (first in on_chain or second in on_chain):
            for name, stage, partner in members:
                if name in on_chain:
                    stitched.append((name, stage, partner))
                else:
                    faults[name] = f"stage {stage} of a synchronizer whose stage {3 - stage} {display(partner)} " \
                                   f"({cells[partner]}) is on chain {on_chain[partner]}"
        elif not problems and ASYNC_FLOP_CELL.match(cell) and ASYNC_FLOP_CELL.match(cells[second]):
            stages[first] = (1, second, source)
            stages[second] = (2, first, "")
        elif not problems:
            for name, stage, partner in members:
                plain = [member for member in (name, partner) if not ASYNC_FLOP_CELL.match(cells[member])]
                faults[name] = f"stage {stage} of a synchronizer with {display(partner)}, but " \
                               + " and ".join(display(member) for member in plain) \
                               + (" is" if len(plain) == 1 else " are") + " no asynchronous set/reset flop"
        elif ASYNC_FLOP_CELL.match(cell):
            faults[first] = f"stage 1 of {display(second)} in no synchronizer: {'; '.join(problems)}"
            failed_first[second] = first

    # Asynchronous flops in no pair
    for name, cell in registers:
        if not ASYNC_FLOP_CELL.match(cell) or name in stages or name in faults:
            continue
        if name in failed_first:
            faults[name] = f"stage 2 of {display(failed_first[name])}, which fails as stage 1"
            continue
        output = output_net(name)
        reached = [entry for entry in (nets.reach(output) if output else []) if entry[2] == "D" and entry[0] in cells]
        source_name, source_cell, source_pin = nets.source(pin_net(nets.pins[name], "D", module))
        source = source_cell if source_name is None else pin_text((source_name, source_cell, source_pin))
        faults[name] = f"in no synchronizer: its output reaches the D of {len(reached)} registers, and its D comes " \
                       f"from {source}"
    faults = {name: fault for name, fault in faults.items() if name not in stages}
    return stages, stitched, faults


# Spares: a scan flop named as a spare, off the chains, every input on its own island's tie net and its output open
def spare_faults(name, cell, module, nets):
    if not SCAN_CELL.match(cell):
        return [f"{cell} is no scan flop"], ""
    island = SPARE_NAME.match(display(name)).group(1)
    pins = nets.pins[name]
    faults = []
    ties = {}
    for pin in SPARE_INPUTS:
        net = pin_net(pins, pin, module)
        if net is None:
            faults.append(f"{pin} unconnected")
            continue
        if nets.find(net).startswith("const:"):
            faults.append(f"{pin} on the constant {nets.find(net)[len('const:'):]}, no tie cell")
            continue
        drivers = nets.driver_list(net)
        own_tie = len(drivers) == 1 and TIE_CELL.match(drivers[0][1]) \
            and display(drivers[0][0]).startswith(f"spare_{island}_tie_")
        if own_tie:
            ties.setdefault(f"{display(net)} ({display(drivers[0][0])} {drivers[0][1]})", []).append(pin)
        else:
            faults.append(f"{pin} on {display(net)}, driven by {listed(drivers) or 'nothing'}, "
                          "not the island's tie cell")
    for pin, connection in pins:
        net = pin_net(pins, pin, module) if pin in OUTPUT_PINS else None
        loads = [entry for entry in nets.load_list(net) if entry[0] != name] if net else []
        if loads:
            faults.append(f"{pin} drives {listed(loads)}")
    text = "; ".join(f"{' '.join(pins_on)} on {tie}" for tie, pins_on in ties.items())
    return faults, text + ", output open"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching step's chain list")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="partitions held as black boxes")
    parser.add_argument("--macros", nargs="*", default=["fakeram*", "fakeregfile*"])
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--chain-count", type=int, help="chains the level must have")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--used", required=True, help="the used-spares file of metal-only changes")
    settings = parser.parse_args()

    lines = []

    def report(line=""):
        print(line)
        lines.append(line)

    try:
        status = run(settings, report)
    except Failure as failure:
        report(f"scan-cover {settings.level}: FAIL, cannot run: {failure}")
        status = 2
    except (IndexError, KeyError, ValueError, OSError, RecursionError) as error:
        report(f"scan-cover {settings.level}: FAIL, cannot run: {type(error).__name__} {error}")
        status = 2
    out = Path(settings.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    return status


def run(settings, report):
    for path in (settings.netlist, settings.chains):
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    chains = read_chains(settings.chains)
    try:
        used = read_used(Path(settings.used), settings.level)
    except SpareFileError as error:
        raise Failure(str(error))
    try:
        modules = parse_netlist(settings.netlist)
    except IndexError:
        raise Failure(f"netlist {settings.netlist} ends inside a statement")
    if settings.level not in modules:
        raise Failure(f"{settings.netlist} has no module {settings.level}")
    for port in (settings.scan_in, settings.scan_out):
        if port not in modules[settings.level].width:
            raise Failure(f"{settings.level} has no port {port}")
    module, unknown = flatten(modules, settings.level, settings.black_boxes, settings.macros)

    indices = [chain["index"] for chain in chains]
    traced = trace_chains(module, settings.scan_in, settings.scan_out, indices)
    drivers = clock_drivers(module)
    cells = {name: (cell, pins) for cell, name, pins in module.instances}
    problems = []

    report(f"scan cover {settings.level}: netlist {settings.netlist}, chains {settings.chains}")
    if settings.black_boxes:
        report(f"black boxes: {' '.join(settings.black_boxes)} (their registers are counted in their own netlists)")
    report("")

    # Chains
    if len(set(indices)) != len(indices):
        problems.append("a chain index is listed twice in the chain list")
    if settings.chain_count is not None and len(chains) != settings.chain_count:
        problems.append(f"{len(chains)} chains listed, {settings.chain_count} expected")
    on_chain = {}
    report(f"{'chain':>5} {'clock':<12} {'edge':<5} {'listed':>6} {'traced':>6}  result")
    for chain in chains:
        index = chain["index"]
        trace = traced[index]
        faults = []
        if trace["problem"]:
            faults.append(f"cannot be traced, {trace['problem']}")
        elif len(trace["order"]) != chain["length"]:
            faults.append(f"{len(trace['order'])} flops traced, {chain['length']} listed")
        if chain["length"] > settings.max_length:
            faults.append(f"{chain['length']} flops, over {settings.max_length}")
        clocks = set()
        edges = set()
        for name in trace["order"]:
            if name in on_chain:
                faults.append(f"{display(name)} is also on chain {on_chain[name]}")
            on_chain[name] = index
            cell, pins = cells[name]
            clocks.add(clock_root(pin_net(pins, "CLK", module), module, drivers))
            edges.add(base_name(cell)[:4])
        if len(clocks) > 1:
            faults.append(f"{len(clocks)} clocks ({', '.join(sorted(clocks))})")
        elif clocks and clocks != {chain["clock"]}:
            faults.append(f"clock {clocks.pop()}, {chain['clock']} listed")
        if edges and edges != {chain["edge"]}:
            faults.append(f"flops {' '.join(sorted(edges))}, {chain['edge']} listed")
        if faults:
            problems.append(f"chain {index}: {'; '.join(faults)}")
        report(f"{index:>5} {chain['clock']:<12} {chain['edge']:<5} {chain['length']:>6} {len(trace['order']):>6}  "
               + ("FAIL " + "; ".join(faults) if faults else "PASS"))
    report("")

    # Registers
    registers = [(name, cell) for cell, name, pins in module.instances if REGISTER_CELL.match(cell)]
    clock_gates = [name for cell, name, pins in module.instances if CLOCK_GATE_CELL.match(cell)]
    macros = sorted({cell for cell, name, pins in module.instances
                     if any(fnmatch.fnmatchcase(cell, pattern) for pattern in settings.macros)})
    boxes = [name for cell, name, pins in module.instances if cell in settings.black_boxes]
    by_cell = {}
    for name, cell in registers:
        by_cell[base_name(cell)] = by_cell.get(base_name(cell), 0) + 1
    report("registers by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())))
    macro_count = sum(1 for cell, name, pins in module.instances
                      if any(fnmatch.fnmatchcase(cell, pattern) for pattern in settings.macros))
    report(f"not registers: {len(clock_gates)} clock gates, {macro_count} memory macros "
           f"({' '.join(macros) or 'none'}), {len(boxes)} black boxes")
    latches = [name for name, cell in registers if base_name(cell)[:3] in ("DHL", "DLL")]
    report(f"latches: {len(latches)} (no lockup latches are expected, because a chain holds one clock and one edge)")

    nets = Nets(module)
    clocks = {name: clock_root(pin_net(cells[name][1], "CLK", module), module, drivers) for name, cell in registers}
    stages, stitched, sync_faults = find_synchronizers(module, nets, registers, on_chain, clocks)

    synchronizers = []
    spares = []
    used_spares = []
    untied = []
    missing = []
    covered = 0
    for name, cell in registers:
        if name in on_chain:
            covered += 1
        elif name in stages:
            synchronizers.append((name, cell, stages[name]))
        elif name in sync_faults:
            missing.append((name, cell, sync_faults[name]))
        elif display(name) in used:
            used_spares.append((name, cell, used[display(name)]))
        elif SPARE_NAME.match(display(name)):
            faults, ties = spare_faults(name, cell, module, nets)
            if faults:
                untied.append((name, cell, faults))
                missing.append((name, cell, "named as a spare, not tied off"))
            else:
                spares.append((name, cell, ties))
        else:
            missing.append((name, cell, ""))

    report("")
    report(f"registers: {len(registers)}")
    report(f"on chains: {covered}")
    report(f"synchronizer flops: {len(synchronizers)}")
    report(f"spares: {len(spares)}")
    report(f"used spares off the chains: {len(used_spares)} (used list {settings.used})")
    report(f"missing: {len(missing)}")
    report(f"synchronizer flops on chains: {len(stitched)}")
    if covered + len(synchronizers) + len(spares) + len(used_spares) + len(missing) != len(registers):
        problems.append("the register counts do not add up")
    if synchronizers:
        report("")
        report("synchronizer flops, on no chain")
        for name, cell, (stage, partner, source) in synchronizers:
            if stage == 1:
                report(f"  synchronizer {display(name)} {cell}: stage 1 of 2, clock {clocks[name]}, D from {source}")
            else:
                report(f"  synchronizer {display(name)} {cell}: stage 2 of 2 after {display(partner)}, "
                       f"clock {clocks[name]}")
    if spares:
        report("")
        report("spare flops, on no chain: inputs on the island's tie cell, output open, kept for a metal-only change")
        for name, cell, ties in spares:
            report(f"  spare {display(name)} {cell}: {ties}")
    if used_spares:
        report("")
        report("used spare flops, on no chain, as the used-spares file lists them")
        for name, cell, reason in used_spares:
            report(f"  used spare {display(name)} {cell}: {reason}")
    if stitched:
        report("")
        report("synchronizer flops found on a chain")
        for name, stage, partner in stitched:
            report(f"  on chain {on_chain[name]}: {display(name)} {cells[name][0]}, stage {stage} of a synchronizer "
                   f"with {display(partner)}")
        problems.append(f"{len(stitched)} synchronizer flops on chains")
    if untied:
        report("")
        report("flops named as spares that are not tied off")
        for name, cell, faults in untied:
            report(f"  not tied off {display(name)} {cell}: {'; '.join(faults)}")
        problems.append(f"{len(untied)} flops named as spares are not tied off")
    if missing:
        report("")
        report("registers on no chain")
        for name, cell, reason in missing:
            report(f"  missing {display(name)} {cell}" + (f": {reason}" if reason else ""))
        problems.append(f"{len(missing)} registers on no chain")
    partners = {partner for name, stage, partner in stitched}
    stray = [name for name, cell in registers
             if ASYNC_FLOP_CELL.match(cell) and name in sync_faults and name not in partners]
    if stray:
        problems.append(f"{len(stray)} asynchronous flops in no synchronizer")
    if unknown:
        report("")
        report("cells that are neither kit cells, memory macros, black boxes nor modules of the netlist")
        for name in unknown:
            report(f"  unknown {name}")
        problems.append(f"{len(unknown)} unknown cells")
    if not registers:
        problems.append("no registers found")

    report("")
    for problem in problems:
        report(f"problem: {problem}")
    report(f"scan-cover {settings.level}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
