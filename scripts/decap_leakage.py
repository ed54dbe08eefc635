#!/usr/bin/env python3
"""Static leakage of the kit's decap cells from its transistor netlists, and a level's decap leakage and fill area."""
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
DECAP_SIZES = (1, 2, 4, 6, 10)
DECAP_CELLS = [f"DECAPx{size}_ASAP7_75t_{flavour}" for flavour in FLAVOURS for size in DECAP_SIZES]
REFERENCE_CELLS = ["INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_SL"]
SUPPLY_LIBERTY = "asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz"
ROW_HEIGHT = 0.27
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
DECAP_CELL = re.compile(r"^DECAP")
CELL_FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
# The netlists name the rails VDD and VSS in every cell.
SUPPLY_PIN = "VDD"
GROUND_PIN = "VSS"
# A decap's cross-coupled gates must settle within this share of the supply of their own rail.
STATE_MARGIN = 0.05
# The VDD branch current of an operating point moves in steps of 0.11 pA (2^-43 A) with the solver's tolerances,
# while the VSS branch, whose nodes sit at 0 V, keeps seven digits. A decap has no other pin, so its figure is read
# on VSS, and the two rails must agree within this gap.
KCL_GAP_ABSOLUTE = 0.5e-12
KCL_GAP_RELATIVE = 0.02
# Currents of a few pA need abstol well under the default 1 pA. A tighter reltol as well left the NAND2 operating
# point with its stack node floating unsolved.
TOLERANCES = ".options abstol=1e-15 vntol=1e-9"
NGSPICE_TIMEOUT = 120


class RunError(Exception):
    pass


# Kit and platform
def kit_paths(args):
    kit = Path(args.kit) if args.kit else Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
    paths = {
        "kit": kit,
        "models": kit / "models" / "ngspice" / f"7nm_{args.corner}.pm",
        "osdi": kit / "models" / "osdi" / "bsimcmg.osdi",
        "netlists": {flavour: kit / "netlist" / f"asap7sc7p5t_28_{flavour}.cdl" for flavour in FLAVOURS},
    }
    for key in ("models", "osdi"):
        if not paths[key].is_file():
            raise RunError(f"no {key} file {paths[key]}")
    return paths


def platform_dir(args):
    if args.platform:
        platform = Path(args.platform)
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise RunError("FLOW_HOME is not set and no --platform given, so the kit's Liberty and LEF cannot be found")
    if not platform.is_dir():
        raise RunError(f"no platform folder {platform}")
    return platform


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# Liberty
def liberty_attribute(text, name, path):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
    if not match:
        raise RunError(f"{path}: no {name}")
    return match.group(1).strip()


def power_unit(text, path):
    unit = liberty_attribute(text, "leakage_power_unit", path)
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([munpf]?W)", unit)
    if not match:
        raise RunError(f"{path}: unparsed leakage_power_unit {unit}")
    return float(match.group(1)) * POWER_UNITS[match.group(2)]


def supply_conditions(platform, corner):
    path = platform / "lib" / "NLDM" / SUPPLY_LIBERTY.format(corner=corner)
    if not path.is_file():
        raise RunError(f"no Liberty {path}")
    with open_text(path) as handle:
        text = handle.read()
    voltage = float(liberty_attribute(text, "nom_voltage", path))
    temperature = float(liberty_attribute(text, "nom_temperature", path))

    # The default operating conditions must agree with the nominal ones.
    default = liberty_attribute(text, "default_operating_conditions", path)
    group = liberty_group(text, f"operating_conditions ({default})", path)
    if (float(liberty_attribute(group, "voltage", path)) != voltage
            or float(liberty_attribute(group, "temperature", path)) != temperature):
        raise RunError(f"{path}: operating conditions {default} differ from nom_voltage and nom_temperature")
    return {"voltage": voltage, "temperature": temperature, "liberty": path}


