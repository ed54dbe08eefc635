#!/usr/bin/env python3
"""Short excerpt of a whole sign-off run for runs/: the verdict of each check, its failures and the figures."""
import argparse
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR|SKIP)\s+(\S+)\s+(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="console output of signoff run")
    parser.add_argument("--run", required=True, help="name of the run in runs/runs.csv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.log).read_text().splitlines()
    header = [line for line in lines if line.startswith("signoff ")]
    verdict = [line for line in lines if line.startswith("SIGNOFF ")]
    figures = [line for line in lines if line.startswith("figures:")]
    if len(header) != 1 or len(verdict) != 1:
        print(f"signoff_excerpt: {args.log} has {len(header)} header and {len(verdict)} verdict lines, not one of each")
        return 1

    checks = []
    for index, line in enumerate(lines):
        match = CHECK.match(line)
        if not match:
            continue
        checks.append(line)
        if match.group(1) in ("FAIL", "OPEN", "ERROR"):
            for detail in lines[index + 1:]:
                if not detail.startswith("        "):
                    break
                if detail.strip().startswith(("fail ", "error ")):
                    checks.append(detail[:220])
    if not checks:
        print(f"signoff_excerpt: no check lines in {args.log}")
        return 1

    text = [f"Excerpt of the whole sign-off run of {args.run}, made by scripts/signoff_excerpt.py from its console output.", ""]
    text += [header[0].split("; logs in")[0], *checks, *figures, verdict[0]]
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"signoff_excerpt: {args.out}, {verdict[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
