#!/usr/bin/env python3
"""Write a level's constraints of one mode as sign-off reads them: the committed SDC with the mode fixed.

Sign-off reads each mode's constraints from the committed SDC with SIGNOFF_MODE set to the mode and the clock tree
taken as built. This writes the same text with the mode selection replaced by the fixed mode and the tree flag set, so
that the file needs no variable from its reader. The port budgets still count from the register nearest the mean
clock arrival, which the SDC picks through sign-off's SDC library when it is read, at each corner anew.

The SDC must select its mode in the one block below, and read no other variable from the environment than the mode
and PARTITION_VIEWS (which sign-off leaves unset); anything else fails, as the copy would then not be exact.
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SELECTION = re.compile(
    r"^set mode func\n"
    r"if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n"
    r"  set mode \$::env\(SIGNOFF_MODE\)\n"
    r"\}\n", re.M)
KNOWN_VARIABLES = {"SIGNOFF_MODE", "PARTITION_VIEWS"}


class SdcError(Exception):
    pass


def fixed(text, mode, source):
    found = SELECTION.findall(text)
    if len(found) != 1:
        raise SdcError(f"{source}: {len(found)} mode selections of the expected form, wanted one")
    variables = set(re.findall(r"::env\((\w+)\)", text)) | set(re.findall(r"\$env\((\w+)\)", text))
    unknown = sorted(variables - KNOWN_VARIABLES)
    if unknown:
        raise SdcError(f"{source}: reads {', '.join(unknown)} from the environment, which a fixed copy can't carry")
    if "clock_tree_built" not in text:
        raise SdcError(f"{source}: never reads ::clock_tree_built, so the tree flag would be set for nothing")
    replacement = (f"# The mode is fixed to {mode} for the hand-off, and the clock tree taken as built, as sign-off reads"
                   " this file.\n"
                   f"set mode {mode}\n"
                   "set ::clock_tree_built 1\n")
    return SELECTION.sub(lambda match: replacement, text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--source", required=True, help="the committed SDC")
    parser.add_argument("--mode", required=True, choices=MODES)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    source = Path(args.source)
    try:
        text = fixed(source.read_text(), args.mode, args.source)
    except (SdcError, OSError) as error:
        print(f"handoff_sdc: FAIL {error}")
        return 1
    header = (f"# {source.stem} constraints in mode {args.mode}, as sign-off reads them.\n"
              f"# Written by scripts/handoff_sdc.py from {args.source} with the mode fixed; do not edit.\n"
              "# Times in ps, capacitances in fF. The port budgets count from the register nearest the mean clock\n"
              "# arrival, which sign-off's SDC library (sourced below) picks when the file is read, at each corner anew.\n")
    Path(args.out).write_text(header + text)
    print(f"handoff_sdc: {args.out} from {args.source} in mode {args.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
