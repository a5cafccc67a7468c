#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, digest, run and commit."""

import argparse
import csv
import hashlib
import os
import subprocess
import sys


def commit(project):
    try:
        head = subprocess.run(["git", "-C", project, "rev-parse", "HEAD"],
                              check=True, capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", project, "status", "--porcelain"],
                                check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: no commit for {project}: {error}")
    return head + ("-dirty" if status.strip() else "")


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    revision = commit(args.project)
    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.abspath(path) != os.path.abspath(args.out):
                files.append(os.path.relpath(path, args.folder))
    if not files:
        sys.exit(f"manifest: {args.folder} is empty")

    with open(args.out, "w", newline="") as out:
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["file", "bytes", "sha256", "run", "commit"])
        for name in sorted(files):
            path = os.path.join(args.folder, name)
            table.writerow([name, os.path.getsize(path), digest(path), args.run, revision])
    print(f"manifest: {len(files)} files, run {args.run}, commit {revision}")


if __name__ == "__main__":
    main()
