#!/usr/bin/env python3
"""Copy of a block's timing model in which the arcs with SRAM paths are marked as estimates."""

import argparse
import re
import sys

NOTE = "estimate: this arc has a path through or to an SRAM macro, whose timing view is typical only"


def read_ports(path):
    ports = []
    with open(path) as text:
        for line in text:
            if line.strip() and not line.startswith("#"):
                ports.append(line.split()[0])
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("arcs", help="ports with SRAM paths, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    ports = read_ports(args.arcs)
    with open(args.lib) as text:
        lines = text.read().split("\n")

    library = next((index for index, line in enumerate(lines) if re.match(r"\s*library\s*\(", line)), None)
    if library is None:
        sys.exit(f"mark_sram_arcs: no library group in {args.lib}")
    if ports:
        comment = (f"The arcs of {len(ports)} pins have paths through or to an SRAM macro, whose timing view "
                   f"is typical only, so they are estimates: {' '.join(ports)}.")
    else:
        comment = "No arc of this model has a path through or to an SRAM macro."
    line = f'  comment : "{comment}";'
    if re.match(r'\s*comment\s*:', lines[library + 1]):
        lines[library + 1] = line
    else:
        lines.insert(library + 1, line)

    # mark every timing group of each listed pin
    marked = set()
    pin = None
    for index, text in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin = match.group(1)
        elif pin in ports and re.match(r"\s*timing\s*\(\s*\)", text):
            indent = text[:len(text) - len(text.lstrip())]
            lines[index] = f"{indent}/* {NOTE} */\n{text}"
            marked.add(pin)
    unmarked = [port for port in ports if port not in marked]
    if unmarked:
        sys.exit(f"mark_sram_arcs: no timing group for {' '.join(unmarked)} in {args.lib}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"mark_sram_arcs: {args.out}: {len(marked)} pins marked")


if __name__ == "__main__":
    main()
