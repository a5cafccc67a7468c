#!/usr/bin/env python3
"""Inputs of the scan shift simulation of a placed netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACRO_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
CLOCK_GATE_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv"
BENCH = ROOT / "tests/scan_shift_tb.sv"
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)


def chain_lengths(path):
    """Flop count of every chain in a scan_chains.txt of the stitch."""
    counts = Counter()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            counts[int(line.split()[0])] += 1
    if not counts:
        sys.exit(f"sim_scan_prepare: no chain in {path}")
    return counts


def kit_cells(kit):
    """The kit's cell models in one file, each primitive once, without the
    clock gates, which the project models itself."""
    blocks = {}
    for group in KIT_GROUPS:
        files = sorted(Path(kit).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(files) != 1:
            sys.exit(f"sim_scan_prepare: expected one {group} model file in {kit}, found {len(files)}")
        for match in BLOCK.finditer(files[0].read_text()):
            name = match.group(2)
            if not name.startswith("ICG"):
                blocks.setdefault(name, match.group(0))
    return "`timescale 1ns/10ps\n\n" + "\n\n".join(blocks.values()) + "\n", set(blocks)


def simulation_netlist(path):
    """Every cell in its regular-Vt twin, since the Vt changes no function,
    and every clock gate as the one size the project models."""
    text = Path(path).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    return re.sub(r"\bICGx\w+_ASAP7_75t_R\b", "ICGx1_ASAP7_75t_R", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("top")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.txt of the stitch")
    parser.add_argument("tile_netlist", nargs="?", help="netlist of the hardened tile, for a top")
    parser.add_argument("tile_chains", nargs="?", help="the tile's chains, which the top's other chains pass through")
    args = parser.parse_args()
    if (args.tile_netlist is None) != (args.tile_chains is None):
        sys.exit("sim_scan_prepare: a tile netlist needs its chains, and the other way round")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # chain lengths, with every chain the top leaves to its tiles
    lengths = chain_lengths(args.chains)
    chain_count = max(lengths) + 1
    if args.tile_chains:
        tile_lengths = chain_lengths(args.tile_chains)
        tile_count = max(tile_lengths) + 1
        chain_count = max(chain_count, 4 * tile_count)
        for chain in range(chain_count):
            if chain not in lengths:
                lengths[chain] = tile_lengths[chain % tile_count]
    missing = [chain for chain in range(chain_count) if chain not in lengths]
    if missing:
        sys.exit(f"sim_scan_prepare: chains {missing} have no flops listed")
    (work / "lengths.hex").write_text("".join(f"{lengths[c]:08X}\n" for c in range(chain_count)))

    # cells and netlists
    cells, cell_names = kit_cells(args.kit)
    (work / "cells.v").write_text(cells)
    netlists = [args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])
    defined = set(cell_names) | {"ICGx1_ASAP7_75t_R", "fakeram_256x128", "fakeram_256x64"}
    used = set()
    for index, netlist in enumerate(netlists):
        text = simulation_netlist(netlist)
        (work / f"netlist{index}.v").write_text(text)
        defined |= set(re.findall(r"^module\s+(\w+)", text, re.M))
        used |= set(INSTANCE.findall(text)) - {"module"}
    unknown = sorted(used - defined)
    if unknown:
        sys.exit(f"sim_scan_prepare: no model for {', '.join(unknown)}")

    files = [f"+define+SCAN_TOP={args.top}", f"+define+SCAN_CHAINS={chain_count}",
             work / "cells.v", CLOCK_GATE_MODEL] + MACRO_MODELS
    files += [work / f"netlist{index}.v" for index in range(len(netlists))]
    files.append(BENCH)
    (work / "files.f").write_text("".join(f"{line}\n" for line in files))
    print(f"{args.top}: {chain_count} chains, lengths " + " ".join(str(lengths[c]) for c in range(chain_count)))


if __name__ == "__main__":
    main()
