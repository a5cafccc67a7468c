#!/usr/bin/env python3
"""Fail on timing-constraint warnings in flow logs: a name that matches nothing."""

import argparse
import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*\bnot found\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    found = []
    for path in args.logs:
        try:
            with open(path, errors="replace") as text:
                found += [f"{path}: {line.strip()}" for line in text if UNMATCHED.search(line)]
        except OSError as error:
            sys.exit(f"check_flow_log: {error}")
    for line in found:
        print(line)
    print(f"check_flow_log: {len(found)} constraint(s) match nothing in {len(args.logs)} log(s)")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
