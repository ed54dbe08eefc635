#!/usr/bin/env python3
"""Write design.json and designs/NAME.json from rtl/, tb/files.f and tb/runs.txt (--check compares instead)."""

import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = "rtl/rxu_pkg.sv"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)(?:\s*#\s*\((?:[^;]|\n)*?\)\s*|\s+)(\w+)\s*\(", re.M)

CLOCK = {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}
RING_CLOCK = {"port": "clk_ring", "period_ns": 4.0, "target_ns": 4.0}

LEVELS = {
    "rxu_top": {
        "path": "design.json",
        "clocks": [CLOCK, RING_CLOCK],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": False}],
        "instance": None,
        "hardened": ["rxu_lane", "rxu_desc"],
        "goal": {"figure": "bench_flits_per_cycle", "claimed": None},
    },
    "rxu_lane": {
        "path": "designs/rxu_lane.json",
        "clocks": [CLOCK],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "more_resets": None,
        "instance": "dut.u_lane0",
        "goal": {"figure": None, "claimed": None},
    },
    "rxu_desc": {
        "path": "designs/rxu_desc.json",
        "clocks": [CLOCK],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "more_resets": None,
        "instance": "dut.u_desc",
        "goal": {"figure": None, "claimed": None},
    },
}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl():
    modules = {}
    children = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = strip_comments(path.read_text())
        name = str(path.relative_to(ROOT))
        for module in MODULE.findall(text):
            modules[module] = name
        children[name] = {kind for kind, _ in INSTANCE.findall(text)}
    return modules, children


def level_files(top, modules, children):
    if top not in modules:
        sys.exit(f"gen_design_json: no RTL defines module {top}")
    files = set()
    macros = set()
    pending = [top]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen:
            continue
        seen.add(module)
        if module in modules:
            files.add(modules[module])
            pending.extend(children[modules[module]])
        elif module.startswith(("fakeram", "fakeregfile")):
            macros.add(module)
    ordered = [PACKAGE] + sorted(files - {PACKAGE})
    return ordered, sorted(macros)


def read_files_list():
    path = ROOT / "tb" / "files.f"
    if not path.exists():
        sys.exit("gen_design_json: tb/files.f does not exist yet")
    files, inc, defines = [], [], []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        if line.startswith("+incdir+"):
            inc.extend(part for part in line[len("+incdir+"):].split("+") if part)
        elif line.startswith("+define+"):
            defines.extend(part for part in line[len("+define+"):].split("+") if part)
        elif line.startswith(("rtl/", "tb/models/")):
            continue
        else:
            files.append(line)
    for name in files:
        if not (ROOT / name).exists():
            sys.exit(f"gen_design_json: tb/files.f names {name}, which does not exist")
    return files, inc, defines


def read_runs():
    path = ROOT / "tb" / "runs.txt"
    if not path.exists():
        sys.exit("gen_design_json: tb/runs.txt does not exist yet")
    runs = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            runs.append(line)
    if not runs:
        sys.exit("gen_design_json: tb/runs.txt holds no run")
    return runs


def macro_entry(name):
    model = f"tb/models/{name}.v"
    if not (ROOT / model).exists():
        sys.exit(f"gen_design_json: macro {name} has no model {model}")
    return {"name": name, "model": model}


def main():
    check = sys.argv[1:] == ["--check"]
    stale = []
    modules, children = read_rtl()
    bench_files, bench_inc, bench_defines = read_files_list()
    runs = read_runs()
    top_files, _ = level_files("rxu_top", modules, children)

    for top, level in LEVELS.items():
        files, macros = level_files(top, modules, children)
        bench = {"top": "rxu_tb", "files": [], "inc": bench_inc, "data": ["tests/cases"], "seconds": 40,
                 "plusargs": runs}
        if level["instance"]:
            bench["files"] = [name for name in top_files if name not in files]
            bench["instance"] = level["instance"]
        bench["files"] += bench_files
        if bench_defines:
            bench["defines"] = bench_defines
        design = {
            "generator": "scripts/gen_design_json.py writes this file; edit the generator, not the file",
            "top": top,
            "files": files,
            "inc": [],
            "clocks": level["clocks"],
            "reset": level["reset"],
            "bench": bench,
            "spec": "doc/plan.rst",
            "model": "model/rxu_model.py",
            "macros": [macro_entry(name) for name in macros] + [{"name": name, "model": None} for name in level.get("hardened", [])],
            "platform": "asap7",
            "flow": {"config": f"flow/settings/{top}.mk", "sdc": [f"constraints/{top}.sdc"]},
            "goal": level["goal"],
            "lineage": {"kind": "own", "documents": []},
        }
        if level["more_resets"]:
            design["more_resets"] = level["more_resets"]
        out = ROOT / level["path"]
        text = json.dumps(design, indent=2) + "\n"
        if check:
            if not out.exists() or out.read_text() != text:
                stale.append(level["path"])
            continue
        out.parent.mkdir(exist_ok=True)
        out.write_text(text)
        print(f"gen_design_json: wrote {level['path']} ({len(files)} RTL files, {len(macros)} macros)")
    if stale:
        sys.exit(f"gen_design_json: {', '.join(stale)} differ from the sources; run make design-json")


if __name__ == "__main__":
    main()
