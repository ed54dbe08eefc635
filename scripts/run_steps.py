#!/usr/bin/env python3
"""Run named make targets in order, log each, and end with a pass/fail count."""
import os
import subprocess
import sys
import time


def main() -> int:
    steps = sys.argv[1:]
    if not steps:
        print("run_steps: no steps given")
        return 2
    log_dir = os.path.join("build", "ci")
    os.makedirs(log_dir, exist_ok=True)
    passed = []
    failed = []
    for step in steps:
        log_path = os.path.join(log_dir, step + ".log")
        start = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(["make", "--no-print-directory", step], stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"{verdict} {step} ({seconds:.0f} s, log {log_path})", flush=True)
        if result.returncode == 0:
            passed.append(step)
        else:
            failed.append(step)
            with open(log_path) as log:
                tail = log.readlines()[-40:]
            sys.stdout.write("".join("    " + line for line in tail))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
