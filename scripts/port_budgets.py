#!/usr/bin/env python3
"""Port budgets of each level from its hand-off SDCs, one row a port."""

import argparse
import csv
import re
import sys

import lef_pins

# Skew that a port allows between the register behind it and the mean clock
# arrival at the level's registers, in ps at the slow and the fast corner.
# The tile's fast window is what its 20 ps hold budget leaves above a 36 ps
# clock-to-output. The top's ports get the window that sign-off holds port
# registers to.
SKEW = {"car_tile": (30, 15), "car_top": (30, 30)}

PORTS = re.compile(r"get_ports \{([^}]*)\}")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def statements(path):
    with open(path) as text:
        joined = text.read().replace("\\\n", " ")
    for line in joined.split("\n"):
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def ports_of(statement):
    # the ports, not a reference pin
    names = []
    for match in PORTS.finditer(statement):
        names += match.group(1).split()
    return names


def read_mode(path):
    delays = {}
    clocks = set()
    asynchronous = {}
    for statement in statements(path):
        command = statement.split()[0]
        if command == "create_clock":
            clocks.update(ports_of(statement))
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(statement.split()[1])
            clock = CLOCK.search(statement)
            words = statement.split()
            sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
            for port in ports_of(statement):
                entry = delays.setdefault(port, {"clock": clock.group(1) if clock else ""})
                for side in sides:
                    entry[side] = value
                entry["mean"] = "-reference_pin" in words
        elif command == "set_max_delay" and "-ignore_clock_latency" in statement.split():
            value = float(statement.split()[-1])
            for port in ports_of(statement):
                asynchronous[port] = value
    return delays, clocks, asynchronous


def natural(pin):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pin.name)]


def number(value):
    if value is None:
        return ""
    return f"{value:.2f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "LEF", "FUNC_SDC", "SHIFT_SDC"))
    parser.add_argument("--header", required=True, help="first line of the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    problems = []
    for name, lef, func_sdc, shift_sdc in args.level:
        block = lef_pins.read(lef)
        func, clocks, asynchronous = read_mode(func_sdc)
        shift, _, _ = read_mode(shift_sdc)
        slow_skew, fast_skew = SKEW[name]
        for port in sorted((pin for pin in block.pins.values() if pin.use == "SIGNAL"), key=natural):
            direction = port.direction.lower()
            if port.name in clocks:
                rows.append([name, port.name, direction, port.name, "clock", "", "", "", "", "", ""])
                continue
            if port.name not in func:
                problems.append(f"{name} {port.name} has no functional budget")
                continue
            budget = func[port.name]
            test = shift.get(port.name, {})
            if port.name in asynchronous:
                kind, skews = f"asynchronous (max delay {number(asynchronous[port.name])})", ["", ""]
            else:
                kind = "mean register clock" if budget["mean"] else "clock edge"
                skews = [slow_skew, fast_skew]
            rows.append([name, port.name, direction, budget["clock"], kind,
                         number(budget.get("max")), number(budget.get("min")),
                         number(test.get("max")), number(test.get("min")), *skews])
        missing = set(func) - set(block.pins)
        problems += [f"{name} SDC names {port}, which the abstract lacks" for port in sorted(missing)]

    for problem in problems:
        print(f"port_budgets: {problem}")
    if problems:
        sys.exit(1)
    with open(args.out, "w", newline="") as out:
        out.write(args.header.rstrip("\n") + "\n")
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["level", "port", "direction", "clock", "counted", "func_max_ps", "func_min_ps",
                        "shift_max_ps", "shift_min_ps", "skew_slow_ps", "skew_fast_ps"])
        table.writerows(rows)
    print(f"port_budgets: {len(rows)} ports")


if __name__ == "__main__":
    main()
