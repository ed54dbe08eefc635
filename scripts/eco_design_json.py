#!/usr/bin/env python3
"""Write the design files of the ECO's sources: the tree's design.json and designs/*.json with every RTL, testbench
and case path moved into the patched copy, and the runs of its testbench."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def moved(path, source):
    if path.startswith(("rtl/", "tb/", "model/", "tests/")):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project's root")
    args = parser.parse_args()
    source = args.source.rstrip("/")
    runs_file = ROOT / source / "tb" / "runs.txt"
    if not runs_file.is_file():
        sys.exit(f"eco_design_json: no {runs_file}")
    runs = [line.split("#")[0].strip() for line in runs_file.read_text().splitlines() if line.split("#")[0].strip()]
    if not runs:
        sys.exit(f"eco_design_json: {runs_file} holds no run")
    for name in ("design.json", "designs/rxu_lane.json", "designs/rxu_desc.json"):
        design = json.loads((ROOT / name).read_text())
        design["generator"] = "scripts/eco_design_json.py writes this file from the tree's own"
        design["files"] = [moved(path, source) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [moved(path, source) for path in bench["files"]]
        bench["data"] = [moved(path, source) for path in bench["data"]]
        bench["plusargs"] = runs
        design["model"] = moved(design["model"], source)
        for macro in design["macros"]:
            if macro["model"]:
                macro["model"] = moved(macro["model"], source)
        for path in design["files"] + bench["files"]:
            if not (ROOT / path).is_file():
                sys.exit(f"eco_design_json: {name} names {path}, which the copy lacks")
        out = ROOT / source / name
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco_design_json: wrote {source}/{name}")


if __name__ == "__main__":
    main()
