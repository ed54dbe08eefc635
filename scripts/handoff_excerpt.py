#!/usr/bin/env python3
"""Write an excerpt of the flat clock reports of both corners, with the run that made them.

The excerpt keeps each partition clock pin against its budget and, on clk, the earliest and latest flop and SRAM clock
pin of each level, and on clk_ring the top's; its head names the reports, the commit and the layout databases. A
report that is missing, cut short or lacks a section fails.
"""
import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))


class ExcerptError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        raise ExcerptError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def sections(path):
    if not path.is_file():
        raise ExcerptError(f"no report at {path}")
    found, name = {}, None
    for line in path.read_text().splitlines():
        if line.startswith("[") and line.endswith("]"):
            name = line[1:-1]
            found[name] = []
        elif name:
            found[name].append(line)
    for name in ("partition_pins", "levels", "end"):
        if name not in found:
            raise ExcerptError(f"{path}: no section [{name}]")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--input", action="append", default=[], help="a layout database the flat run read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    flat = Path(args.flat_dir)
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        written = [flat / f"flat_clock_{corner}.rpt" for corner, _ in CORNERS]
        missing = [str(path) for path in written if not path.is_file()]
        if missing:
            raise ExcerptError(f"no report at {', '.join(missing)}")
        stamp = max(path.stat().st_mtime for path in written)
        when = datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        lines = ["Flat clock report, an excerpt written by scripts/handoff_excerpt.py (make flat-clock-excerpt); do not edit.",
                 f"Made by make flat-timing with FLAT_DIR={args.flat_dir}, whose flat_clock_slow.rpt and flat_clock_fast.rpt",
                 f"were written at {when};",
                 f"excerpt written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')} at commit"
                 f" {commit[:12]}, {'with ' + str(len(changed)) + ' paths of the work tree changed' if changed else 'clean tree'}.",
                 "Layout databases of the build (bytes, first 16 digits of the SHA-256):"]
        for name in args.input:
            path = Path(name)
            if not path.is_file():
                raise ExcerptError(f"no input {path}")
            lines.append(f"  {path} {path.stat().st_size} {sha256(path)[:16]}")
        lines.append("Times in ps from the rising edge at the clock port; ESTIMATE marks an SRAM clock pin (typical view).")
        for corner, tag in CORNERS:
            found = sections(flat / f"flat_clock_{corner}.rpt")
            lines += ["", f"{tag}: partition clock pins against their budgets"]
            lines += [line for line in found["partition_pins"] if not line.startswith("budget_file")]
            lines.append(f"{tag}: earliest and latest clock pin of each level")
            kept = [line for line in found["levels"] if " clk " in line or (" clk_ring " in line and " top " in line)]
            if not kept:
                raise ExcerptError(f"flat_clock_{corner}.rpt: no level line")
            lines += kept
        Path(args.out).write_text("\n".join(lines) + "\n")
    except (ExcerptError, OSError) as error:
        print(f"handoff_excerpt: FAIL {error}")
        return 1
    print(f"handoff_excerpt: {args.out}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