def liberty_group(text, header, path):
    start = re.search(rf"^\s*{re.escape(header)}\s*\{{", text, re.M)
    if not start:
        raise RunError(f"{path}: no group {header}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise RunError(f"{path}: group {header} is not closed")


def child_groups(text, keyword):
    """Yield the bodies of the groups KEYWORD (...) { } at the top of TEXT."""
    pattern = re.compile(rf"(?<![\w]){keyword}\s*\(([^)]*)\)\s*\{{")
    depth = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(text, index)
            if match:
                body_start = match.end()
                inner = 1
                position = body_start
                while inner and position < len(text):
                    inner += {"{": 1, "}": -1}.get(text[position], 0)
                    position += 1
                yield match.group(1).strip(), text[body_start:position - 1]
                index = position
                continue
        index += 1


def liberty_leakage(platform, corner, cell):
    """Leakage states of CELL from the one Liberty of CORNER that holds it, in W, with the cell's input pins."""
    found = []
    for path in sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*")):
        with open_text(path) as handle:
            text = handle.read()
        if re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text, re.M):
            found.append((path, text))
    if len(found) != 1:
        raise RunError(f"{cell} is in {len(found)} Liberty files of corner {corner}, not exactly one")
    path, text = found[0]
    unit = power_unit(text, path)
    body = liberty_group(text, f"cell ({cell})", path)

    inputs = [name for name, pin in child_groups(body, "pin")
              if re.search(r"direction\s*:\s*input\s*;", pin)]
    states = []
    average = None
    for _, group in child_groups(body, "leakage_power"):
        related = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", group)
        value = re.search(r"value\s*:\s*\"?([-+0-9.eE]+)", group)
        if not related or not value:
            raise RunError(f"{path}: {cell} has a leakage_power group without value or related_pg_pin")
        if related.group(1) != SUPPLY_PIN:
            continue
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        if when:
            states.append((when.group(1), float(value.group(1)) * unit))
        else:
            average = float(value.group(1)) * unit
    if not states or average is None:
        raise RunError(f"{path}: {cell} has no leakage states or no unconditional leakage on {SUPPLY_PIN}")
    return {"liberty": path, "inputs": inputs, "states": states, "average": average}


def parse_when(when, cell):
    """Pin levels of a Liberty when condition that is a product of literals, as {pin: 0 or 1}."""
    levels = {}
    for literal in when.strip().strip("()").split("*"):
        match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", literal)
        if not match:
            raise RunError(f"{cell}: unparsed when condition {when}")
        levels[match.group(2)] = 0 if match.group(1) else 1
    return levels


# Netlists and models
def read_subcircuit(path, cell):
    if not path.is_file():
        raise RunError(f"no netlist {path}")
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    pins = None
    devices = []
    for line in lines:
        tokens = line.split()
        if not tokens:
            continue
        keyword = tokens[0].upper()
        if pins is None:
            if keyword == ".SUBCKT" and len(tokens) > 1 and tokens[1] == cell:
                pins = tokens[2:]
            continue
        if keyword == ".ENDS":
            break
        if tokens[0].startswith("*"):
            continue
        if keyword[0] != "M" or len(tokens) < 6:
            raise RunError(f"{path}: {cell} holds an element that is not a transistor: {line.strip()}")
        devices.append({"name": tokens[0], "nodes": tokens[1:5], "model": tokens[5],
                        "parameters": [token for token in tokens[6:] if "=" in token]})
    if pins is None:
        raise RunError(f"{path}: no subcircuit {cell}")
    if not devices:
        raise RunError(f"{path}: {cell} holds no transistor")
    return {"pins": pins, "devices": devices, "netlist": path}


def model_names(path):
    return {match.group(1) for match in re.finditer(r"^\.model\s+(\S+)", path.read_text(), re.M | re.I)}


def subcircuit_text(cell, subcircuit):
    # The OSDI model takes instances named N, and BSIM-CMG has no W: the fin count sets the width.
    lines = [f".subckt {cell} {' '.join(subcircuit['pins'])}"]
    for device in subcircuit["devices"]:
        parameters = [parameter for parameter in device["parameters"] if not parameter.lower().startswith("w=")]
        lines.append(f"N{device['name']} {' '.join(device['nodes'])} {device['model']} {' '.join(parameters)}")
    lines.append(".ends")
    return "\n".join(lines)


# Simulation
def ngspice_version():
    try:
        result = subprocess.run(["ngspice", "--version"], capture_output=True, text=True, timeout=30)
    except FileNotFoundError:
        raise RunError("ngspice is not installed")
    match = re.search(r"ngspice-(\S+)", result.stdout)
    if not match:
        raise RunError("unparsed ngspice --version")
    return match.group(1)


