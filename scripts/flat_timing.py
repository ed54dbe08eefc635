#!/usr/bin/env python3
"""Hold the flat timing reports of both corners to the clock, slack and parasitics limits."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import settings  # noqa: E402

INSERTION_MAX = 595.0
SKEW_MAX = 100.0
PIN_WINDOW = 25.0
PARTITIONS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_desc")
SPEF_NAMES = PARTITIONS + ("rxu_top",)
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# Unloaded drivers (unused carry outputs, unused SRAM read bits) have no wire to extract and are only counted.
UNMATCHED_MAX = 0
LOADED_UNANNOTATED_MAX = 0
PARTIAL_MAX = 0

SECTIONS = ("link", "spef", "setup", "hold", "insertion", "partition_pins", "constraints", "excerpts", "end")
NUMBER = r"(-?\d+(?:\.\d+)?)"
KEY_LINES = {
    "head": [("corner", re.compile(r"^flat_timing corner (slow|fast)$")),
             ("top_netlist", re.compile(r"^top_netlist (\S+)$"))],
    "link": [("empty_box", re.compile(r"^empty_box (\S+)$")),
             ("empty_boxes", re.compile(r"^empty_boxes (\d+)$"))],
    "spef": [("before", re.compile(r"^drivers_before_spef (\d+)$")),
             ("spef", re.compile(r"^spef (\S+) file (\S+) unmatched (\d+) limited (\d+) annotated (-?\d+) partial (-?\d+)$")),
             ("unloaded", re.compile(r"^unannotated_unloaded_drivers (\d+)$")),
             ("loaded", re.compile(r"^unannotated_loaded_drivers (\d+)$")),
             ("partial", re.compile(r"^partially_unannotated_drivers (\d+)$")),
             ("detail", re.compile(r"^  \S.*$"))],
    "setup": [("worst", re.compile(rf"^setup_worst {NUMBER} from (\S+) to (\S+) sram ([01])$")),
              ("sram_paths", re.compile(r"^setup_sram_paths (\d+) of (\d+)$")),
              ("tns", re.compile(rf"^setup_tns_text tns max {NUMBER}$"))],
    "hold": [("worst", re.compile(rf"^hold_worst {NUMBER} from (\S+) to (\S+) sram ([01])$")),
             ("sram_paths", re.compile(r"^hold_sram_paths (\d+) of (\d+)$")),
             ("tns", re.compile(rf"^hold_tns_text tns min {NUMBER}$"))],
    "insertion": [("unmeasured", re.compile(r"^unmeasured (\S+) falling_edge (\d+) level_sensitive (\d+) no_arrival (\d+)$")),
                  ("pins", re.compile(r"^pins (\S+) flops (\d+) srams (\d+)$")),
                  ("late", re.compile(rf"^insertion (\S+) late_(max|min) {NUMBER} at (\S+) sram ([01])$")),
                  ("early_min", re.compile(rf"^insertion (\S+) early_min {NUMBER}$")),
                  ("skew", re.compile(rf"^skew (\S+) {NUMBER}$"))],
    "partition_pins": [("pin", re.compile(rf"^partition_pin (\S+)/clk early {NUMBER} late {NUMBER}$"))],
    "constraints": [("unconstrained", re.compile(r"^unconstrained_endpoints (\d+)$")),
                    ("detail", re.compile(r"^  .*$"))],
}


class ReportError(Exception):
    pass


def parse(path):
    """Key lines of one corner's report by section; any line outside the excerpts must match a known form."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    found = {"head": {}}
    section = "head"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        heading = re.match(r"^\[(\w+)\]$", line)
        if heading:
            section = heading.group(1)
            if section not in SECTIONS:
                raise ReportError(f"{path}:{number}: unknown section [{section}]")
            if section in found:
                raise ReportError(f"{path}:{number}: section [{section}] twice")
            found[section] = {}
            continue
        if section in ("excerpts", "end"):
            continue
        for key, pattern in KEY_LINES[section]:
            match = pattern.match(line)
            if match:
                found[section].setdefault(key, []).append(match.groups())
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line in [{section}]: {line!r}")
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        raise ReportError(f"{path}: no section {', '.join('[' + name + ']' for name in missing)}")
    if "excerpts" in found and not re.search(r"slack \((MET|VIOLATED)\)", path.read_text()):
        raise ReportError(f"{path}: the excerpts hold no path")
    return found


