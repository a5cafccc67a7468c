#!/usr/bin/env python3
"""Power, flops, clock tree and hold buffers of one sign-off run, as text tables."""

import argparse
import collections
import glob
import json
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
HOLD = re.compile(r"^hold\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
WORKLOAD_CLOCK = re.compile(r"the workload \S+ runs (\S+) at ([0-9.]+) ns")

# Large register groups of both levels. A flop takes the first pattern that
# matches its name, and the rest are grouped by their unit.
FLOP_GROUPS = [
    ("MAC column registers", r"^u_mac\.g_column\["),
    ("MAC neuron sums", r"^u_mac\.(g_neuron\[|sum\[)"),
    ("layer windows", r"^u_(feature|luma)\.window\["),
    ("line-buffer staging", r"^u_(feature|luma)\.(gather|stored_word|history|carry)\["),
    ("map fetch", r"^u_map\."),
    ("weights", r"^u_config\.g_weight\["),
    ("biases", r"^u_config\.g_bias\["),
    ("crossbar", r"^u_crossbar\."),
    ("generator", r"^u_generator\."),
    ("distributor FIFOs", r"^u_distributor\.g_stripe\[\d+\]\.u_fifo\."),
    ("distributor", r"^u_distributor\."),
    ("merger FIFOs", r"^u_merger\.g_receiver\["),
    ("merger", r"^u_merger\."),
    ("LUT registers", r"^u_regs\.g_lut\["),
]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def read_report(folder):
    with open(need(os.path.join(folder, "report.json"))) as text:
        report = json.load(text)
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    blocks = {match.group(1): float(match.group(2))
              for note in power.get("notes", []) for match in [BLOCK_NOTE.search(note)] if match}
    periods = {match.group(1): float(match.group(2))
               for item in power.get("items", []) for match in [WORKLOAD_CLOCK.search(item.get("text", ""))] if match}
    return figures, blocks, periods


def read_instances(path):
    instances = {}
    with open(need(path)) as text:
        header = text.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                instances[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    rates = {}
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot read {line.strip()[:120]!r}")
    if not rates:
        fail(f"{path}: no activity")
    return rates


def read_def(path):
    masters, port_directions, nets, clock_nets = {}, {}, {}, set()
    section, statement, head = None, [], None
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-" and statement:
                fail(f"{path}:{number}: a statement starts before the last one ended")
            if not statement and words[0] != "-":
                fail(f"{path}:{number}: cannot read {line.strip()[:120]!r}")
            statement.append(line)
            if section == "NETS":
                if head is None and "+" in line:
                    head = "".join(statement)
                    head = head[:head.index("+")]
                use = re.search(r"\+ USE (\w+)", line)
                if use and use.group(1) == "CLOCK":
                    clock_nets.add(statement[0].split()[1].replace("\\", ""))
            if not line.rstrip().endswith(";"):
                continue
            first = statement[0].split()
            name = first[1].replace("\\", "")
            if section == "COMPONENTS":
                if len(first) < 3:
                    fail(f"{path}:{number}: component without a master")
                masters[name] = first[2]
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", " ".join(statement))
                if not direction:
                    fail(f"{path}:{number}: pin {name} without a direction")
                port_directions[name] = direction.group(1)
            else:
                body = head if head is not None else "".join(statement).rstrip().rstrip(";")
                nets[name] = [(instance.replace("\\", ""), pin.replace("\\", ""))
                              for instance, pin in TERMINAL.findall(body[body.index(first[1]) + len(first[1]):])]
            statement, head = [], None
    if not masters or not nets:
        fail(f"{path}: no components or nets")
    return masters, port_directions, nets, clock_nets


def read_lef(path, sizes, outputs, name=None):
    macro = pin = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = name or words[1], None
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif pin and words[:2] == ["END", pin]:
                pin = None


def read_lefs(folder, extra):
    sizes, outputs = {}, collections.defaultdict(set)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        glob.glob(os.path.join(lef_dir, "fakeram_*.lef"))
    if not paths:
        fail(f"no LEF under {lef_dir}")
    for path in paths:
        read_lef(path, sizes, outputs)
    for path in glob.glob(os.path.join(folder, "macros", "*", "signoff_view.lef")):
        read_lef(path, sizes, outputs, os.path.basename(os.path.dirname(path)))
    for path in extra:
        read_lef(need(path), sizes, outputs)
    return sizes, outputs


class Netlist:
    def __init__(self, masters, port_directions, nets, outputs):
        self.masters = masters
        self.driver, self.sinks = {}, collections.defaultdict(list)
        self.pin_net, self.out_nets = {}, collections.defaultdict(list)
        for net, terminals in nets.items():
            for instance, pin in terminals:
                if instance == "PIN":
                    if port_directions.get(pin) == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))
                    continue
                if instance not in masters:
                    fail(f"net {net} names {instance}, which is no component")
                self.pin_net[instance, pin] = net
                if pin in outputs[masters[instance]]:
                    self.driver[net] = (instance, pin)
                    self.out_nets[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))
        self.in_nets = collections.defaultdict(list)
        for (instance, pin), net in self.pin_net.items():
            if net not in self.out_nets[instance]:
                self.in_nets[instance].append((pin, net))


