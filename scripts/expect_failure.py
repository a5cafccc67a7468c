#!/usr/bin/env python3
"""Run each bad case's command and require that it fails with the expected text."""

import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="folder of cases, each with a command and an expect file")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = sorted(entry.path for entry in os.scandir(args.cases) if entry.is_dir())
    if not cases:
        sys.exit(f"expect_failure: no cases in {args.cases}")
    passed = failed = 0
    for case in cases:
        with open(os.path.join(case, "command")) as text:
            command = text.read().strip()
        with open(os.path.join(case, "expect")) as text:
            expected = text.read().strip()
        run = subprocess.run(command, shell=True, cwd=root, capture_output=True, text=True)
        output = run.stdout + run.stderr
        good = run.returncode != 0 and expected in output
        print(f"{'PASS' if good else 'FAIL'} {os.path.basename(case)}: exit {run.returncode}, "
              f"{'says' if expected in output else 'does not say'} '{expected}'")
        if not good:
            print(output[-2000:])
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
