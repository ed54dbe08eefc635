#!/usr/bin/env python3
"""Copy a flat netlist for eqcheck with the named outputs turned into wires, and optionally one gate swapped."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--fault")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in args.port:
        header, listed = re.subn(rf",\s*\\?{re.escape(port)}\b(?=\s*[,)]|\s*$)", "", header)
        body, declared = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body, count=1)
        if listed != 1 or declared != 1:
            sys.exit(f"drop_ports: output {port} is not in the header and declarations of {args.netlist}")

    if args.fault:
        cell, other = args.fault.split("=")
        body, planted = re.subn(rf"^(\s*){re.escape(cell)}(\s)", rf"\g<1>{other}\g<2>", body, count=1, flags=re.M)
        if planted != 1:
            sys.exit(f"drop_ports: no instance of {cell} to replace")

    open(args.copy, "w").write(header + body)


if __name__ == "__main__":
    main()
