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

![routed car_top with its four tiles](doc/images/car_top.png)

Both levels are signed off. `make signoff` on a clean checkout of commit
`a96ca9e` (run S2) rebuilt both levels from the RTL to GDS, gave SIGNOFF
PASS at `car_tile` and at `car_top`, and passed every one of the project's
own checks. `signoff run --release` then passed at both levels on that
build (runs R1 and R2). The picture shows the routed top of that run,
and `doc/images/car_tile.png` the routed tile. The RTL is frozen at commit
`bc1cb02` (see the plan's section on RTL freeze).

## Targets

Figures are those of run S2 on commit `a96ca9e`, unless the last column
names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock | 1.0 GHz at SS, both modes, SS and FF | tile +31.1 ps setup, +11.6 ps hold; top +63.2 ps setup, +8.5 ps hold | S2 sign-off |
| flat timing across both levels | same limits | setup +30.9 ps (SS), hold +8.6 ps (FF), both modes, TNS 0 | S2, `make flat-timing` |
| map read latency | 7 cycles without contention, every tile port to every bank | 7 cycles at all 32 pairs in simulation; 0 of 896 stage checks fail at SS and FF in flat timing | S2, `make sim-map-latency` and `make map-latency-timing` |
| sustained throughput | 0.93 x 4 x 31 / 184 = 0.627 pixels a cycle | 0.6615 (ratio 0.982) in the workload run; 0.6605 over a full 3840 x 2160 picture | S2 sign-off, `make sim-full-picture` |
| MAC columns | 30 to 48, planned 32 | 31 (27,703 tile cells; 31,598 at 37, 35,103 at 46) | T1 |
| tile cells | estimate 28,000 | 27,699 | S2 sign-off |
| top cells | estimate 14,000 | 32,389 (over the estimate, see the plan) | S2 sign-off |
| outlines | tile 15,700 um2, top 101,700 um2 | tile 15,695 um2, top 101,678 um2 (318.87 um square) | S2 sign-off |
| tile utilization | 56% | 56.0% of the core at synthesis, 62.1% routed | T2, S2 `make report-route-tile` |
| SLVT share | at most 28% of cells | tile 9.2%, top 2.0% of the routed cells | S2 DEFs, `scripts/slvt_share.py` (`make check-slvt`) |
| static IR drop | 3% a rail: tile 1.0%, top 2.0% | tile 0.32%, top 1.88% | S2 sign-off |
| coverage | 90% of lines and branches | top 99.9% and 99.8%, tile 99.8% and 99.5% | S2 sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 18, tile 30 and 20 | S2 sign-off |
| sign-off | SIGNOFF PASS at both levels, and with the release bars | tile PASS, top PASS; release PASS at both | S2; R1, R2 |

Every slack, power and IR figure that involves an SRAM rests on the kit's
typical-only view of the `fakeram` macros and is an estimate.

The two top control mutants that the sign-off bench cannot kill are
explained in the verification plan: one changes only a tile port between
responses and is caught by the four-state check, and the other swaps the
two luma line memories for reads and writes alike, which no port can see.

Runs are listed in [runs/README.rst](runs/README.rst), each with its record.

## Release 1.0

Release 1.0 is built from commit `a96ca9e`: its layouts, views and figures
are those of run S2 on a clean checkout of that commit, and `signoff run
--release` passed at `car_tile` (run R1) and at `car_top` (run R2) on the
same build. The tag `v1.0` marks the commit that adds these notes. Between
the two, the commits change only documents, run records, and the SLVT step of
`make signoff`, none of which the layouts or the sign-off read.

`make handoff` builds the hand-off under `build/handoff/` after `make
signoff`: GDS and LEF abstract of both levels, Liberty at SS, TT and FF,
netlists, SPEF at the slow and fast corners, standalone SDC for each mode
and corner, the tile pin order for R0 and each placed copy, the port budget
table, the flat timing and map-latency reports and a manifest with the run
and commit. `doc/integration.rst` describes them, and the pin order and port
budgets are also committed in `doc/handoff/`. To rebuild everything from a
clean checkout:

    make signoff SIGNOFF_FLAGS=--record
    make handoff

Open in 1.0:

- Every SRAM figure rests on the kit's typical-only view of the `fakeram`
  macros, with a 10% derate, and is an estimate.
- `signoff/pending` lists that the locked cell limits (56,000 and 28,000)
  are twice the requirements' estimates.
- The top is 32,389 cells against the 14,000 estimate, and the die 318.87
  um against the 300 um first planned.
- The twelve bench runs take 42.5 s against the bench's budget of 40 s.

## Test

    make ci

`make ci` (which `.ci/run` calls) builds the test cases from the reference
model and runs the sign-off command's bench, coverage and mutant checks at
both levels. It takes the tile from synthesis through floorplan, scan and
placement to GDS and timing views, with the floorplan, scan, pin-track and
SLVT checks and their bad inputs, proves the placed netlist equal to the RTL,
and runs the early sign-off. It then takes the top through placement with
its floorplan check and early sign-off. It ends with a line
`N passed, M failed`, and took 20.1 minutes on a clean clone of `c36b337`, beside a
sign-off run.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command and the project's own checks (outside CI): the four-state
X check, the full-picture simulation, the map latency in simulation and in
flat timing, scan shift through every chain of both levels, flat timing,
the clock arrivals at the tile ports, the floorplan checks and the hand-off
views (`make handoff`). Run S2 took 80.7 minutes.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS at every level counts. Synthesis, placement
and routing, simulation and equivalence run on the team's tools, named with
their versions and steps in [tools/README.rst](tools/README.rst). The layout
scripts run on OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
the testbench on Verilator and the simulator, the reference model on Python 3
with NumPy, and pictures on OpenROAD.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), port budgets, review table, verification plan, integration notes, and the generated tables of the hand-off (`doc/handoff/`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the reference model and test-case generator |
| `tests/` | case definitions, own benches, and bad inputs for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the project's own checks, reports and hand-off |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `runs/` | the run table and records |
| `tools/` | everything that names one of the team's tools |
