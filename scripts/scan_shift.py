#!/usr/bin/env python3
"""Scan shift simulation of a level's placed netlist, every chain from scan_in[k] to scan_out[k]."""
import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER_CELL = re.compile(r"^(BUFx|HBx)\w*_ASAP7_75t_")
INVERTER_CELL = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
FLAVOURS = ("L", "SL")


class Failure(Exception):
    pass


# Netlist as written by the layout tool: flat cells, a few kept modules
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token.rstrip() for token in TOKEN.findall(text)]


def parse_netlist(path):
    words = tokens(Path(path).read_text())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            raise Failure(f"netlist {path}: '{expected}' expected, '{word}' found")
        return word

    def expression():
        if words[position] == "{":
            take("{")
            parts = [expression()]
            while words[position] == ",":
                take(",")
                parts.append(expression())
            take("}")
            return ("concat", parts)
        name = take()
        if words[position] == "[":
            take("[")
            high = int(take())
            if words[position] == ":":
                take(":")
                low = int(take())
                take("]")
                return ("range", name, high, low)
            take("]")
            return ("bit", name, high)
        return ("name", name)

    while position < len(words):
        take("module")
        module = Module(take().lstrip("\\"))
        take("(")
        while words[position] != ")":
            word = take()
            if word != ",":
                module.ports.append(word)
        take(")")
        take(";")
        while words[position] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = 1
                if words[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = abs(high - low) + 1
                while True:
                    name = take()
                    if word != "wire":
                        module.direction[name] = word
                        module.width[name] = width
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right))
            else:
                cell = word
                name = take()
                take("(")
                pins = []
                while words[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connection = None if words[position] == ")" else expression()
                    take(")")
                    pins.append((pin, connection))
                    if words[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def bits(expression, module):
    """Net bits of a connection, most significant first."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(part, module)]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "range":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{expression[1]}[{index}]" for index in range(expression[2], expression[3] + step, step)]
    name = expression[1]
    if re.match(r"\d+'", name):
        return [f"const:{name}"]
    width = module.width.get(name, 1)
    if width > 1:
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
    return [name]


# Chains by structure
def loads_of(module):
    loads = {}
    for cell, name, pins in module.instances:
        for pin, connection in pins:
            if connection is None:
                continue
            for bit in bits(connection, module):
                loads.setdefault(bit, []).append((cell, name, pin, pins))
    for left, right in module.assigns:
        for source, sink in zip(bits(right, module), bits(left, module)):
            loads.setdefault(source, []).append(("assign", sink, "", None))
    return loads


def pin_net(pins, wanted, module):
    for pin, connection in pins:
        if pin == wanted and connection is not None:
            return bits(connection, module)[0]
    return None


def follow(net, loads, module, scan_out):
    """The next scan flop or scan output reached from a net through buffers, inverters and assigns."""
    reached = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(rf"{scan_out}\[(\d+)\]", current)
        if match and module.direction.get(scan_out) == "output":
            reached.append(("port", int(match.group(1)), inverted))
        for cell, name, pin, pins in loads.get(current, []):
            if cell == "assign":
                queue.append((name, inverted))
            elif SCAN_CELL.match(cell) and pin == "SI":
                reached.append(("flop", name, inverted))
            elif (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A":
                output = pin_net(pins, "Y", module)
                if output:
                    queue.append((output, inverted + (1 if INVERTER_CELL.match(cell) else 0)))
    return reached


def trace_chains(module, scan_in, scan_out, indices):
    loads = loads_of(module)
    flops = {name: pins for cell, name, pins in module.instances if SCAN_CELL.match(cell)}
    traced = {}
    for index in indices:
        net = f"{scan_in}[{index}]"
        order = []
        inversions = 0
        problem = ""
        while True:
            reached = follow(net, loads, module, scan_out)
            if len(reached) != 1:
                problem = f"{len(reached)} scan loads after {order[-1] if order else net}"
                break
            kind, target, inverted = reached[0]
            inversions += inverted
            if kind == "port":
                if target != index:
                    problem = f"ends at {scan_out}[{target}]"
                break
            if target in order:
                problem = f"loops at {target}"
                break
            order.append(target)
            net = pin_net(flops[target], "QN", module)
            if net is None:
                problem = f"{target} has no QN net"
                break
        traced[index] = {"order": order, "inversions": inversions, "problem": problem}
    return traced


def partition_ports(module, boxes, scan_in, scan_out, own):
    """Every scan port pair that is not the level's own chain must reach one black box's pin pair."""
    loads = loads_of(module)
    drivers = {}
    box_pins = {}
    for cell, name, pins in module.instances:
        for pin, connection in pins:
            if connection is None:
                continue
            connected = bits(connection, module)
            for position, bit in enumerate(connected):
                label = f"{pin}[{len(connected) - 1 - position}]" if len(connected) > 1 else pin
                if cell.lstrip("\\") in boxes:
                    box_pins.setdefault(bit, []).append((name, pin, label))
                elif pin == "Y" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                    drivers[bit] = pin_net(pins, "A", module)
    for left, right in module.assigns:
        for source, sink in zip(bits(right, module), bits(left, module)):
            drivers[sink] = source

    def forward(net):
        queue, seen, found = [net], set(), []
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [(name, label) for name, pin, label in box_pins.get(current, []) if pin == scan_in]
            for cell, name, pin, pins in loads.get(current, []):
                if cell == "assign":
                    queue.append(name)
                elif pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                    queue.append(pin_net(pins, "Y", module))
        return found

    def backward(net):
        for _ in range(64):
            found = [(name, label) for name, pin, label in box_pins.get(net, []) if pin == scan_out]
            if found or net not in drivers:
                return found
            net = drivers[net]
        return []

    results = []
    for index in range(module.width[scan_in]):
        if index in own:
            continue
        sinks = forward(f"{scan_in}[{index}]")
        sources = backward(f"{scan_out}[{index}]")
        problem = ""
        if len(sinks) != 1 or len(sources) != 1:
            problem = f"{len(sinks)} partition scan inputs and {len(sources)} partition scan outputs"
        elif sinks[0][0] != sources[0][0] or sinks[0][1].split("[")[1:] != sources[0][1].split("[")[1:]:
            problem = f"{scan_in} reaches {sinks[0][0]}.{sinks[0][1]}, {scan_out} comes from {sources[0][0]}.{sources[0][1]}"
        results.append((index, sinks[0] if len(sinks) == 1 else None, problem))
    pairs = [result[1] for result in results if result[1] and not result[2]]
    if len(set(pairs)) != len(pairs):
        results.append((-1, None, "a partition pin pair is reached from two port pairs"))
    return results


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) clock (\S+) edge (\S+) length (\d+)", line.strip())
        if not match:
            raise Failure(f"{path}: unparsed line '{line}'")
        chains.append({"index": int(match.group(1)), "clock": match.group(2), "edge": match.group(3),
                       "length": int(match.group(4))})
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


# Planted faults
def plant_fault(netlist, fault_file, traced, output):
    """'chain K stage N pin SI|SE': that pin of the Nth flop of chain K tied low."""
    words = Path(fault_file).read_text().split()
    if words[:1] == ["instance"]:
        return plant_low_pin(netlist, fault_file, words, output)
    if len(words) != 6 or words[0::2] != ["chain", "stage", "pin"] or words[5] not in ("SI", "SE"):
        raise Failure(f"{fault_file}: expected 'chain K stage N pin SI|SE'")
    chain, stage, pin = int(words[1]), int(words[3]), words[5]
    if chain not in traced or not 1 <= stage <= len(traced[chain]["order"]):
        raise Failure(f"{fault_file}: chain {chain} has no stage {stage}")
    flop = traced[chain]["order"][stage - 1]
    text = Path(netlist).read_text()
    found = re.search(rf"\s{re.escape(flop)}\s+\(", text)
    if not found:
        raise Failure(f"{fault_file}: {flop} not found in {netlist}")
    start = found.start()
    end = text.find(";", start)
    broken, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        raise Failure(f"{fault_file}: no {pin} pin on {flop}")
    Path(output).write_text(text[:start] + broken + text[end:])
    return chain, stage, pin, flop


def plant_low_pin(netlist, fault_file, words, output):
    """'instance NAME pin PIN[BIT] low': one bit of a partition's pin tied low instead of its net."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", words[3]) if len(words) == 5 and words[2] == "pin" else None
    if not match or words[4] != "low":
        raise Failure(f"{fault_file}: expected 'instance NAME pin PIN[BIT] low'")
    pin, bit = match.group(1), int(match.group(2))
    text = Path(netlist).read_text()
    found = re.search(rf"\s{re.escape(words[1])}\s+\(", text)
    if not found:
        raise Failure(f"{fault_file}: no instance {words[1]} in {netlist}")
    end = text.find(";", found.start())
    connection = re.search(rf"\.{pin}\(\{{([^}}]*)\}}\)", text[found.start():end])
    if not connection:
        raise Failure(f"{fault_file}: no bus pin {pin} on {words[1]}")
    members = [member.strip() for member in connection.group(1).split(",")]
    if bit >= len(members):
        raise Failure(f"{fault_file}: {pin} of {words[1]} has {len(members)} bits")
    members[len(members) - 1 - bit] = "1'b0"
    start = found.start() + connection.start()
    finish = found.start() + connection.end()
    Path(output).write_text(text[:start] + f".{pin}({{{', '.join(members)}}})" + text[finish:])
    return None, None, f"{pin}[{bit}]", words[1]


# Cell models: the kit's RVT files, and the same cells renamed for LVT and SLVT
def cell_models(model_dir, out_dir):
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise Failure(f"no cell models in {model_dir}")
    listed = [str(path.resolve()) for path in files]
    for flavour in FLAVOURS:
        for path in files:
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", path.read_text(), flags=re.S)
            copy = out_dir / path.name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            listed.append(str(copy.resolve()))
    return listed


def stubs(modules, top, out_dir, known, black_boxes):
    """Empty modules for the partitions that the top holds as black boxes (inputs only) and for physical cells."""
    widths = {}
    physical = set()
    for cell, name, pins in modules[top].instances:
        if cell.lstrip("\\") in modules or cell in known:
            continue
        if not pins:
            physical.add(cell)
            continue
        if cell not in black_boxes:
            raise Failure(f"no model for {cell} ({name}), and it is not a black box of {top}")
        for pin, connection in pins:
            width = len(bits(connection, modules[top])) if connection else 1
            widths.setdefault(cell, {})[pin] = max(width, widths.get(cell, {}).get(pin, 1))
    path = out_dir / "black_boxes.v"
    lines = [f"module {cell};\nendmodule" for cell in sorted(physical)]
    for cell, pins in sorted(widths.items()):
        lines.append(f"module {cell} (" + ", ".join(pins) + ");")
        lines += [f"  input [{width - 1}:0] {pin};" for pin, width in pins.items()]
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return sorted(widths), sorted(physical), path


def testbench(level, module, chains, scan_in, scan_out, settings, shifts, seed):
    period = settings.period
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if module.direction.get(clock) != "input":
            raise Failure(f"{level}: chain clock {clock} is no input port")
    clock_lines = []
    for number, clock in enumerate(clocks):
        # The clocks are asynchronous in shift mode, so each later one is offset by a part of the period.
        phase = period * number * 0.3
        clock_lines.append(f"  logic {clock} = 1'b0;")
        clock_lines.append(f"  initial begin #({phase:.3f}); forever #({period / 2:.3f}) {clock} = ~{clock}; end")

    high = {settings.scan_enable, settings.test_mode} | set(settings.high)
    ports = []
    for port in module.ports:
        direction = module.direction[port]
        if port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif port in clocks:
            value = port
        elif direction == "input":
            value = "'1" if port in high else "'0"
        else:
            value = ""
        ports.append(f"    .{port}({value})")

    generator = random.Random(seed)
    domains = []
    for clock in clocks:
        members = [chain for chain in chains if chain["clock"] == clock]
        count = len(members)
        index_list = ", ".join(str(chain["index"]) for chain in members)
        length_list = ", ".join(str(chain["length"]) for chain in members)
        patterns = "\n".join(
            f"    {clock}_pattern[{number}] = {shifts + 1}'h{generator.getrandbits(shifts + 1):x};"
            for number in range(count))
        domains.append(f"""  // chains on {clock}
  int {clock}_chain [{count}] = '{{{index_list}}};
  int {clock}_length [{count}] = '{{{length_list}}};
  logic [SHIFTS:0] {clock}_pattern [{count}];
  int {clock}_first [{count}];
  int {clock}_early [{count}];
  int {clock}_wrong [{count}];
  bit {clock}_done = 1'b0;

  initial begin
    logic value;
    logic expected;
{patterns}
    for (int k = 0; k < {count}; k++) begin
      scan_in[{clock}_chain[k]] = {clock}_pattern[k][0];
      {clock}_first[k] = -1;
      {clock}_early[k] = 0;
      {clock}_wrong[k] = 0;
    end
    for (int n = 1; n <= SHIFTS; n++) begin
      @(posedge {clock});
      #({period / 4:.3f});
      for (int k = 0; k < {count}; k++) begin
        value = scan_out[{clock}_chain[k]];
        if (!$isunknown(value) && {clock}_first[k] < 0)
          {clock}_first[k] = n;
        if (n < {clock}_length[k]) begin
          if (!$isunknown(value))
            {clock}_early[k]++;
        end else begin
          expected = {clock}_pattern[k][n - {clock}_length[k]] ^ ({clock}_length[k] % 2 == 1);
          if (value !== expected)
            {clock}_wrong[k]++;
        end
      end
      #({period / 4:.3f});
      for (int k = 0; k < {count}; k++)
        scan_in[{clock}_chain[k]] = {clock}_pattern[k][n];
    end
    for (int k = 0; k < {count}; k++)
      $display("SCAN chain %0d clock {clock} length %0d first_known %0d early %0d wrong %0d checked %0d",
               {clock}_chain[k], {clock}_length[k], {clock}_first[k], {clock}_early[k], {clock}_wrong[k],
               SHIFTS - {clock}_length[k] + 1);
    {clock}_done = 1'b1;
  end
""")

    template = (SCRIPTS / "scan_shift_tb.sv.in").read_text()
    replacements = {
        "@SHIFTS@": str(shifts),
        "@CLOCKS@": "\n".join(clock_lines) + "\n",
        "@SCAN_WIDTH@": str(module.width[scan_in]),
        "@LEVEL@": level,
        "@PORTS@": ",\n".join(ports),
        "@DOMAINS@": "\n".join(domains),
        "@DONE@": " && ".join(f"{clock}_done" for clock in clocks),
    }
    for key, value in replacements.items():
        template = template.replace(key, value)
    return template


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching step's chain list")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} and {top}, run in the work folder")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--black-boxes", nargs="*", default=[], help="partitions left empty at this level")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--patterns", type=int, default=64, help="bits checked at every chain's output")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--high", nargs="*", default=["rst_n", "rst_ring_n"], help="other inputs held at 1")
    parser.add_argument("--fault", help="plant the fault in this file into a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    settings = parser.parse_args()

    out_dir = Path(settings.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    report_lines = []

    def report(line=""):
        print(line)
        report_lines.append(line)

    status = 1
    try:
        status = run(settings, out_dir, report)
    except Failure as failure:
        report(f"scan_shift {settings.level}: FAIL, cannot run: {failure}")
    except (IndexError, KeyError, ValueError, OSError) as error:
        report(f"scan_shift {settings.level}: FAIL, cannot run: {type(error).__name__} {error}")
    (out_dir / "scan_shift.rpt").write_text("\n".join(report_lines) + "\n")
    return status


def run(settings, out_dir, report):
    start = time.monotonic()
    for path in [settings.netlist, settings.chains, *settings.macro_models]:
        if not Path(path).is_file():
            raise Failure(f"missing {path}")

    modules = parse_netlist(settings.netlist)
    if settings.level not in modules:
        raise Failure(f"{settings.netlist} has no module {settings.level}")
    module = modules[settings.level]
    for port in (settings.scan_in, settings.scan_out):
        if port not in module.width:
            raise Failure(f"{settings.level} has no port {port}")
    chains = read_chains(settings.chains)
    indices = [chain["index"] for chain in chains]
    traced = trace_chains(module, settings.scan_in, settings.scan_out, indices)

    netlist = settings.netlist
    if settings.fault:
        netlist = str(out_dir / "faulty.v")
        chain, stage, pin, flop = plant_fault(settings.netlist, settings.fault, traced, netlist)
        if chain is None:
            report(f"fault: {pin} of {flop} tied low in {netlist}")
        else:
            report(f"fault: {pin} of stage {stage} of chain {chain} ({flop}) tied low in {netlist}")
        modules = parse_netlist(netlist)
        module = modules[settings.level]
        traced = trace_chains(module, settings.scan_in, settings.scan_out, indices)

    # Simulation
    shifts = max(chain["length"] for chain in chains) + settings.patterns
    models = cell_models(settings.cell_models, out_dir)
    known = set()
    for path in models + settings.macro_models:
        known.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    boxes, physical, box_file = stubs(modules, settings.level, out_dir, known, settings.black_boxes)
    connections = partition_ports(module, boxes, settings.scan_in, settings.scan_out, set(indices)) if boxes else []
    (out_dir / "scan_shift_tb.sv").write_text(testbench(settings.level, module, chains, settings.scan_in,
                                                        settings.scan_out, settings, shifts, settings.seed))
    files = models + [str(Path(path).resolve()) for path in settings.macro_models]
    files += [str(box_file.resolve()), str(Path(netlist).resolve()), str((out_dir / "scan_shift_tb.sv").resolve())]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")
    log = out_dir / "sim.log"
    command = settings.simulator.format(files="files.f", top="scan_shift_tb")
    sim_start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), cwd=out_dir, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=settings.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation timed out after {settings.timeout} s")
    except FileNotFoundError as error:
        raise Failure(f"simulator not found: {error}")
    sim_seconds = time.monotonic() - sim_start

    # Judgement
    results = {}
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"SCAN chain (\d+) clock (\S+) length (\d+) first_known (-?\d+) early (\d+) wrong (\d+) "
                         r"checked (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) if value.lstrip("-").isdigit() else value
                                            for value in match.groups()]
        elif line.strip() == "SCAN END":
            ended = True

    failed = 0
    failed_chains = []
    report(f"scan shift {settings.level}: {len(chains)} chains, {shifts} shifts at {settings.period:g} ns, "
           f"netlist {netlist}")
    if boxes:
        report(f"black boxes: {', '.join(boxes)} (their chains are simulated in their own netlists)")
    if physical:
        report(f"cells without pins, left empty: {', '.join(physical)}")
    report(f"{'chain':>5} {'clock':<9} {'length':>6} {'traced':>6} {'first':>6} {'wrong':>6}  result")
    for chain in chains:
        index = chain["index"]
        trace = traced[index]
        problems = []
        if trace["problem"]:
            problems.append(f"trace: {trace['problem']}")
        elif len(trace["order"]) != chain["length"]:
            problems.append(f"trace: {len(trace['order'])} flops")
        elif trace["inversions"] % 2:
            problems.append("trace: an odd number of inverters between flops")
        if index not in results:
            problems.append("no simulation result")
            first = wrong = "-"
        else:
            _, clock, length, first, early, wrong, checked = results[index]
            if clock != chain["clock"] or length != chain["length"]:
                problems.append("simulation result for another chain")
            if first < 0:
                problems.append("output never known")
            elif early or first != chain["length"]:
                problems.append(f"output known after {first} shifts, not {chain['length']}")
            if wrong:
                problems.append(f"{wrong} of {checked} bits wrong")
        if problems:
            failed += 1
            failed_chains.append(str(index))
        report(f"{index:>5} {chain['clock']:<9} {chain['length']:>6} {len(trace['order']):>6} {first:>6} {wrong:>6}  "
               + ("FAIL " + "; ".join(problems) if problems else "PASS"))
    if boxes:
        report("partition scan ports (traced in the netlist, not simulated here)")
        by_instance = {}
        for index, sink, problem in connections:
            if problem:
                failed += 1
                failed_chains.append(f"port{index}" if index >= 0 else "ports")
                report(f"{index:>5} FAIL {problem}")
            else:
                by_instance.setdefault(sink[0], []).append(index)
        for name, indices_found in sorted(by_instance.items()):
            report(f"{name}: {len(indices_found)} pin pairs from ports {min(indices_found)} to {max(indices_found)}  PASS")
    if code != 0 or not ended:
        report(f"simulator exit {code}, {'ended' if ended else 'did not reach the end'} (see {log})")
        failed = max(failed, 1)
    report(f"failed chains: {' '.join(failed_chains) if failed_chains else 'none'}")
    report(f"simulation {sim_seconds:.0f} s, total {time.monotonic() - start:.0f} s")
    report(f"scan_shift {settings.level}: {'FAIL' if failed else 'PASS'} "
           f"({len(chains) - len([name for name in failed_chains if name.isdigit()])} of {len(chains)} chains pass)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
