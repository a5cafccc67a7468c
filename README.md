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

The design is **not signed off** yet. Both levels give SIGNOFF PASS in the
sign-off command (tile run T3, top run P4), and the project's own checks pass
on those layouts, but the full rebuild from a clean checkout (`make signoff`),
which repeats all of it in one command, has not been run from start to end.
The picture shows the routed top of run P4. The only row in
`signoff/pending` notes that the locked cell counts are twice the estimates.
The RTL is frozen at commit `bc1cb02` (see the plan's section on RTL freeze).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock | 1.0 GHz at SS, both modes, SS and FF | tile +31.1 ps setup, +11.6 ps hold; top +63.2 ps setup, +8.5 ps hold | T3, P4 (sign-off) |
| flat timing across both levels | same limits | setup +30.9 ps (SS), hold +8.6 ps (FF), both modes, TNS 0 | P4, `make flat-timing` |
| map read latency | 7 cycles without contention, every tile port to every bank | 7 cycles at all 32 pairs in simulation; every stage meets setup and hold at SS and FF in flat timing | `make sim-map-latency`, P4 `make map-latency-timing` |
| sustained throughput | 0.93 x 4 x 31 / 184 = 0.627 pixels a cycle | 0.6615 (ratio 0.982) | workload run, P4 sign-off |
| MAC columns | 30 to 48, planned 32 | 31 (27,703 tile cells; 31,598 at 37, 35,103 at 46) | T1 |
| tile cells | estimate 28,000 | 27,703 | T1 |
| top cells | estimate 14,000 | 32,397 (over the estimate, see the plan) | P2 |
| tile utilization | 56% | 56.0% of the core at synthesis, 62.1% routed | T2, T3 |
| SLVT share | at most 28% of cells | tile 9.2%, top 2.0% | T3, P4 |
| static IR drop | 3% a rail: tile 1.0%, top 2.0% | tile 0.32%, top 1.88% (2.73% before the denser grid, run P3) | T3, P4 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | P4 sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 30 and 16, tile 30 and 20 | P4, T3 sign-off |
| sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS; `make signoff` not yet run end to end | T3, P4 |


Runs are listed in [runs/README.rst](runs/README.rst), each with its record.

## Test

    make ci

`make ci` (which `.ci/run` calls) builds the test cases from the reference
model and runs the sign-off command's bench, coverage and mutant checks at
both levels. It takes the tile from synthesis through floorplan, scan and
placement to GDS and timing views, with the floorplan, scan, pin-track and
SLVT checks and their bad inputs, proves the placed netlist equal to the RTL,
and runs the early sign-off. It then takes the top through placement with
its floorplan check and early sign-off. It ends with a line
`N passed, M failed`, and took 17.5 minutes on a clean clone.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command and the project's own checks (outside CI): the four-state
X check, the map latency in simulation and in flat timing, scan shift through
every chain of both levels, flat timing, the clock arrivals at the tile ports,
the floorplan checks and the hand-off views (`make handoff`).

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
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), port budgets, review table, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the reference model and test-case generator |
| `tests/` | case definitions, and bad inputs for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `runs/` | the run table and records |
| `tools/` | everything that names one of the team's tools |
