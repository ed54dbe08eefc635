#!/usr/bin/env python3
"""Four-state reset simulation: no control output of the top or of a partition is unknown after reset."""
import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
CONTROL = re.compile(r"(_valid|_ready|_credit|_err_len)$")


class Failure(Exception):
    pass


def tie_pin(netlists, fault_file, out_dir):
    """'instance NAME pin PIN high|low': a scalar pin of an instance tied off in a copy of its netlist."""
    words = Path(fault_file).read_text().split()
    if len(words) != 5 or words[0] != "instance" or words[2] != "pin" or words[4] not in ("high", "low"):
        raise Failure(f"{fault_file}: expected 'instance NAME pin PIN high|low'")
    name, pin, value = words[1], words[3], "1'b1" if words[4] == "high" else "1'b0"
    copies = []
    tied = 0
    for path in netlists:
        text = Path(path).read_text()
        found = re.search(rf"\s{re.escape(name)}\s+\(", text)
        if found:
            end = text.find(";", found.start())
            changed, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({value})", text[found.start():end])
            if count != 1:
                raise Failure(f"{fault_file}: no pin {pin} on {name}")
            text = text[:found.start()] + changed + text[end:]
            tied += 1
            path = out_dir / f"faulty_{Path(path).parent.name}_{Path(path).name}"
            path.write_text(text)
        copies.append(str(path))
    if tied != 1:
        raise Failure(f"{fault_file}: instance {name} found in {tied} netlists")
    return copies


def module_ports(rtl_dir, name):
    path = Path(rtl_dir) / f"{name}.sv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    start = re.search(rf"^module\s+{name}\b", text, flags=re.M)
    if not start:
        raise Failure(f"{path} has no module {name}")
    header = text[start.start():text.index(");", start.start())]
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif re.match(r"\s*(input|output|inout)\b", line):
            raise Failure(f"{path}: unparsed port line '{line.strip()}'")
    if not ports:
        raise Failure(f"no ports read from {path}")
    return ports


def instances(rtl_dir, top, partitions):
    text = (Path(rtl_dir) / f"{top}.sv").read_text()
    found = re.findall(rf"^\s*({'|'.join(partitions)})\s+(u_\w+)\s*\(", text, flags=re.M)
    if not found:
        raise Failure(f"no partition instances found in {top}")
    return found


