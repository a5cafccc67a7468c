# Anoa-CAR

Anoa-CAR is the artifact-removal engine of a 4K TV picture processor. It
filters the luma of a 3840-pixel-wide picture with a small three-layer network
(184 multiply-accumulates a pixel), conditioned per 8x8 block by a map of scale
and bias that the top builds from the video decoder's side information. Four
copies of one hardened tile (`car_tile`) each filter a 960-pixel stripe, and
the top (`car_top`) holds the map generator, eight map banks behind a
crossbar, the stripe distributor, the output merger and the AXI4-Lite
registers. The kit is ASAP7, timed at SS (0.63 V, 100 C) with a 1.0 GHz core
clock.

![routed car_top of release 1.1 with its four tiles](doc/images/car_top.png)

Both levels of release 1.1 are signed off. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit `8a7bbcf` (run S4)
rebuilt both levels from the RTL to GDS, with the spare cells and the metal
ECO, gave SIGNOFF PASS under the release bars at `car_tile` and at the
released top `car_top_eco`, and passed every one of the project's own
checks. Its record check compared against the figures of run S3 on
`482f418`, whose top failed one clock-slew check that `8a7bbcf` fixes, and
run R5 then renewed the top's record with `--record` on S4's build. The picture shows the routed top of S4, and
`doc/images/car_tile.png` the routed tile. The RTL in `rtl/` is frozen at
commit `bc1cb02` (see the plan's section on RTL freeze), and release 1.1's
change stands in `eco/`.

## Targets

Figures are those of run S4 on commit `8a7bbcf` (release 1.1), unless the
last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock | 1.0 GHz at SS, both modes, SS and FF | tile +31.5 ps setup, +9.7 ps hold; top +63.3 ps setup, +3.5 ps hold | S4 sign-off |
| flat timing across both levels | same limits | setup +31.4 ps (SS), hold +9.8 ps (FF), both modes, TNS 0 | S4, `make flat-timing` |
| map read latency | 7 cycles without contention, every tile port to every bank | 7 cycles at all 32 pairs in simulation; 0 of 896 stage checks fail at SS and FF in flat timing | S4, `make sim-map-latency` and `make map-latency-timing` |
| sustained throughput | 0.93 x 4 x 31 / 184 = 0.627 pixels a cycle | 0.6615 (ratio 0.982) in the workload run; 0.6605 over a full 3840 x 2160 picture | S4 sign-off, `make sim-full-picture` |
| MAC columns | 30 to 48, planned 32 | 31 (27,703 tile cells; 31,598 at 37, 35,103 at 46) | T1 |
| tile cells | estimate 28,000 | 27,699 at synthesis, 312 spare cells added in placement | S4 sign-off |
| top cells | estimate 14,000 | 32,994 at synthesis of release 1.1 (over the estimate, see the plan), 347 spare cells | S4 sign-off |
| outlines | tile 15,700 um2, top 101,700 um2 | tile 15,695 um2, top 101,678 um2 (318.87 um square) | S4 sign-off |
| tile utilization | 56% | 56.0% of the core at synthesis; 62.4% routed, 62.2% without the spares | T2, S4 `scripts/spare_map.py` |
| SLVT share | at most 28% of cells | tile 8.8%, top 2.3% of the routed cells | S4, `make check-slvt` |
| static IR drop | 3% a rail: tile 1.0%, top 2.0% | tile 0.42%, top 1.87% | S4 sign-off |
| coverage | 90% of lines and branches | top 99.9% and 99.8%, tile 99.8% and 99.5% | S4 sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 18, tile 30 and 20 | S4 sign-off |
| ECO | base layers, pins and outline unchanged | 0 changes; 40 spares wired, 108 nets rerouted by the stage (114 counted by sign-off) | S4 sign-off (frozen) |
| bench time | 40 s for all twelve runs | 24.3 s of simulation in sign-off (43.7 s in S2); 32.6 s of wall time, mean of three `--only bench` runs | S4 sign-off; working tree of `86916d0` |
| sign-off | SIGNOFF PASS at both levels, with the release bars | tile PASS, top PASS, both with `--release` | S4 |

Every slack, power and IR figure that involves an SRAM rests on the kit's
typical-only view of the `fakeram` macros and is an estimate.

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on a sample of 10 um
windows, weighted to dense wiring: 36 of the tile's 176 windows and 205 of
the top's 1,024 in each draw. It does not judge the rules that stock blocks
also break (12 rules at the tile, 16 at the top), and counts their markers
apart. "DRC passes" in this project means exactly that: no marker in the
judged rules of the windows drawn. Further draws with `--only drc --seed 2` and `--seed 3` at the tile and
`--seed 2` at the top, on the builds of S3 and S4, found nothing either, so
108 of the tile's windows and at most 410 of the top's have been checked
(run record S3 and S4).

The two top control mutants that the sign-off bench cannot kill are
explained in the verification plan: one changes only a tile port between
responses and is caught by the four-state check, and the other swaps the
two luma line memories for reads and writes alike, which no port can see.

Runs are listed in [runs/README.rst](runs/README.rst), each with its record.

## Release 1.1

Release 1.1 is built from commit `8a7bbcf` (run S4). Against release 1.0 it
changes:

- Spare cells in both levels, about 1% of each (312 in the tile, 347 at the
  top), placed after global placement beside the units where late fixes land.
  The plan gives the mix and `doc/integration.rst` the spare map.
- A read-only `REVISION` register at 0x014 (0x01000101: base layers 1.0,
  metal 1.1), added by a metal-only ECO on the routed base top. The RTL in
  `rtl/` stays release 1.0's. The RTL and testbench changes are patches in
  `eco/`, which `make eco-sources` applies to a copy, and the ECO stage
  (`flow/car_top/eco_revision.tcl`) wires 40 spare cells and reroutes 110
  nets. Sign-off's frozen check on the ECO layout finds the base layers, pins
  and outline unchanged.
- The top's clock leaves that take a bank clock pin get a `BUFx16f` driver,
  because with the spare cells their clock-pin slew went over sign-off's
  60 ps in run S3.
- The testbench's pin checks sample on the clock edges, and four runs use
  shorter pictures, so the twelve runs simulate in 24.3 s in sign-off (43.7 s
  in S2) against the budget of 40 s, with every check kept.
- The flow's own equivalence proof now also runs on the routed tile, the
  routed top and the ECO top, in `make signoff`.

The released top is `car_top` in its ECO variant, signed off under
`signoff/car_top_eco.toml` (same limits, with a `[frozen]` table against the
base). `make signoff` builds the base, the ECO and everything else. In run S4
it passed all 21 steps in 62.1 minutes with `--release` at both levels.
`runs/signoff.csv` was renewed with `--record` by run S3 and, for the top, by
run R5 on S4's build.

Release 1.0 stays buildable from its commit: a checkout of `a96ca9e` builds
it with `make signoff` (run S2, release runs R1 and R2). Commit `703bd89`
added its notes and changed no file that the layouts or sign-off read. No
tag marks either release.

`make handoff` builds the hand-off under `build/handoff/` after `make
signoff`: GDS and LEF abstract of both levels (the top from the ECO layout),
Liberty at SS, TT and FF, netlists, SPEF at the slow and fast corners,
standalone SDC for each mode and corner, the tile pin order for R0 and each
placed copy, the port budget table, the flat timing and map-latency reports
and a manifest with the run and commit. `doc/integration.rst` describes them,
and the pin order and port budgets are also committed in `doc/handoff/`. A
user of the block reads the standalone SDC of the hand-off. The SDC in
`constraints/` is the flow's and sign-off's, and sources a helper of the
sign-off command. To rebuild everything from a clean checkout:

    make signoff SIGNOFF_FLAGS=--record
    make handoff

Open in 1.1:

- Every SRAM figure rests on the kit's typical-only view of the `fakeram`
  macros, with a 10% derate, and is an estimate.
- Hold at the top is +3.5 ps at FF (input `pix_in_data[35]` into the
  distributor), the thinnest margin of the block.
- Sign-off's DRC judges a sample of windows, as said above, and the rules
  that stock blocks break are not judged.
- The base top's own configuration (`signoff/car_top.toml`) was not signed
  off for release 1.1, since its layers are judged inside the released top.
- `signoff/pending` lists that the locked cell limits (56,000 and 28,000)
  are twice the requirements' estimates.
- The top is 32,994 cells against the 14,000 estimate, and the die 318.87
  um against the 300 um first planned.
- Two top control mutants survive in sign-off (18 of 20, bar 14), as in
  1.0.

## Test

    make ci

`make ci` (which `.ci/run` calls) builds the test cases from the reference
model and runs the sign-off command's bench, coverage and mutant checks at
both levels. It takes the tile from synthesis through floorplan, scan,
placement with its spare cells, to GDS and timing views, with the floorplan,
scan, pin-track and SLVT checks and their bad inputs, proves the placed
netlist equal to the RTL, and runs the early sign-off. It then takes the top
through placement with its floorplan check and early sign-off, and runs
release 1.1's patched testbench. It ends with a line `N passed, M failed`.
It took 12.6 minutes on a clean clone of `207ea81` with an empty HOME (6
passed, 0 failed).

`make signoff` rebuilds every level from a clean checkout to GDS, with the
base layout, the ECO and the hand-off, and runs the sign-off command at the
tile and at the released top and the project's own checks (outside CI): the
four-state X check, the full-picture simulation, the map latency in
simulation and in flat timing, scan shift through every chain of both
levels, flat timing, the clock arrivals at the tile ports, the floorplan and
SLVT checks, the hand-off views (`make handoff`) and the equivalence proofs
of the routed netlists. Run S4 took 62.1 minutes.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS at every level counts. Synthesis, placement
and routing, simulation and equivalence run on the team's tools, named with
their versions and steps in [tools/README.rst](tools/README.rst). The layout
scripts run on OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
the testbench on Verilator and the simulator, the reference model on Python 3
with NumPy, and pictures on OpenROAD. `patch` applies the ECO's patches.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), port budgets, review table, verification plan, integration notes, and the generated tables of the hand-off (`doc/handoff/`) |
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.0 |
| `eco/` | release 1.1's RTL and testbench changes as patches |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the reference model and test-case generator |
| `tests/` | case definitions, own benches, and bad inputs for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks, reports and hand-off |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `runs/` | the run table and records |
| `tools/` | everything that names one of the team's tools |