class Simulator:
    def __init__(self, paths, conditions, folder):
        self.paths = paths
        self.conditions = conditions
        self.folder = Path(folder)
        self.runs = 0
        self.ignored = set()
        self.models = model_names(paths["models"])
        (self.folder / ".spiceinit").write_text(f"osdi {paths['osdi']}\n")

        # Gate tunnelling off, for the channel-only figure
        self.no_tunnelling = self.folder / "models_igcmod0.pm"
        text = paths["models"].read_text()
        switched, count = re.subn(r"\bigcmod\s*=\s*1\b", "igcmod  = 0", text)
        if count == 0:
            raise RunError(f"{paths['models']}: no igcmod = 1 to switch off")
        self.no_tunnelling.write_text(switched)

    def run(self, cell, subcircuit, levels, nodeset, probes, tunnelling=True):
        """Operating point of CELL with pins at LEVELS (0 or 1): the currents drawn from VDD and sunk to VSS in A,
        and the voltages of PROBES."""
        for device in subcircuit["devices"]:
            if device["model"] not in self.models:
                raise RunError(f"{cell}: model {device['model']} is not in {self.paths['models']}")
        voltage = self.conditions["voltage"]
        connections = []
        sources = [f"Vsupply supply 0 {voltage}", "Vground ground 0 0"]
        for pin in subcircuit["pins"]:
            if pin == SUPPLY_PIN:
                connections.append("supply")
            elif pin == GROUND_PIN:
                connections.append("ground")
            elif pin in levels:
                connections.append(f"pin_{pin}")
                sources.append(f"Vpin_{pin} pin_{pin} 0 {voltage * levels[pin]}")
            else:
                connections.append(f"pin_{pin}")
        models = self.paths["models"] if tunnelling else self.no_tunnelling
        deck = [
            f"* static leakage of {cell}",
            f'.include "{models}"',
            f".temp {self.conditions['temperature']}",
            TOLERANCES,
            subcircuit_text(cell, subcircuit),
            f"Xcell {' '.join(connections)} {cell}",
            *sources,
        ]
        if nodeset:
            deck.append(".nodeset " + " ".join(f"v(xcell.{node})={value * voltage}" for node, value in nodeset.items()))
        vectors = ["i(vsupply)", "i(vground)"] + [f"v({node})" for node in probes]
        deck += [".control", "op", "print " + " ".join(vectors), ".endc", ".end", ""]

        self.runs += 1
        name = f"run{self.runs}"
        (self.folder / f"{name}.sp").write_text("\n".join(deck))
        try:
            result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=self.folder, capture_output=True, text=True,
                                    timeout=NGSPICE_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise RunError(f"{cell}: ngspice timed out after {NGSPICE_TIMEOUT} s")
        output = result.stdout + result.stderr
        (self.folder / f"{name}.log").write_text(output)
        output_lines = [line.strip() for line in output.splitlines() if line.strip()]
        errors = [index for index, line in enumerate(output_lines) if re.match(r"(Error|.*error:)", line)]
        if result.returncode != 0 or errors:
            detail = " ".join(output_lines[errors[0]:errors[0] + 3]) if errors else f"exit {result.returncode}"
            raise RunError(f"{cell}: ngspice failed ({detail})")
        self.ignored.update(re.findall(r"unrecognized parameter \((\w+)\) - ignored", output))

        values = {}
        for vector in vectors:
            match = re.search(rf"^{re.escape(vector)}\s*=\s*(\S+)", output, re.M | re.I)
            if not match:
                raise RunError(f"{cell}: no {vector} in the ngspice output")
            try:
                values[vector] = float(match.group(1))
            except ValueError:
                raise RunError(f"{cell}: unparsed {vector} = {match.group(1)}")
        currents = {"supply": -values["i(vsupply)"], "ground": values["i(vground)"]}
        # Without gate tunnelling a decap's transistors carry no current at all, so zero is a result there.
        if tunnelling and not (currents["supply"] > 0 and currents["ground"] > 0):
            raise RunError(f"{cell}: VDD current {currents['supply']:.4g} A, VSS current {currents['ground']:.4g} A, "
                           "not a leakage from VDD to VSS")
        return currents, {node: values[f"v({node})"] for node in probes}


