#!/usr/bin/env python3
"""Hold a placed tile and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

import def_reader
from lef_sizes import cell_sizes, netlist_area
from netlist_cells import instances

BUFFER = re.compile(r"^(BUF|HB)\w*x\w*_ASAP7")
INVERTER = re.compile(r"^(CK)?INV\w*x\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Release 1.2's tile outline in um. The top's die, central column and channels
# are built around it, so it does not change.
FROZEN_OUTLINE = (106.056, 147.96)


def read_config(path):
    settings = {}
    with open(path) as text:
        joined = text.read().replace("\\\n", " ")
    for line in joined.split("\n"):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_figures(path):
    figures = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and not line.startswith("FAIL"):
                figures[fields[0]] = fields[1:]
    return figures


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failed += 1


def box_of(component, sizes, units):
    width, height = sizes[component.master]
    if component.orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component.x / units, component.y / units, component.x / units + width, component.y / units + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(report, design, settings, figures, synth_area):
    core = [float(value) for value in figures["core_box"]]
    die = [design.um(value) for value in design.die]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["TILE_UTILIZATION"])
    utilization = 100.0 * synth_area / core_area
    report.item("utilization", target - 1.0 < utilization <= target,
                f"synthesized cells and SRAMs ({synth_area:.1f} um2) fill {utilization:.2f}% of the core, "
                f"more than {target - 1.0:.0f}% and at most {target:.0f}% allowed")
    placed = float(figures["placed_utilization_pct"][0])
    report.item("placed utilization", placed <= 75.0, f"{placed:.1f}% of the core after placement, at most 75%")
    height = float(settings["TILE_HEIGHT"])
    margin = float(settings["TILE_MARGIN"])
    inset = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    width = float(settings["TILE_WIDTH"])
    size = (die[2] - die[0], die[3] - die[1])
    frozen = all(abs(a - b) < 0.001 for a, b in zip(size, FROZEN_OUTLINE))
    configured = abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001
    report.item("outline", frozen and configured and all(abs(a - b) < 0.001 for a, b in zip(core, inset)),
                f"die {size[0]:.3f} x {size[1]:.3f} um, configured {width:.3f} x {height:.3f}, frozen "
                f"{FROZEN_OUTLINE[0]:.3f} x {FROZEN_OUTLINE[1]:.3f}, core {margin} um inside it")
    return core


def check_macros(report, design, settings, sizes, core):
    macros = [component for component in design.components.values() if component.master.startswith("fakeram")]
    macros.sort(key=lambda component: component.x)
    masters = [component.master for component in macros]
    expected = ["fakeram_256x128"] * 2 + ["fakeram_256x64"] * 2
    report.item("macro order", masters == expected,
                f"west to east {' '.join(masters) or 'none'}; feature pair west of the luma pair")
    orients = [component.orient for component in macros]
    report.item("macro orientation", orients == ["R0", "MY", "R0", "MY"],
                f"{' '.join(orients)}; each pair back to back with its pins facing out")
    fixed = all(component.status == "FIXED" for component in macros)
    report.item("macro status", fixed and len(macros) == 4, "every SRAM is fixed")
    boxes = [box_of(component, sizes, design.units) for component in macros]
    row_height = 0.27
    halo_y = float(settings["SRAM_HALO_Y"])
    north = all(core[3] - box[3] < row_height for box in boxes)
    report.item("macros on the north edge", north,
                f"top edges {', '.join(f'{core[3] - box[3]:.3f}' for box in boxes)} um below the core's top")
    if len(boxes) == 4:
        gaps = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        report.item("back to back", all(abs(gap) < 0.002 for gap in gaps),
                    f"gaps inside the pairs {gaps[0]:.3f} and {gaps[1]:.3f} um")
        channel = float(settings["SRAM_CHANNEL"])
        strips = [boxes[0][0] - core[0], boxes[2][0] - boxes[1][2], core[2] - boxes[3][2]]
        report.item("pin channels", min(strips) >= channel,
                    f"west strip {strips[0]:.2f}, middle {strips[1]:.2f}, east strip {strips[2]:.2f} um, "
                    f"each at least {channel}")
    inside = all(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
                 for box in boxes)
    report.item("macros inside the core", inside, f"{len(boxes)} SRAMs")
    return boxes, halo_y


def check_keepouts(report, design, settings, sizes, boxes, halo_y):
    channel = float(settings["SRAM_CHANNEL"])
    zones = [(box[0] - channel, box[1] - halo_y, box[2] + channel, box[3] + halo_y) for box in boxes]
    intruders = []
    for component in design.components.values():
        if component.master.startswith("fakeram") or component.master not in sizes:
            continue
        box = box_of(component, sizes, design.units)
        shrunk = (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)
        if any(overlaps(shrunk, zone) for zone in zones):
            intruders.append(component.name)
    unknown = [component.master for component in design.components.values() if component.master not in sizes]
    report.item("keep-outs", not intruders and not unknown,
                f"{len(intruders)} cells within {channel} um beside or {halo_y} um above or below an SRAM"
                + (f", such as {intruders[0]}" if intruders else "")
                + (f"; no size for {unknown[0]}" if unknown else ""))


def check_pins(report, design, settings):
    die = [design.um(value) for value in design.die]
    span = float(settings["PIN_SPAN"])
    layers = settings["IO_PLACER_H"].split()
    signals = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    outside = []
    wrong_layer = []
    heights = {}
    for pin in signals:
        if not pin.places:
            outside.append(pin.name)
            continue
        for (layer, x0, y0, x1, y1), (x, y) in zip(pin.layers, pin.places):
            right = design.um(x + x1)
            low, high = design.um(y + y0), design.um(y + y1)
            if abs(right - die[2]) > 0.01 or low < die[1] or high > die[1] + span:
                outside.append(pin.name)
            if layer not in layers:
                wrong_layer.append(pin.name)
            heights[pin.name] = (low, high)
    report.item("pin side and span", bool(signals) and not outside,
                f"{len(signals) - len(outside)} of {len(signals)} signal pins on the east edge within {span} um "
                "of the south-east corner" + (f"; {outside[0]} is not" if outside else ""))
    report.item("pin layers", not wrong_layer,
                f"signal pins on {' '.join(layers)}" + (f"; {wrong_layer[0]} is not" if wrong_layer else ""))
    map_top = max((high for name, (low, high) in heights.items() if name.startswith("map_")), default=None)
    other_bottom = min((low for name, (low, high) in heights.items() if not name.startswith("map_")), default=None)
    nearest = map_top is not None and other_bottom is not None and map_top <= other_bottom
    report.item("map port at the corner", nearest,
                f"map pins end at {map_top} um, the others start at {other_bottom} um")
    supplies = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    supply_layers = {layer for pin in supplies for layer, *_ in pin.layers}
    report.item("supply pins", len(supplies) == 2 and supply_layers == {"M6"},
                f"{' '.join(sorted(pin.name for pin in supplies))} on {' '.join(sorted(supply_layers)) or 'nothing'}")


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.item("routing layers", settings.get("MIN_ROUTING_LAYER") == "M2" and top == "M6",
                f"signals from {settings.get('MIN_ROUTING_LAYER')} to {top}")
    limit = LAYERS.index("M6")
    high = sorted({layer for layers in design.special_layers.values() for layer in layers
                   if layer in LAYERS and LAYERS.index(layer) > limit})
    report.item("supply layers", not high, "supply wires up to M6" + (f"; found {' '.join(high)}" if high else ""))


def check_scan(report, design, settings):
    ports = dict(entry.split(":") for entry in settings["SCAN_CHAINS"].split())
    chains = [int(index) for index in ports]
    skip = settings.get("SCAN_SKIP_INSTANCES", "").split()
    plain = [component.name for component in design.components.values()
             if PLAIN_FLOP.match(component.master) and not any(fnmatch.fnmatch(component.name, p) for p in skip)]
    report.item("scan flops", not plain,
                f"{len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))
    flops = [component for component in design.components.values()
             if SCAN_FLOP.match(component.master) or PLAIN_FLOP.match(component.master)]
    other_vt = [component.name for component in flops if not component.master.endswith("_ASAP7_75t_R")]
    report.item("flop threshold", not other_vt,
                f"{len(flops) - len(other_vt)} of {len(flops)} flops are RVT"
                + (f"; {other_vt[0]} is not" if other_vt else ""))

    loads = {}
    drivers = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            component = design.components.get(instance)
            if instance == "PIN" or component is None:
                continue
            if pin in ("QN", "Y", "Q"):
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    def next_stage(net, inversions, depth=0):
        for instance, pin in loads.get(net, []):
            master = design.components[instance].master
            if pin == "SI" and SCAN_FLOP.match(master):
                return instance, inversions
            if pin == "A" and depth < 16 and (BUFFER.match(master) or INVERTER.match(master)):
                out = drivers.get((instance, "Y"))
                if out is None:
                    continue
                found = next_stage(out, inversions + (1 if INVERTER.match(master) else 0), depth + 1)
                if found:
                    return found
        return None

    def reaches_port(net, port, inversions, depth=0):
        if ("PIN", port) in design.nets.get(net, []):
            return inversions
        for instance, pin in loads.get(net, []):
            master = design.components[instance].master
            if pin == "A" and depth < 16 and (BUFFER.match(master) or INVERTER.match(master)):
                out = drivers.get((instance, "Y"))
                if out is not None:
                    found = reaches_port(out, port, inversions + (1 if INVERTER.match(master) else 0), depth + 1)
                    if found is not None:
                        return found
        return None

    seen = set()
    lengths = {}
    for chain in chains:
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = next((name for name, terminals in design.nets.items() if ("PIN", port_in) in terminals), None)
        length = 0
        inversions = 0
        broken = None
        stage = next_stage(net, 0) if net else None
        while stage:
            instance, extra = stage
            if instance in seen:
                broken = f"{instance} is on two chains or in a loop"
                break
            seen.add(instance)
            length += 1
            inversions += extra + 1
            net = drivers.get((instance, "QN"))
            if net is None:
                broken = f"{instance} drives nothing"
                break
            at_port = reaches_port(net, port_out, 0)
            if at_port is not None:
                inversions += at_port
                break
            stage = next_stage(net, 0)
        else:
            broken = broken or f"no path from {port_in} to {port_out}"
        lengths.setdefault(ports[str(chain)], []).append(length)
        even = inversions % 2 == 0
        report.item(f"scan chain {chain}", broken is None and length > 0 and even,
                    f"{length} flops from {port_in} to {port_out}, "
                    f"{'shifts unchanged' if even else 'shifts inverted'}" + (f"; {broken}" if broken else ""))
    # Spare flops stay off the chains with every input on a spare tie net.
    pins_of = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            pins_of.setdefault(instance, {})[pin] = net
    spares = [component.name for component in design.components.values()
              if SCAN_FLOP.match(component.master) and component.name.startswith("spare_")]
    loose = [name for name in spares if name in seen
             or any(not pins_of.get(name, {}).get(pin, "").startswith("spare_") for pin in ("CLK", "D", "SE", "SI"))]
    report.item("spare flops off the chains", not loose,
                f"{len(spares)} spare flops, inputs tied" + (f"; {loose[0]} is on a chain or not tied" if loose else ""))
    scan_flops = [component.name for component in design.components.values()
                  if SCAN_FLOP.match(component.master) and component.name not in spares]
    missing = [name for name in scan_flops if name not in seen]
    report.item("every scan flop on a chain", not missing and scan_flops,
                f"{len(seen)} of {len(scan_flops)} scan flops on {len(chains)} chains"
                + (f"; {missing[0]} is on none" if missing else ""))
    for port, group in lengths.items():
        report.item(f"chain balance on {port}", max(group) - min(group) <= 1,
                    f"lengths {min(group)} to {max(group)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--summary", help="place_summary.txt of the placed design")
    parser.add_argument("--netlist", help="the synthesized netlist")
    parser.add_argument("--scan-only", action="store_true", help="check the scan chains alone, as on a routed DEF")
    args = parser.parse_args()

    settings = read_config(args.config)
    design = def_reader.read(args.def_file)
    report = Report()
    if args.scan_only:
        check_scan(report, design, settings)
        print(f"check_floorplan: {report.failed} of the checks failed")
        sys.exit(1 if report.failed else 0)
    if not args.summary or not args.netlist:
        parser.error("--summary and --netlist are needed unless --scan-only is given")
    figures = read_figures(args.summary)
    sizes = cell_sizes()
    synth_area = netlist_area(instances(args.netlist), sizes)

    core = check_outline(report, design, settings, figures, synth_area)
    boxes, halo_y = check_macros(report, design, settings, sizes, core)
    check_keepouts(report, design, settings, sizes, boxes, halo_y)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_scan(report, design, settings)
    print(f"check_floorplan: {report.failed} of the checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