def register_name(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


def unit_name(name, levels):
    parts = re.split(r"[./]", name)[:levels]
    return ".".join(re.sub(r"\[.*", "", part.split("$")[0]) for part in parts)


def trace_clocks(netlist, blocks, clock_nets):
    """Clock cells by root and buffer level, and the clock of each register."""
    roots = sorted(pin for net in clock_nets for instance, pin in [netlist.driver.get(net, (None, None))]
                   if instance == "PIN")
    if not roots:
        fail("no clock port drives a clock net")
    cells, sinks = {}, {}
    for root in roots:
        queue = collections.deque([(root, 0, False)])
        while queue:
            net, level, gated = queue.popleft()
            for instance, pin in netlist.sinks.get(net, []):
                master = netlist.masters.get(instance, "")
                if instance == "PIN" or instance in cells or instance in sinks:
                    continue
                if FLOP.match(master) or master.startswith("fakeram") or master in blocks:
                    sinks[instance] = (root, gated)
                elif master.startswith("ICG"):
                    cells[instance] = (root, level, gated)
                    queue.extend((out, level, True) for out in netlist.out_nets[instance])
                else:
                    cells[instance] = (root, level + 1, gated)
                    queue.extend((out, level + 1, gated) for out in netlist.out_nets[instance])
    return roots, cells, sinks


def attribute_units(netlist, instances, clock_cells, blocks):
    """Level-2 unit of each instance: its own name, else the registers it feeds."""
    units = {}
    for name, (cell, *_) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if re.search(r"[./]", name):
            units[name] = unit_name(name, 2)
        elif name in clock_cells:
            units[name] = "(clock tree)"
        elif name.startswith("spare_"):
            units[name] = "(spare cells)"
        elif cell in blocks:
            units[name] = "(hardened blocks)"
    for step in ("back", "forward"):
        frontier = list(units)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                if step == "back":
                    nets = [net for _, net in netlist.in_nets[instance]]
                    neighbours = [netlist.driver.get(net, ("PIN", None))[0] for net in nets]
                else:
                    neighbours = [sink for net in netlist.out_nets[instance] for sink, _ in netlist.sinks[net]]
                vote = units[instance]
                if vote == "(hardened blocks)":
                    vote = "(block inputs)" if step == "back" else "(block outputs)"
                for neighbour in neighbours:
                    if neighbour != "PIN" and neighbour in instances and neighbour not in units:
                        votes[neighbour][vote] += 1
            for instance, counter in votes.items():
                units[instance] = max(sorted(counter), key=counter.get)
            frontier = list(votes)
    for name, (cell, *_) in instances.items():
        if not PHYSICAL.match(cell):
            units.setdefault(name, "(unattributed)")
    return units


def table(title, header, rows, note=None):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    if note:
        print(note)


class Run:
    """One sign-off folder, read and traced."""

    def __init__(self, args):
        self.folder = args.folder
        self.rows = args.rows
        self.figures, self.block_power, periods = read_report(self.folder)
        counted = set(self.block_power)
        for entry in args.block:
            cell, _, power = entry.partition("=")
            try:
                self.block_power[cell] = float(power)
            except ValueError:
                fail(f"--block {entry} is not CELL=MW")
        self.sizes, self.outputs = read_lefs(self.folder, args.lef)
        self.instances = read_instances(os.path.join(self.folder, "power", "instances.tsv"))
        self.rates = read_activity(os.path.join(self.folder, "activity", "activity.tcl"))
        self.masters, port_directions, nets, clock_nets = read_def(os.path.join(self.folder, "layout", "final.def"))
        for name, (cell, *_) in self.instances.items():
            if self.masters.get(name) != cell:
                fail(f"{name} ({cell}) of instances.tsv is not so in the DEF")
            if cell not in self.sizes:
                fail(f"{cell} has no LEF size")
        self.blocks = {cell for cell, *_ in self.instances.values() if cell in self.block_power}
        unknown = {cell for cell, *_ in self.instances.values() if not re.match(r"^[A-Z]", cell)
                   and not cell.startswith("fakeram") and cell not in self.blocks}
        if unknown:
            fail(f"no power of its own run for {', '.join(sorted(unknown))} in report.json (see --block)")

        self.netlist = Netlist(self.masters, port_directions, nets, self.outputs)
        self.roots, self.clock_cells, self.clock_sinks = trace_clocks(self.netlist, self.blocks, clock_nets)
        self.frequency = {}
        for root in self.roots:
            if root not in periods:
                fail(f"report.json gives no workload period of {root}")
            self.frequency[root] = 1e9 / periods[root]

        self.classes = collections.defaultdict(list)
        for name, (cell, *_) in self.instances.items():
            if not PHYSICAL.match(cell):
                self.classes[self.cell_class(name, cell)].append(name)
        self.total = sum(values[4] for values in self.instances.values())
        blocks = self.classes["hardened blocks (own runs)"]
        self.block_total = sum(self.block_power[self.instances[name][0]] for name in blocks)
        self.counted_total = sum(self.block_power[self.instances[name][0]] for name in blocks
                                 if self.instances[name][0] in counted)
        self.allowance = self.figures["power_mw"] - self.total - self.counted_total
        if self.allowance < -0.01:
            fail(f"the instances add up to more than power_mw ({self.total:.3f} mW)")
        self.units = attribute_units(self.netlist, self.instances, self.clock_cells, self.blocks)

    def cell_class(self, name, cell):
        if cell in self.blocks:
            return "hardened blocks (own runs)"
        if cell.startswith("fakeram"):
            return "SRAM macro model"
        if FLOP.match(cell):
            return "flops"
        if cell.startswith("ICG"):
            return "clock gates (ICG)"
        if name in self.clock_cells:
            return "clock-tree buffers/inverters"
        if BUFFER.match(cell):
            return "other buffers/inverters"
        return "other combinational"

    def power_row(self, label, names):
        sums = [sum(self.instances[name][index] for name in names) for index in range(1, 5)]
        area = sum(self.sizes[self.instances[name][0]] for name in names)
        return [label, len(names), f"{area:.1f}", *(f"{value:.3f}" for value in sums),
                f"{100 * sums[3] / self.total:.1f}"]

    def rate(self, pin):
        if pin not in self.rates:
            fail(f"activity.tcl has no {pin}")
        return self.rates[pin]


POWER_HEADER = ["internal", "switching", "leakage", "total mW", "% of instances"]


def print_groups(run):
    figures, power = run.figures, run.figures["power_mw"]
    sram_model = sum(run.instances[name][4] for name in run.classes["SRAM macro model"])
    rows = [[name, f"{figures[key]:.3f}", f"{100 * figures[key] / power:.1f}"] for name, key in [
        ("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]]
    rows += [[f"  {name}", f"{value:.3f}", f"{100 * value / power:.1f}"] for name, value in [
        ("SRAM macro model", sram_model), ("hardened blocks (own runs)", run.block_total),
        ("SRAM allowance", run.allowance)]]
    rows += [[name, f"{figures[key]:.3f}", f"{100 * figures[key] / power:.1f}"] for name, key in [
        ("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")]]
    rows.append(["total (power_mw)", f"{power:.3f}", "100.0"])
    note = "Groups include their leakage. Internal, switching and leakage leave out the blocks and the allowance."
    if run.counted_total != run.block_total:
        note += (f"\nThis report.json leaves the blocks out, and with the given {run.block_total:.3f} mW of their "
                 f"own runs the level comes to {power + run.block_total - run.counted_total:.3f} mW.")
    table(f"1. Power groups of report.json, mW ({run.folder})", ["group", "mW", "%"], rows, note)

    order = ["flops", "clock gates (ICG)", "clock-tree buffers/inverters", "other buffers/inverters",
             "other combinational", "SRAM macro model", "hardened blocks (own runs)"]
    rows = [run.power_row(label, run.classes[label]) for label in order if run.classes[label]]
    rows.append(run.power_row("all instances", [name for label in order for name in run.classes[label]]))
    clock_group = sum(run.instances[name][4]
                      for name in run.classes["clock gates (ICG)"] + run.classes["clock-tree buffers/inverters"])
    note = (f"Clock gates and clock-tree cells add up to {clock_group:.3f} mW against the clock group's "
            f"{figures['clock_power_mw']:.3f} mW. Block rows hold 0 here, their own runs add {run.block_total:.3f} mW.")
    odd = sorted({run.masters[name] for name in run.clock_cells
                  if not BUFFER.match(run.masters[name]) and not run.masters[name].startswith("ICG")})
    if odd:
        note += f"\nClock-tree cells that are no buffer or inverter: {', '.join(odd)}."
    table("1. Instances by class (instances.tsv, LEF area)", ["class", "cells", "area um2"] + POWER_HEADER, rows, note)

    rows = []
    for name in sorted(run.classes["SRAM macro model"]):
        root = run.clock_sinks.get(name, (None,))[0]
        if root is None:
            fail(f"no clock reaches {name}")
        clock, enable = run.rate(f"{name}.clk"), run.rate(f"{name}.ce_in")
        rows.append([name, run.instances[name][0], f"{run.instances[name][1]:.3f}", f"{run.instances[name][4]:.3f}",
                     f"{100 * clock[0] / 2 / run.frequency[root]:.1f}", f"{100 * enable[1]:.2f}"])
    table("1. SRAM macros (instances.tsv, activity.tcl)",
          ["instance", "cell", "internal", "total mW", "clock on %", "ce_in high %"], rows)


def print_units(run):
    named = sum(1 for name in run.units if re.search(r"[./]", name))
    for levels in (1, 2):
        members = collections.defaultdict(list)
        for name, unit in run.units.items():
            members[unit if unit.startswith("(") else ".".join(unit.split(".")[:levels])].append(name)
        ranked = sorted(members, key=lambda unit: -sum(run.instances[name][4] for name in members[unit]))
        rows = []
        for unit in ranked[:run.rows]:
            row = run.power_row(unit, members[unit])
            flops = sum(1 for name in members[unit] if FLOP.match(run.instances[name][0]))
            rows.append(row[:2] + [flops] + row[2:])
        note = (f"{named} instances carry a hierarchical name. The other {len(run.units) - named} take the unit of "
                "the registers they feed (else of their drivers), which is an estimate.")
        table(f"2. Units at level {levels}, the {len(rows)} largest of {len(ranked)}",
              ["unit", "cells", "flops", "area um2"] + POWER_HEADER, rows, note if levels == 1 else None)


def flop_row(run, label, names):
    changes, opens, gated = [], [], 0
    for name in names:
        root, is_gated = run.clock_sinks.get(name, (None, False))
        gated += is_gated
        if root is None:
            continue
        outputs = [f"{name}.{pin}" for pin in run.outputs[run.instances[name][0]] if f"{name}.{pin}" in run.rates]
        if not outputs:
            fail(f"activity.tcl has no output pin of {name}")
        changes.append(max(run.rates[pin][0] for pin in outputs) / run.frequency[root])
        opens.append(run.rate(f"{name}.CLK")[0] / 2 / run.frequency[root])
    power = f"{sum(run.instances[name][4] for name in names):.3f}"
    if not changes:
        return [label, len(names), gated, power, "-", "-", "-", "-"]
    return [label, len(names), gated, power, f"{100 * sum(opens) / len(opens):.2f}",
            f"{100 * sum(changes) / len(changes):.3f}", f"{100 * max(changes):.3f}",
            sum(1 for value in changes if value == 0)]


def print_flops(run):
    flops = run.classes["flops"]
    groups = collections.defaultdict(list)
    for name in flops:
        label = next((label for label, pattern in FLOP_GROUPS if re.match(pattern, name)), None)
        if label is None:
            label = "spare flops" if name.startswith("spare_") else f"other {unit_name(name, 1)}"
        groups[label].append(name)
    gated = sum(1 for name in flops if run.clock_sinks.get(name, (None, False))[1])
    unclocked = sum(1 for name in flops if name not in run.clock_sinks)
    header = ["group", "flops", "gated", "mW", "clock on %", "Q change % mean", "Q change % max", "never change"]
    rows = [flop_row(run, label, groups[label]) for label in sorted(groups, key=lambda label: -len(groups[label]))]
    rows.append(flop_row(run, "all flops", flops))
    table("3. Flops by group", header, rows,
          f"{gated} of {len(flops)} flops take a clock through a clock gate, {len(flops) - gated - unclocked} "
          f"do not, {unclocked} are on no clock (spares). Estimate: a Q pin's toggle rate over its clock's "
          "frequency is the share of cycles in which the flop changes, a lower bound of the share in which it "
          "loads. 'Clock on' is the clock pin's toggle rate over twice the frequency. Frequencies: "
          + ", ".join(f"{root} {run.frequency[root] / 1e6:.1f} MHz" for root in run.roots) + ".")

    registers = collections.defaultdict(list)
    for name in flops:
        registers[register_name(name)].append(name)
    ranked = sorted(registers, key=lambda register: -len(registers[register]))[:run.rows]
    table(f"3. The {len(ranked)} largest registers", header,
          [flop_row(run, register, registers[register]) for register in ranked])


def print_clock_tree(run):
    levels = collections.defaultdict(list)
    for name, (root, level, _) in run.clock_cells.items():
        kind = "clock gates" if run.masters[name].startswith("ICG") else "buffers/inverters"
        levels[root, level, kind].append(name)
    rows = []
    for root, level, kind in sorted(levels):
        names = levels[root, level, kind]
        row = run.power_row(f"{root} {level}", names)
        buffers = sum(1 for name in names if run.masters[name].startswith("BUF"))
        inverters = sum(1 for name in names if "INV" in run.masters[name])
        after_gate = sum(1 for name in names if run.clock_cells[name][2])
        rows.append([row[0], kind, row[1], buffers, inverters, after_gate, row[2], row[6], row[7]])
    sinks = collections.Counter(run.clock_sinks.values())
    table("4. Clock tree by level (buffer stages from the port; a gate sits at the level of the buffer before it)",
          ["clock level", "kind", "cells", "BUF", "INV", "after a gate", "area um2", "total mW", "% of instances"],
          rows, "Clock pins reached (flops, SRAMs and blocks): " + ", ".join(
              f"{root} {sinks[root, False]} direct and {sinks[root, True]} gated" for root in run.roots) + ".")


def follow(run, instance, forward, seen):
    """Ends of the buffer chains after (or before) an instance."""
    if forward:
        ends = [sink for net in run.netlist.out_nets[instance] for sink in run.netlist.sinks[net]]
    else:
        ends = [run.netlist.driver.get(net, ("PIN", "(none)")) for _, net in run.netlist.in_nets[instance]]
    found = []
    for end, pin in ends:
        if end != "PIN" and end not in seen and BUFFER.match(run.masters[end]) and end not in run.clock_cells:
            seen.add(end)
            found += follow(run, end, forward, seen)
        else:
            found.append((end, pin))
    return found


def describe(run, end, pin, forward):
    master = run.masters.get(end, "")
    if end == "PIN":
        return "output port" if forward else "input port"
    if master in run.blocks:
        return f"block {'input' if forward else 'output'}"
    if master.startswith("fakeram"):
        return f"SRAM {'input' if forward else 'output'} ({unit_name(end, 2)})"
    if FLOP.match(master):
        if not forward:
            return "register"
        if pin.startswith("SI"):
            return f"scan input ({unit_name(end, 1)})"
        return f"{register_name(end)} {pin}"
    return f"logic ({run.units.get(end, '?')})" if forward else "logic"


def pick(run, terminals, forward):
    described = collections.defaultdict(list)
    for terminal in terminals:
        described[describe(run, *terminal, forward)].append(terminal)
    if not described:
        return "none", ("PIN", "(none)")
    label = max(sorted(described), key=lambda key: len(described[key]))
    return label, described[label][0]


def path_class(run, start, end):
    (start_instance, _), (end_instance, end_pin) = start, end
    start_master, end_master = run.masters.get(start_instance, ""), run.masters.get(end_instance, "")
    sram_units = {run.units[name] for name in run.classes["SRAM macro model"]}
    if FLOP.match(end_master) and end_pin.startswith("SI"):
        return "scan chains"
    if end_master.startswith("fakeram") or run.units.get(end_instance) in sram_units:
        return "SRAM inputs"
    if start_instance == "PIN":
        return "input ports"
    if end_instance == "PIN":
        return "output ports"
    if start_master in run.blocks or end_master in run.blocks:
        return "block ports"
    start_root = run.clock_sinks.get(start_instance, [None])[0]
    end_root = run.clock_sinks.get(end_instance, [None])[0]
    if start_root and end_root and start_root != end_root:
        return "clock crossings"
    return "other register inputs"


def print_hold_buffers(run):
    hold = [name for name in run.instances if HOLD.match(name)]
    if not hold:
        print("\n5. Hold buffers: no instance is named hold<N>, so the router's naming must be checked.")
        return
    paths, classes = collections.defaultdict(list), collections.defaultdict(list)
    for name in hold:
        start_label, start = pick(run, follow(run, name, False, {name}), False)
        end_label, end = pick(run, follow(run, name, True, {name}), True)
        paths[f"{start_label} -> {end_label}"].append(name)
        classes[path_class(run, start, end)].append(name)
    rows = [run.power_row(label, classes[label]) for label in sorted(classes, key=lambda label: -len(classes[label]))]
    rows.append(run.power_row("all hold buffers", hold))
    masters = collections.Counter(run.masters[name] for name in hold)
    table("5. Hold buffers (named hold<N> by the router's repair), by path class",
          ["class", "cells", "area um2"] + POWER_HEADER, rows,
          "Masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()) + ".")

    ranked = sorted(paths, key=lambda path: -len(paths[path]))
    rows = [run.power_row(path, paths[path]) for path in ranked[:run.rows]]
    rest = [name for path in ranked[run.rows:] for name in paths[path]]
    if rest:
        rows.append(run.power_row(f"{len(ranked) - run.rows} other paths", rest))
    table("5. Hold buffers by source and endpoint, through buffers", ["path", "cells", "area um2"] + POWER_HEADER, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off folder of one level (report.json, power/, activity/, layout/)")
    parser.add_argument("--rows", type=int, default=15, help="rows of the longer tables")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=MW",
                        help="power of a hardened block's own run, where report.json gives none (--only power)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a hardened block, where the folder holds no macros/NAME/signoff_view.lef")
    run = Run(parser.parse_args())
    print_groups(run)
    print_units(run)
    print_flops(run)
    print_clock_tree(run)
    print_hold_buffers(run)


if __name__ == "__main__":
    main()