def testbench(settings, top_ports, partition_signals):
    lines = ["// Reset X check, written by scripts/reset_xcheck.py", "`timescale 1ns/1ps", "module rxu_reset_tb;",
             f"  import {settings.package}::*;", ""]
    for direction, width, name in top_ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines += ["", f"  {settings.top} dut (.*);", ""]

    lines += [f"  initial begin clk = 1'b0; forever #({settings.main_period / 2:.4f}) clk = ~clk; end",
              f"  initial begin clk_ring = 1'b0; #({settings.ring_period * 0.37:.4f}); "
              f"forever #({settings.ring_period / 2:.4f}) clk_ring = ~clk_ring; end", ""]

    signals = []
    for direction, width, name in top_ports:
        if direction == "output" and CONTROL.search(name):
            domain = "clk_ring" if name.startswith("ring_") else "clk"
            signals.append((name, name, domain))
    signals += partition_signals
    count = len(signals)
    lines += [f"  int unknown [{count}];", f"  realtime first [{count}];", f"  string phase_seen [{count}];",
              f"  bit unknown_at_start [{count}];", f"  int high [{count}];",
              "  string phase = \"\";", "  bit checking = 1'b0;", ""]
    for domain in ("clk", "clk_ring"):
        members = [(number, signal) for number, signal in enumerate(signals) if signal[2] == domain]
        if not members:
            continue
        # the start is sampled before the first edge, to show that every signal starts unknown
        lines.append("  initial begin #0.01;")
        for number, (label, path, _) in members:
            lines.append(f"    unknown_at_start[{number}] = $isunknown({path});")
        lines.append("  end")
        lines.append(f"  always @(negedge {domain}) if (checking) begin")
        for number, (label, path, _) in members:
            lines.append(f"    if ($isunknown({path})) begin if (unknown[{number}] == 0) begin "
                         f"first[{number}] = $realtime; phase_seen[{number}] = phase; end unknown[{number}]++; end")
            lines.append(f"    if (phase != \"reset\" && |{path} === 1'b1) high[{number}]++;")
        lines.append("  end")
        lines.append("")

    idle = []
    for direction, width, name in top_ports:
        if direction != "input" or name in ("clk", "clk_ring"):
            continue
        value = "'1" if name.endswith("_ready") else "'0"
        idle.append(f"    {name} = {value};")
    lines += ["  initial begin"] + idle + [
        f"    for (int k = 0; k < {count}; k++) unknown[k] = 0;",
        "    rst_n = 1'b0;",
        "    rst_ring_n = 1'b0;",
        f"    repeat ({settings.reset_cycles // 2}) @(posedge clk);",
        "    phase = \"reset\";",
        "    checking = 1'b1;",
        f"    repeat ({settings.reset_cycles - settings.reset_cycles // 2}) @(posedge clk);",
        f"    #({settings.main_period * 0.3:.4f});",
        "    rst_n = 1'b1;",
        "    rst_ring_n = 1'b1;",
        "    phase = \"sweep\";",
        f"    repeat ({settings.sweep_cycles}) @(posedge clk);",
        "    phase = \"after\";",
        f"    repeat ({settings.after_cycles}) @(posedge clk);",
        "    @(negedge clk_ring);",
        "    checking = 1'b0;",
    ]
    for number, (label, path, domain) in enumerate(signals):
        lines.append(f"    $display(\"RESET signal {label} clock {domain} unknown %0d first %0.3f phase %s "
                     f"start %0d high %0d\", unknown[{number}], first[{number}], phase_seen[{number}], "
                     f"unknown_at_start[{number}], high[{number}]);")
    lines += ["    $display(\"RESET END\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), signals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--models", nargs="*", default=[], help="memory and cell models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} and {top}, run in the work folder")
    parser.add_argument("--top", default="rxu_top")
    parser.add_argument("--package", default="rxu_pkg")
    parser.add_argument("--partitions", nargs="*", default=["rxu_lane", "rxu_desc"])
    parser.add_argument("--main-period", type=float, default=0.8889)
    parser.add_argument("--ring-period", type=float, default=4.0)
    parser.add_argument("--reset-cycles", type=int, default=64, help="main cycles in reset, checked in the second half")
    parser.add_argument("--sweep-cycles", type=int, default=160, help="main cycles from the release, sweep and synchronizers")
    parser.add_argument("--after-cycles", type=int, default=400, help="main cycles checked after the sweep")
    parser.add_argument("--drop-line", help="file naming an RTL file and a line to drop from a copy of the RTL")
    parser.add_argument("--netlists", nargs="*", default=[], help="gate-level netlists simulated in place of the RTL")
    parser.add_argument("--cell-models", help="folder of the kit's Verilog cell models, with --netlists")
    parser.add_argument("--tie", help="file naming an instance pin to tie off in a copy of the netlists")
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
        report(f"reset_xcheck: FAIL, cannot run: {failure}")
    except (IndexError, KeyError, ValueError, OSError) as error:
        report(f"reset_xcheck: FAIL, cannot run: {type(error).__name__} {error}")
    (out_dir / "reset_xcheck.rpt").write_text("\n".join(report_lines) + "\n")
    return status