def one(report, section, key, path):
    rows = report[section].get(key, [])
    if len(rows) != 1:
        raise ReportError(f"{path}: [{section}] has {len(rows)} '{key}' lines, wanted one")
    return rows[0]


BUDGET_TARGET = re.compile(r"^target (slow|fast) (-?\d+(?:\.\d+)?)$")
BUDGET_PIN = re.compile(r"^pin (\S+) (slow|fast) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$")


def read_budgets(path):
    """Clock-pin budgets of every partition instance at both corners, from the committed budgets file."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"budgets {path}: {error.strerror}") from None
    budgets = {}
    for line in lines:
        if not line.strip() or line.startswith("#") or BUDGET_TARGET.match(line):
            continue
        match = BUDGET_PIN.match(line)
        if not match:
            raise ReportError(f"budgets {path}: unparsed line: {line}")
        name, corner, value, _ = match.groups()
        budgets[(name, corner)] = float(value)
    for name in PARTITIONS:
        for corner in CORNER_NAMES:
            if (name, corner) not in budgets:
                raise ReportError(f"budgets {path}: no {corner} budget for {name}")
    return budgets


class Results:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def info(self, name, detail):
        self.lines.append(f"INFO {name}: {detail}")


def judge(corner, path, report, results, budgets):
    tag = CORNER_NAMES[corner]
    results.info(f"report {tag}", f"{path}, top netlist {one(report, 'head', 'top_netlist', path)[0]}")

    # link
    boxes = int(one(report, "link", "empty_boxes", path)[0])
    names = " ".join(row[0] for row in report["link"].get("empty_box", []))
    results.check(f"link {tag}", boxes == 0, f"{boxes} cells of no library or module, other than fill and taps {names}".rstrip())

    # parasitics
    spefs = {}
    for name, file, unmatched, limited, annotated, partial in report["spef"].get("spef", []):
        if name in spefs:
            raise ReportError(f"{path}: SPEF of {name} read twice")
        spefs[name] = (file, int(unmatched), int(limited), int(annotated))
    for name in SPEF_NAMES:
        if name not in spefs:
            raise ReportError(f"{path}: no SPEF read for {name}")
        file, unmatched, limited, annotated = spefs[name]
        passed = unmatched <= UNMATCHED_MAX and limited == 0 and annotated > 0
        detail = f"{file}: {unmatched} unmatched names (at most {UNMATCHED_MAX}), {annotated} drivers annotated"
        if limited:
            detail += ", warnings cut off by the message limit"
        results.check(f"spef {name} {tag}", passed, detail)
    loaded = int(one(report, "spef", "loaded", path)[0])
    partial = int(one(report, "spef", "partial", path)[0])
    unloaded = int(one(report, "spef", "unloaded", path)[0])
    results.check(f"annotation {tag}", loaded <= LOADED_UNANNOTATED_MAX and partial <= PARTIAL_MAX,
                  f"{loaded} loaded drivers without parasitics (at most {LOADED_UNANNOTATED_MAX}), "
                  f"{partial} partly annotated (at most {PARTIAL_MAX}); {unloaded} unloaded drivers without any")

    # slack
    for kind, judged in (("setup", corner == "slow"), ("hold", corner == "fast")):
        slack, start, end, sram = one(report, kind, "worst", path)
        through, counted = one(report, kind, "sram_paths", path)
        tns = one(report, kind, "tns", path)[0]
        detail = f"worst {float(slack):.2f} ps from {start} to {end}, TNS {float(tns):.2f} ps"
        if sram == "1":
            detail += ", an estimate: the path touches an SRAM"
        if judged:
            results.check(f"{kind} {tag}", float(slack) >= 0.0, detail)
        else:
            results.info(f"{kind} {tag}", detail + ", not judged at this corner")
        results.info(f"{kind} {tag} SRAM", f"{through} of the {counted} worst paths start or end at an SRAM, "
                                          "and their figures are estimates on typical views")

    # insertion delay and skew
    unmeasured = {row[0]: tuple(int(count) for count in row[1:]) for row in report["insertion"].get("unmeasured", [])}
    pins = {row[0]: (int(row[1]), int(row[2])) for row in report["insertion"].get("pins", [])}
    late = {(row[0], row[1]): (float(row[2]), row[3], row[4]) for row in report["insertion"].get("late", [])}
    skews = {row[0]: float(row[1]) for row in report["insertion"].get("skew", [])}
    for clock in ("clk", "clk_ring"):
        if clock not in unmeasured or clock not in pins or (clock, "max") not in late or (clock, "min") not in late \
                or clock not in skews:
            raise ReportError(f"{path}: [insertion] lacks figures of {clock}")
        falling, latches, missing = unmeasured[clock]
        results.check(f"clock pins {clock} {tag}", falling + latches + missing == 0 and sum(pins[clock]) > 0,
                      f"{pins[clock][0]} flops and {pins[clock][1]} SRAM pins, {falling} falling-edge and "
                      f"{latches} level-sensitive pins that this run cannot measure, {missing} pins without arrival")
        high, high_pin, high_sram = late[(clock, "max")]
        low, low_pin, low_sram = late[(clock, "min")]
        estimate = " (an SRAM pin, an estimate)"
        insertion = f"latest {high:.2f} ps at {high_pin}{estimate if high_sram == '1' else ''}"
        skew = f"{skews[clock]:.2f} ps, from {low:.2f} ps at {low_pin}{estimate if low_sram == '1' else ''}"
        if clock == "clk":
            results.check(f"insertion {clock} {tag}", high <= INSERTION_MAX, f"{insertion}, at most {INSERTION_MAX:.0f}")
            results.check(f"skew {clock} {tag}", skews[clock] <= SKEW_MAX, f"{skew}, at most {SKEW_MAX:.0f}")
        else:
            results.info(f"insertion {clock} {tag}", insertion)
            results.info(f"skew {clock} {tag}", skew)

    # partition clock pins
    arrivals = {row[0]: (float(row[1]), float(row[2])) for row in report["partition_pins"].get("pin", [])}
    for name in PARTITIONS:
        if name not in arrivals:
            raise ReportError(f"{path}: no arrival at {name}/clk")
        early, late_arrival = arrivals[name]
        target = budgets[(name, corner)]
        worst = max(abs(early - target), abs(late_arrival - target))
        results.check(f"clock pin {name} {tag}", worst <= PIN_WINDOW,
                      f"early {early:.2f} ps, late {late_arrival:.2f} ps, budget {target:.1f} ps, "
                      f"{worst:.2f} ps off (at most {PIN_WINDOW:.0f})")

    unconstrained = int(one(report, "constraints", "unconstrained", path)[0])
    results.info(f"unconstrained endpoints {tag}", f"{unconstrained}, not judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="report of the SS run")
    parser.add_argument("--fast", required=True, help="report of the FF run")
    parser.add_argument("--budgets", help="clock-pin budgets (default: the top's CLOCK_BUDGETS)")
    args = parser.parse_args()

    results = Results()
    budgets_path = args.budgets or str(ROOT / settings.load("rxu_top").get("CLOCK_BUDGETS", ""))
    try:
        budgets = read_budgets(budgets_path)
    except ReportError as error:
        results.check("budgets", False, str(error))
        print("\n".join(results.lines))
        print(f"flat-timing: {results.failed} failed")
        return 1
    results.info("budgets", budgets_path)
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        try:
            report = parse(path)
            found = one(report, "head", "corner", path)[0]
            if found != corner:
                raise ReportError(f"{path}: a {found} report given as the {corner} one")
            judge(corner, path, report, results, budgets)
        except ReportError as error:
            results.check(f"report {CORNER_NAMES[corner]}", False, str(error))

    print("\n".join(results.lines))
    print(f"flat-timing: {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
