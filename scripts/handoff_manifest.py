#!/usr/bin/env python3
"""Write the hand-off folder's README.txt and MANIFEST.txt.

README.txt says what each file is, and lists what the build's logs warned of and which checks of the flat timing
failed, as read from the folder itself. MANIFEST.txt lists every file of the folder with its size and SHA-256, the
commit that built it (git rev-parse HEAD) and whether the work tree differed from that commit, and the layout
databases that the views were written from. A file that can't be read, or a repository that can't be asked, fails.
"""
import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LEVELS = {"rxu_lane": "partition, four instances u_lane0 to u_lane3 in rxu_top (u_lane2 and u_lane3 mirrored MY)",
          "rxu_desc": "partition, one instance u_desc in rxu_top",
          "rxu_top": "the top, which holds the five partition instances"}

README = """\
RXU hand-off views
==================

Written by `make handoff` (mk/handoff.mk) from the routed levels of the build; MANIFEST.txt lists every file with
its size, SHA-256 and the commit that built it. Times are in ps, capacitances in fF, lengths in um.

Levels
{levels}

Each level's folder
  NAME.gds             the layout; the top's is its merged final GDS, with the partitions' layouts at their places.
                       The SRAMs (fakeram_*, fakeregfile_*) have no layout in the kit and stay empty cells.
  NAME.lef             abstract. A partition's is the one the top was built on: layers closed but for the pins'
                       edge, the top's M6 corridors and the M6 supply straps. The top's is written from its final
                       database for the tile: M1 to M7 closed but for the pins' edge (M5 north and south, M6 west)
                       and its M7 supply straps; read back in the layout tool and checked against flow/pins.map
                       (run/lef_check.rpt).
  NAME.v               the routed netlist, fill, decap and tap cells included.
  NAME_slow.lib        timing view at SS (slow), NAME_typical.lib at TT, NAME_fast.lib at FF: each written in a
                       run of its own from the level's constraints without the driving-cell lines, in the
                       flow's mode (scan enable and test mode free, so that their arcs are in the view), on the
                       delivered SPEF. The SRAMs have typical views only; they are read at every corner.
  NAME.spef            extracted parasitics. The flow has one set of extraction rules for every corner (the kit's
                       rcx_patterns.rules), so this one SPEF serves SS, TT and FF. The top's is the one the flat
                       timing run extracted and read.
  NAME_func.sdc        the constraints of each mode as sign-off reads them: the committed SDC with the mode fixed
  NAME_shift.sdc       and the clock tree taken as built (scripts/handoff_sdc.py). The port budgets count from the
                       register nearest the mean clock arrival, which the file picks through sign-off's SDC library
                       (/opt/signoff/sdc.tcl) when it is read, at each corner anew. Each copy was read back in the
                       layout tool and resolved to the same constraints as the committed SDC read in its mode
                       (run/sdc_<level>_<mode>.cmp, at SS).
  NAME_spares.txt      the spare cells of the islands, tie cells included: instance, cell, lower-left corner, width
                       and height in um in the level's own frame, orientation, island and whether a metal-only
                       change has used it, listed from the final database (scripts/check_spares.py). The used ones
                       are those of flow/spares_used.txt. The free ones have their inputs on the island's tie nets
                       and their outputs open; the RXU plan (Spare cells and metal-only ECOs) says how a change
                       uses them.
  NAME.sdc             (partitions) the committed constraints that hold the port budgets; the mode comes from
                       SIGNOFF_MODE (func, shift or the flow's own).

rxu_top also holds
  budgets.txt          each partition's port budgets by group, and each partition clock pin's latency budget at
                       SS and FF (scripts/handoff_budgets.py).
  clock_budgets.txt    the clock-pin budget file of the constraints, copied as it is.
  rxu_top_spares_all.txt
                       every spare cell of the top and of each partition instance in the top's frame: instance
                       path (u_lane2/spare_05_flop_1), cell, lower-left corner, width and height in um, orientation,
                       island and the used mark. A partition's cells are placed through its instance's origin and
                       orientation in the top's database, and every cell was found at its box and orientation in
                       rxu_top.gds (run/spare_frame.rpt).
  flat/                the flat timing of both levels with every level's parasitics, one corner a run:
                       flat_slow.rpt, flat_fast.rpt and the check of both (flat_check.rpt); flat_paths_*.rpt, the
                       worst paths of each boundary group; flat_clock_*.rpt, every partition clock pin against its
                       budget and the earliest and latest flop and SRAM clock pin of each level. Figures at an SRAM
                       clock pin and paths that start or end at an SRAM are marked as estimates (typical views).

run/                   the logs of every run of the layout tool in this build, the constraints each view read, the
                       read-back of the top's LEF and its check, and the check of each SDC copy. They name the
                       files at .new/ in this folder, where the build wrote them before it moved them up.

What the build's logs warned of (each distinct warning once, with the first log that gave it)
{warnings}

Flat timing checks that failed (rxu_top/flat/flat_check.rpt)
{flat_failures}
"""


class ManifestError(Exception):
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
        raise ManifestError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def warnings(folder):
    seen = {}
    for log in sorted((folder / "run").glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            match = re.search(r"\[WARNING ([A-Z]+-\d+)\](.*)", line)
            if match and match.group(1) not in seen:
                seen[match.group(1)] = f"  {match.group(1)}{match.group(2)} ({log.name})"
    return "\n".join(seen.values()) or "  none"


def flat_failures(folder):
    report = folder / "rxu_top" / "flat" / "flat_check.rpt"
    if not report.is_file():
        raise ManifestError(f"no flat timing check at {report}")
    lines = report.read_text().splitlines()
    if not lines or not re.match(r"^flat-timing: \d+ failed$", lines[-1]):
        raise ManifestError(f"{report} has no closing count")
    failed = [f"  {line}" for line in lines if line.startswith("FAIL")]
    return "\n".join(failed + [f"  {lines[-1]}"]) if failed else f"  none ({lines[-1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--input", action="append", default=[], help="a layout database the views were written from")
    args = parser.parse_args()
    folder = Path(args.folder)
    try:
        if not folder.is_dir():
            raise ManifestError(f"no folder {folder}")
        levels = "\n".join(f"  {name:<20} {text}" for name, text in LEVELS.items())
        (folder / "README.txt").write_text(README.format(levels=levels, warnings=warnings(folder),
                                                         flat_failures=flat_failures(folder)))
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line.strip()]
        lines = ["# RXU hand-off manifest, written by scripts/handoff_manifest.py; do not edit.",
                 f"commit {commit}",
                 f"tree {'dirty' if changed else 'clean'}: {len(changed)} paths differ from the commit"]
        lines += [f"  {line}" for line in changed]
        lines.append(f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}")
        lines.append("inputs (size, SHA-256, path)")
        for name in args.input:
            path = Path(name)
            if not path.is_file():
                raise ManifestError(f"no input {path}")
            lines.append(f"  {path.stat().st_size} {sha256(path)} {path}")
        files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
        if not files:
            raise ManifestError(f"{folder} holds no file")
        total = sum(path.stat().st_size for path in files)
        lines.append(f"files {len(files) + 1} ({len(files)} listed below and this manifest), {total} bytes listed")
        lines.append("size sha256 path")
        for path in files:
            lines.append(f"{path.stat().st_size} {sha256(path)} {path.relative_to(folder)}")
        (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    except (ManifestError, OSError) as error:
        print(f"handoff_manifest: FAIL {error}")
        return 1
    print(f"handoff_manifest: {folder / 'MANIFEST.txt'}, {len(files) + 1} files, {total} bytes listed, commit {commit}"
          f"{' (dirty tree)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