def run(settings, out_dir, report):
    start = time.monotonic()
    rtl_dir = Path(settings.rtl)
    sources = sorted(rtl_dir.glob("*.sv"))
    if not sources:
        raise Failure(f"no RTL in {rtl_dir}")
    for path in settings.models:
        if not Path(path).is_file():
            raise Failure(f"missing {path}")

    # Planted fault: one line dropped from a copy of the RTL
    if settings.drop_line:
        wanted = Path(settings.drop_line).read_text().splitlines()
        if len(wanted) != 2:
            raise Failure(f"{settings.drop_line}: expected a file name and a line")
        copy_dir = out_dir / "rtl"
        if copy_dir.exists():
            shutil.rmtree(copy_dir)
        shutil.copytree(rtl_dir, copy_dir)
        target = copy_dir / Path(wanted[0]).name
        text = target.read_text().splitlines(keepends=True)
        hits = [number for number, line in enumerate(text) if line.rstrip("\n") == wanted[1]]
        if len(hits) != 1:
            raise Failure(f"{settings.drop_line}: the line is found {len(hits)} times in {wanted[0]}")
        del text[hits[0]]
        target.write_text("".join(text))
        report(f"fault: line {hits[0] + 1} of {wanted[0]} dropped ('{wanted[1].strip()}')")
        rtl_dir = copy_dir
        sources = sorted(rtl_dir.glob("*.sv"))

    top_ports = module_ports(rtl_dir, settings.top)
    partition_signals = []
    for module, instance in instances(rtl_dir, settings.top, settings.partitions):
        for direction, width, name in module_ports(rtl_dir, module):
            if direction == "output" and CONTROL.search(name):
                partition_signals.append((f"{instance}.{name}", f"dut.{instance}.{name}", "clk"))
    text, signals = testbench(settings, top_ports, partition_signals)
    (out_dir / "rxu_reset_tb.sv").write_text(text)

    package = rtl_dir / f"{settings.package}.sv"
    if settings.netlists:
        # The RTL gives only the ports and the package; the design is the netlists on the kit's cell models.
        sys.path.insert(0, str(Path(__file__).resolve().parent))
        from scan_shift import cell_models
        if not settings.cell_models:
            raise Failure("--netlists needs --cell-models")
        netlists = settings.netlists
        for path in netlists:
            if not Path(path).is_file():
                raise Failure(f"missing {path}")
        if settings.tie:
            netlists = tie_pin(netlists, settings.tie, out_dir)
            report(f"fault: {Path(settings.tie).read_text().strip()} in {', '.join(netlists)}")
        files = [Path(path) for path in cell_models(settings.cell_models, out_dir)]
        files += [package] + [Path(path) for path in settings.models + netlists]
        files += [out_dir / "rxu_reset_tb.sv"]
    else:
        files = [package] + [path for path in sources if path != package]
        files += [Path(path) for path in settings.models] + [out_dir / "rxu_reset_tb.sv"]
    (out_dir / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")

    log = out_dir / "sim.log"
    command = settings.simulator.format(files="files.f", top="rxu_reset_tb")
    sim_start = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(command), cwd=out_dir, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=settings.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation timed out after {settings.timeout} s")
    except FileNotFoundError as error:
        raise Failure(f"simulator not found: {error}")
    sim_seconds = time.monotonic() - sim_start

    results = {}
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"RESET signal (\S+) clock (\S+) unknown (\d+) first (\S+) phase (\S*) ?start (\d) "
                         r"high (\d+)", line)
        if match:
            results[match.group(1)] = (match.group(2), int(match.group(3)), match.group(4), match.group(5),
                                       match.group(6) == "1", int(match.group(7)))
        elif line.strip() == "RESET END":
            ended = True

    design = "netlists " + ", ".join(settings.netlists) if settings.netlists else f"RTL in {rtl_dir}"
    report(f"reset X check of {settings.top} ({design}): {len(signals)} control outputs, reset held {settings.reset_cycles} "
           f"cycles (checked from cycle {settings.reset_cycles // 2}), {settings.sweep_cycles} cycles of release "
           f"and sweep, {settings.after_cycles} after")
    report(f"{'signal':<28} {'clock':<9} {'X at 0':>6} {'high':>5} {'unknown':>7} {'first ns':>9} {'phase':<6} result")
    failed = []
    for label, path, domain in signals:
        if label not in results:
            failed.append(label)
            report(f"{label:<28} {domain:<9} {'-':>6} {'-':>5} {'-':>7} {'-':>9} {'':<6} FAIL no result")
            continue
        clock, unknown, first, phase, at_start, high = results[label]
        if unknown:
            failed.append(label)
        report(f"{label:<28} {clock:<9} {'yes' if at_start else 'no':>6} {high:>5} {unknown:>7} "
               f"{first if unknown else '-':>9} {phase if unknown else '':<6} {'FAIL' if unknown else 'PASS'}")
    if code != 0 or not ended:
        report(f"simulator exit {code}, {'ended' if ended else 'did not reach the end'} (see {log})")
        failed.append("simulator")
    report(f"unknown outputs: {' '.join(failed) if failed else 'none'}")
    report(f"simulation {sim_seconds:.0f} s, total {time.monotonic() - start:.0f} s")
    report(f"reset_xcheck {settings.top}: {'FAIL' if failed else 'PASS'} "
           f"({len(signals) - len([name for name in failed if name != 'simulator'])} of {len(signals)} outputs known)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