# Cells
def flavour_of(cell):
    match = CELL_FLAVOUR.search(cell)
    if not match:
        raise RunError(f"{cell} is not a cell of the R, L or SL library")
    return match.group(1)


def decap_leakage(simulator, cell):
    subcircuit = read_subcircuit(simulator.paths["netlists"][flavour_of(cell)], cell)

    # Cross-coupled state: each internal gate node at the rail that turns its transistor on
    wanted = {}
    for device in subcircuit["devices"]:
        gate = device["nodes"][1]
        if gate in subcircuit["pins"]:
            continue
        level = 1 if device["model"].startswith("nmos") else 0
        wanted[gate] = None if wanted.get(gate, level) != level else level
    wanted = {node: level for node, level in wanted.items() if level is not None}
    probes = [f"xcell.{node}" for node in wanted]

    if sorted(subcircuit["pins"]) != sorted([SUPPLY_PIN, GROUND_PIN]):
        raise RunError(f"{cell}: a decap cell has pins {' '.join(subcircuit['pins'])}, not only the rails")
    currents, voltages = simulator.run(cell, subcircuit, {}, wanted, probes)
    current = currents["ground"]
    gap = currents["supply"] - current
    if abs(gap) > KCL_GAP_ABSOLUTE + KCL_GAP_RELATIVE * current:
        raise RunError(f"{cell}: VDD current {currents['supply']:.4g} A and VSS current {current:.4g} A disagree")
    voltage = simulator.conditions["voltage"]
    for node, level in wanted.items():
        settled = voltages[f"xcell.{node}"]
        if abs(settled - level * voltage) > STATE_MARGIN * voltage:
            raise RunError(f"{cell}: gate node {node} settled at {settled:.3f} V, not at the rail that turns it on")
    channel = simulator.run(cell, subcircuit, {}, wanted, [], tunnelling=False)[0]["ground"]
    fins = {kind: sum(fin_count(device, cell) for device in subcircuit["devices"] if device["model"].startswith(kind))
            for kind in ("nmos", "pmos")}
    models = sorted({device["model"] for device in subcircuit["devices"]})
    return {"cell": cell, "current": current, "gap": gap, "channel": channel, "fins": fins, "models": models,
            "netlist": subcircuit["netlist"]}


def fin_count(device, cell):
    for parameter in device["parameters"]:
        name, _, value = parameter.partition("=")
        if name.lower() == "nfin":
            return int(float(value))
    raise RunError(f"{cell}: transistor {device['name']} has no nfin")


def reference_leakage(simulator, platform, corner, cell):
    liberty = liberty_leakage(platform, corner, cell)
    subcircuit = read_subcircuit(simulator.paths["netlists"][flavour_of(cell)], cell)
    outputs = [pin for pin in subcircuit["pins"] if pin not in liberty["inputs"] + [SUPPLY_PIN, GROUND_PIN]]
    voltage = simulator.conditions["voltage"]
    states = []
    for when, liberty_power in liberty["states"]:
        levels = parse_when(when, cell)
        unknown = set(levels) - set(subcircuit["pins"])
        missing = set(liberty["inputs"]) - set(levels)
        if unknown or missing:
            raise RunError(f"{cell}: when {when} does not set exactly the netlist's input pins")
        inputs = {pin: level for pin, level in levels.items() if pin in liberty["inputs"]}
        currents, voltages = simulator.run(cell, subcircuit, inputs, {}, [f"pin_{pin}" for pin in outputs])
        current = currents["supply"]

        # The simulated outputs must be the ones the condition names
        for pin in outputs:
            if pin in levels and abs(voltages[f"pin_{pin}"] - levels[pin] * voltage) > STATE_MARGIN * voltage:
                raise RunError(f"{cell}: output {pin} at {voltages[f'pin_{pin}']:.3f} V under {when}")
        states.append({"when": when, "current": current, "power": current * voltage, "liberty": liberty_power})
    return {"cell": cell, "states": states, "average": liberty["average"], "liberty": liberty["liberty"]}


