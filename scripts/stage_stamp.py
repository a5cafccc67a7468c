#!/usr/bin/env python3
"""Write a stage's stamp, the digest of its settings and files, only when it changes."""

import argparse
import hashlib
import os
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as text:
        joined = text.read().replace("\\\n", " ")
    for line in joined.split("\n"):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--vars", default="", help="settings of the stage")
    parser.add_argument("--all-but", default="", help="take every setting but these")
    parser.add_argument("--files", nargs="*", default=[], help="files that the stage reads")
    args = parser.parse_args()

    settings = read_settings(args.config)
    if args.all_but:
        names = sorted(set(settings) - set(args.all_but.split()))
    else:
        names = args.vars.split()
    digest = hashlib.sha256()
    for name in names:
        if name not in settings:
            sys.exit(f"stage_stamp: {name} is not set in {args.config}")
        digest.update(f"{name}={settings[name]}\n".encode())
    for path in args.files:
        with open(path, "rb") as data:
            digest.update(f"{os.path.basename(path)}\n".encode())
            digest.update(hashlib.sha256(data.read()).hexdigest().encode())
    text = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as stamp:
            old = stamp.read()
    if old != text:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp, "w") as stamp:
            stamp.write(text)
        print(f"stage_stamp: {os.path.basename(args.stamp)} changed")


if __name__ == "__main__":
    main()
