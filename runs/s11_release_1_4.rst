===========================================
S11: release 1.4, power and area at 1.1 GHz
===========================================

S11 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``77b0cce`` with an empty ``build/``, which rebuilt both levels from the RTL
of the 1.4 freeze (``384bc1f``) to GDS, with the spare cells, the base top
and the metal ECO, and ran the sign-off command and the project's own checks.
The flows ran at the committed 6 threads and the sign-off command at 8. CI
(``.ci/run`` on a clean clone of ``384bc1f`` with an empty HOME) and DRC
draws on run L6's layouts shared the machine for the first part of the run.

The routed DEFs of the tile, the base top and the released top equal run
L6's line for line, so S11's figures are those of runs R17 and R18, which
renewed ``runs/signoff.csv`` with ``--record`` on L6's layouts.

Both sign-off runs passed with the release bars, the lock and the record
check (``runs/car_tile_signoff.txt`` and ``runs/car_top_signoff.txt`` are
their console output)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS car_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS car_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

All 23 steps passed in 117.9 minutes (``real 117m51s``, ``23 passed, 0
failed``): the tile and top flows (441 and 289 s), the ECO (59 s), the
tile's sign-off (2,054 s) and the top's (3,576 s), the X check, the full
picture (0.6605 pixels a cycle), the map latency in simulation (7 cycles at
all 32 pairs), scan shift at both levels, flat timing, the map stages (0 of
896 failing), the SRAM sensitivity, the clock report, the floorplan and SLVT
checks, the hand-off with its tables byte-equal to the committed ones, the
period check and the three equivalence proofs.

Flat timing in S11 reads sign-off's own extraction of the same layouts, so
its figures differ a little from L6's, which read the flow's
(``runs/car_top_flat.txt``)::

    func   slow         19.53          0.0        34.02       153.53        84.19
    func   fast        168.94          0.0        11.12       529.33        32.19

The worst setup path is ``axi_rst_n`` into its synchronizer, and the worst
hold path an AXI input into the slave's write data.

Further DRC draws
=================

Further DRC draws on run L6's layouts, which S11 rebuilt, found no marker in
the judged rules: ``--only drc --seed 6`` and ``--seed 7`` on the tile (36
windows each, 925 to 987 s) and ``--seed 6`` on the top (193 windows, 5,651 s
at 3 threads beside S11). The top's draw with ``--seed 7`` was stopped
unfinished to end the session.

Release 1.3 against release 1.4
===============================

The table of 1.3 against 1.4 stands in the README's release 1.4 section, with
runs R14 and R15 for 1.3 and R17, R18 and L6 for 1.4. Release 1.2's power
groups, scaled to 909 ps, are in run record H0.