# Level counts
def def_counts(path):
    if not path.is_file():
        raise RunError(f"no DEF {path}")
    counts = Counter()
    declared = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if tokens[0] != "-" or len(tokens) < 3:
                raise RunError(f"{path}: unparsed component {' '.join(tokens)}")
            counts[tokens[2]] += 1
    if declared is None:
        raise RunError(f"{path}: no COMPONENTS section")
    if not inside or sum(counts.values()) != declared:
        raise RunError(f"{path}: COMPONENTS declares {declared}, {sum(counts.values())} read")
    return counts


def table_counts(path):
    if not path.is_file():
        raise RunError(f"no count table {path}")
    counts = Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)", text)
        if not match:
            raise RunError(f"{path}:{number}: unparsed line {line.strip()}")
        counts[match.group(1)] += int(match.group(2))
    if not counts:
        raise RunError(f"{path}: no cell counted")
    return counts


def cell_widths(platform):
    widths = {}
    paths = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        raise RunError(f"no cell LEF under {platform / 'lef'}")
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", path.read_text(), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                widths[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return widths


# Reports
def header_lines(paths, conditions, version):
    return [
        f"# Static leakage at {conditions['corner']}: {conditions['voltage']:g} V, {conditions['temperature']:g} C "
        f"(nom_voltage and nom_temperature of {conditions['liberty'].name})",
        f"# Netlists {paths['kit'] / 'netlist'}/asap7sc7p5t_28_{{R,L,SL}}.cdl, models {paths['models']}, "
        f"BSIM-CMG by OSDI, ngspice {version}",
        "# Power is the static current from VDD times VDD at a DC operating point. A decap's current is read on its",
        "# VSS branch, which equals the VDD current but is free of the VDD branch's roundoff (column 'gap').",
    ]


def cell_report(args, paths, platform, conditions, simulator, version):
    lines = header_lines(paths, conditions, version)
    decaps = [decap_leakage(simulator, cell) for cell in DECAP_CELLS]
    references = [reference_leakage(simulator, platform, args.corner, cell) for cell in args.reference]

    lines += ["", "## Decap cells", "",
              f"{'cell':<24} {'models':<20} {'fins n/p':>9} {'I_VDD pA':>10} {'P nW':>10} {'gap pA':>8} "
              f"{'no tunnel pA':>13} {'nW/um2':>8}"]
    widths = cell_widths(platform)
    for decap in decaps:
        power = decap["current"] * conditions["voltage"] * 1e9
        width, height = widths.get(decap["cell"], (None, None))
        density = f"{power / (width * height):8.5f}" if width else f"{'no LEF':>8}"
        lines.append(f"{decap['cell']:<24} {'/'.join(decap['models']):<20} "
                     f"{decap['fins']['nmos']:>4}/{decap['fins']['pmos']:<4} {decap['current'] * 1e12:10.3f} "
                     f"{power:10.5f} {decap['gap'] * 1e12:8.3f} {decap['channel'] * 1e12:13.4f} {density}")
    lines += ["", "gap: VDD branch less VSS branch. no tunnel: the same operating point with the cards' gate tunnelling",
              "switched off (igcmod = 0). nW/um2: over the LEF area."]

    lines += ["", "## Reference cells against Liberty", "",
              f"{'cell':<24} {'state':<14} {'I_VDD pA':>10} {'ngspice nW':>11} {'Liberty nW':>11} {'ratio':>7}"]
    for reference in references:
        for state in reference["states"]:
            lines.append(f"{reference['cell']:<24} {state['when']:<14} {state['current'] * 1e12:10.3f} "
                         f"{state['power'] * 1e9:11.5f} {state['liberty'] * 1e9:11.5f} "
                         f"{state['power'] / state['liberty']:7.3f}")
        mean = sum(state["power"] for state in reference["states"]) / len(reference["states"])
        lines.append(f"{reference['cell']:<24} {'mean':<14} {'':>10} {mean * 1e9:11.5f} "
                     f"{reference['average'] * 1e9:11.5f} {mean / reference['average']:7.3f}")
    sources = sorted({reference["liberty"].name for reference in references})
    lines += ["", f"Liberty: {', '.join(sources)}, leakage_power groups related to {SUPPLY_PIN} "
              "(the state-free group against the mean of the states)."]
    return lines


