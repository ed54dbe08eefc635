#!/usr/bin/env python3
"""Scan coverage of a level's netlist: every register on one of the level's own chains, or excluded by its module."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from scan_shift import (BUFFER_CELL, INVERTER_CELL, Failure, Module, bits, parse_netlist, pin_net,
                        read_chains, trace_chains)

# Sequential cells of the kit: flops, scan flops, latches and the asynchronous set/reset flop
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_[A-Z]+$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_[A-Z]+$")


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def display(name):
    return name.lstrip("\\")


def excluding_module(module_name, patterns):
    """The setting's module name that a kept module is, or a copy of ('rxu_sync_u_ring_node.u_ack_sync')."""
    for pattern in patterns:
        if module_name == pattern or module_name.startswith(pattern + "_"):
            return pattern
    return None


# Hierarchy flattened into one module, so that chains can be traced into kept modules
def flatten(modules, top, black_boxes, macros):
    flat = Module(top)
    flat.ports = list(modules[top].ports)
    flat.direction = dict(modules[top].direction)
    flat.width = dict(modules[top].width)
    owners = {}
    unknown = []

    def walk(module, prefix, outer, owner, depth):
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
                walk(definition, f"{prefix}{display(name)}/", inner, (definition.name, prefix + display(name)),
                     depth + 1)
                continue
            if not (STANDARD_CELL.match(cell) or cell in black_boxes
                    or any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros)):
                unknown.append(f"{prefix}{display(name)} ({cell})")
            flat_name = prefix + display(name) if prefix else name
            flat.instances.append((cell, flat_name, [(pin, None if connection is None else flat_connection(connection))
                                                      for pin, connection in pins]))
            owners[flat_name] = owner
        for left, right in module.assigns:
            flat.assigns.append((flat_connection(left), flat_connection(right)))

    walk(modules[top], "", {}, None, 0)
    return flat, owners, unknown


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching step's chain list")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--exclude-modules", nargs="+", required=True,
                        help="kept modules whose flops stay off the chains")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="partitions held as black boxes")
    parser.add_argument("--macros", nargs="*", default=["fakeram*", "fakeregfile*"])
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--chain-count", type=int, help="chains the level must have")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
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
        modules = parse_netlist(settings.netlist)
    except IndexError:
        raise Failure(f"netlist {settings.netlist} ends inside a statement")
    if settings.level not in modules:
        raise Failure(f"{settings.netlist} has no module {settings.level}")
    for port in (settings.scan_in, settings.scan_out):
        if port not in modules[settings.level].width:
            raise Failure(f"{settings.level} has no port {port}")
    module, owners, unknown = flatten(modules, settings.level, settings.black_boxes, settings.macros)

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

    excluded = []
    excluded_on_chain = []
    missing = []
    covered = 0
    for name, cell in registers:
        owner = owners.get(name)
        reason = excluding_module(owner[0], settings.exclude_modules) if owner else None
        if reason and name in on_chain:
            excluded_on_chain.append((name, cell, owner, on_chain[name]))
        elif reason:
            excluded.append((name, cell, owner, reason))
        elif name in on_chain:
            covered += 1
        else:
            missing.append((name, cell))
    covered += len(excluded_on_chain)

    report("")
    report(f"registers: {len(registers)}")
    report(f"on chains: {covered}")
    report(f"excluded: {len(excluded)}")
    report(f"missing: {len(missing)}")
    report(f"excluded on chains: {len(excluded_on_chain)}")
    if excluded:
        report("")
        report("excluded registers: synchronizer flops left off the chains by the scan exclusion list")
        for name, cell, owner, reason in excluded:
            report(f"  excluded {display(name)} {cell} in {owner[1]} (module {owner[0]}, excluded as {reason})")
    if excluded_on_chain:
        report("")
        report("excluded registers found on a chain")
        for name, cell, owner, index in excluded_on_chain:
            report(f"  on chain {index}: {display(name)} {cell} in {owner[1]} (module {owner[0]})")
        problems.append(f"{len(excluded_on_chain)} excluded registers on chains")
    if missing:
        report("")
        report("registers on no chain")
        for name, cell in missing:
            report(f"  missing {display(name)} {cell}")
        problems.append(f"{len(missing)} registers on no chain")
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
