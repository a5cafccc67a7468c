=========================================
S12: release 1.5, the output clamp
=========================================

S12 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``22728dd`` with an empty ``build/``, which rebuilt both levels from the RTL
of the 1.5 freeze (``795963a``) to GDS, with the spare cells, the base top
and the metal ECO of ``REVISION``, and ran the sign-off command and the
project's own checks. The flows ran at the committed 6 threads and the
sign-off command at 8. CI (run CI9, ``.ci/run`` on a clean clone of
``22728dd`` with an empty HOME, at low priority) shared the machine for the
first 34 minutes.

Run N1 had rebuilt the same commit's sources in the working build (13.6
minutes to both GDS and the top's ECO), and runs R19 (tile, 29.1 min) and
R20 (released top, 55.7 min) renewed ``runs/signoff.csv`` on N1's layouts
with ``--record``. The routed DEFs of S12's tile, base top and released top
equal N1's line for line, so S12's figures are R19's and R20's.

Both sign-off runs passed with the release bars, the lock and the record
check::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS car_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS car_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

All 27 steps passed in 104.1 minutes (``27 passed, 0 failed``): the tile and
top flows (411 and 342 s), the ECO (69 s), the tile's sign-off (1,980 s) and
the top's (2,891 s), the X check, the full picture, the map latency in
simulation, the clamp test on the RTL (4 s) and with the routed tile netlist
in all four tiles (65 s), the clamp-off check over the twelve locked runs
(22 s), the mutant proof (23 s), scan shift at both levels, flat timing,
the map stages (0 of 896 failing), the SRAM sensitivity, the clock report,
the floorplan and SLVT checks, the hand-off with its tables byte-equal to the
committed ones, the period check and the three equivalence proofs.

Flat timing, from sign-off's extraction::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps port_setup_ps port_hold_ps
    func   slow         10.68          0.0        27.06       104.65        89.01
    func   fast        181.88          0.0         9.44       487.49        33.13

The worst flat setup path runs from ``pix_out_ready`` into the merger's
output data, and the worst hold from an AXI input into the slave's write
data. The top's own hold at FF is +3.4 ps, on ``side_valid`` into the
holding register's ``ready``, the smallest margin of the release.

DRC draws on N1's layouts (equal to S12's), each ``--only drc`` with its own
``--out`` at 3 threads, found no marker in the judged rules: the tile with
seeds 8 (834 s) and 9 (656 s), and the top with seed 7 (4,572 s), the draw
that release 1.4 left unfinished.

Not run in S12: the base top's own configuration (``signoff/car_top.toml``),
whose layers are judged inside the released top.