def level_report(args, paths, platform, conditions, simulator, version):
    source = Path(args.def_file or args.counts)
    counts = def_counts(source) if args.def_file else table_counts(source)
    fill = {cell: count for cell, count in counts.items() if FILL_CELL.match(cell)}
    if not fill:
        raise RunError(f"{source}: no FILLER or DECAP cell, so there is no fill to report")
    widths = cell_widths(platform)
    areas = {}
    for cell in fill:
        if cell not in widths:
            raise RunError(f"{cell} is not in the kit's cell LEFs")
        width, height = widths[cell]
        if abs(height - ROW_HEIGHT) > 1e-9:
            raise RunError(f"{cell} is {height} um high, not one row of {ROW_HEIGHT} um")
        areas[cell] = width * ROW_HEIGHT

    lines = header_lines(paths, conditions, version)
    lines += [f"# Cells counted from {source}", "",
              f"{'cell':<24} {'count':>8} {'P nW/cell':>10} {'P nW':>10} {'area um2':>10}"]
    decap_power = 0.0
    decap_count = 0
    decap_area = 0.0
    decaps = sorted((cell for cell in fill if DECAP_CELL.match(cell)),
                    key=lambda cell: (DECAP_CELLS.index(cell) if cell in DECAP_CELLS else len(DECAP_CELLS), cell))
    for cell in decaps:
        power = decap_leakage(simulator, cell)["current"] * conditions["voltage"] * 1e9
        decap_power += power * fill[cell]
        decap_count += fill[cell]
        decap_area += areas[cell] * fill[cell]
        lines.append(f"{cell:<24} {fill[cell]:>8} {power:10.5f} {power * fill[cell]:10.3f} "
                     f"{areas[cell] * fill[cell]:10.3f}")
    filler_count = sum(count for cell, count in fill.items() if not DECAP_CELL.match(cell))
    fill_area = sum(areas[cell] * count for cell, count in fill.items())
    if decap_count == 0:
        lines.append("(no decap cell placed)")
    lines += [
        "",
        f"decap cells: {decap_count}",
        f"decap leakage: {decap_power:.3f} nW",
        f"decap area: {decap_area:.3f} um2",
        f"filler cells: {filler_count}",
        f"fill area (FILLER and DECAP): {fill_area:.3f} um2",
        f"decap share of fill area: {100 * decap_area / fill_area:.1f} %",
    ]
    blocks = sorted(cell for cell in counts if cell not in widths)
    if blocks:
        lines += ["", "Blocks, whose own fill is in their own reports: "
                  + ", ".join(f"{cell} ({counts[cell]})" for cell in blocks)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", help="ASAP7 kit folder (default $PDK_ROOT/asap7, or /opt/pdk/asap7)")
    parser.add_argument("--platform", help="ASAP7 platform with lib/NLDM and lef (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--corner", default="TT", choices=("TT", "FF", "SS"))
    parser.add_argument("--reference", action="append", help="cell to compare with Liberty (default INVx1 R, L, SL)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", help="sum the decap leakage and fill area of this DEF")
    source.add_argument("--counts", help="the same from a table of cell name and count")
    parser.add_argument("--output", help="write the report here instead of to standard output")
    parser.add_argument("--keep", help="run ngspice in this folder and keep its decks and logs")
    args = parser.parse_args()
    args.reference = args.reference or REFERENCE_CELLS

    started = time.monotonic()
    try:
        paths = kit_paths(args)
        platform = platform_dir(args)
        conditions = supply_conditions(platform, args.corner)
        conditions["corner"] = args.corner
        version = ngspice_version()
        with tempfile.TemporaryDirectory(prefix="decap_leakage.") as folder:
            if args.keep:
                folder = args.keep
                Path(folder).mkdir(parents=True, exist_ok=True)
            simulator = Simulator(paths, conditions, folder)
            report = level_report if (args.def_file or args.counts) else cell_report
            lines = report(args, paths, platform, conditions, simulator, version)
    except RunError as error:
        print(f"decap_leakage: cannot run: {error}", file=sys.stderr)
        return 1

    lines += ["", f"Model parameters that the simulator ignored: {', '.join(sorted(simulator.ignored)) or 'none'}",
              f"ngspice runs: {simulator.runs}, {time.monotonic() - started:.1f} s"]
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
