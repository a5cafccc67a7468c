==========================================
S7: release 1.2 signed off at both levels
==========================================

S7 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
``40403a3`` with an empty ``build/``, on a machine whose build cache had
been emptied, so every level was built from the committed files alone. The
flows ran at 6 threads and the sign-off command at 8. All 21 steps passed
in 61.7 minutes (``real 61m44s``), while CI ran beside it for its first 15
minutes:

.. code-block:: text

   PASS cases (3 s)
   PASS tile-gds (228 s)
   PASS top-gds (160 s)
   PASS eco (35 s)
   PASS signoff-tile (1129 s)
   SIGNOFF PASS car_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff-top
   SIGNOFF PASS car_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS xcheck, full-picture, map-latency-simulation, scan-shift-tile,
        scan-shift-top, flat-timing, map-latency-timing, clock-report,
        floorplan-tile, floorplan-top, slvt, handoff, equiv-route-tile,
        equiv-route-top, equiv-eco
   21 passed, 0 failed

Both sign-off runs had the release bars, the lock and the record check
(``record`` 16 of 16 items at the tile, 18 of 18 at the top, against runs
R11's tile figures and R12's top figures in ``runs/signoff.csv``). S7's
figures equal R11's and R12's: its flows rebuilt the layouts of run C2 from
the clean checkout. ``runs/car_tile_signoff.txt``,
``runs/car_top_signoff.txt`` and ``runs/car_top_flat.txt`` are S7's console
output and the flat and map-latency summaries.

CI on a clean clone of ``40403a3`` with an empty HOME (``.ci/run``) passed,
6 passed and 0 failed, in 14.9 minutes beside S7.

Figures of S7
=============

.. code-block:: text

   car_tile     setup +29.9 ps (SS), hold +10.3 ps (FF), both modes
                IR 0.25% VDD, 0.27% VSS; 30.6 mW; clock-pin slew 31.6 ps (TT)
                wire 186,452 um; 0 router markers; DRC 0 in 36 windows
   car_top_eco  setup +48.3 ps (SS), hold +9.6 ps (FF), both modes
                IR 1.02% VDD, 0.80% VSS; 178.9 mW; clock-pin slew 32.3 ps (TT)
                wire 456,491 um; 0 router markers; DRC 0 in 193 windows
                frozen: 0 changes to base layers, pins and outline;
                cells added 0, nets rerouted 107
                mutants 30 of 30, control 18 of 20
   flat         setup +24.4 ps (SS), hold +9.7 ps (FF), both modes, TNS 0
                clk/axi_clk crossing hold 82.2 and 85.9 ps (FF)
   map latency  0 of 896 stage checks fail; tightest +124.9 ps (stage 2 at SS),
                least hold +9.7 ps (stage 3, into a bank's ce_in at FF)

The ECO stage's own log reads ``40 spare cells wired, 104 nets rerouted``;
sign-off's frozen check counts 107 rerouted nets, three beside the wired ones
that the router moved. ``make check-slvt`` read 10.4% (3,359 of 32,449
cells) in the tile and 2.0% (852 of 42,283) at the top. ``make
clock-report-top`` read the top port registers within -2.6 to +6.9 ps of the
tile registers at SS and -10.7 to +6.1 ps at FF. Global routing ended with 0
overflow at both levels.

Hold at FF
==========

The least hold slack at the top is +9.6 ps at FF in both modes, from
``u_crossbar.bank_enable[6]`` to the ``ce_in`` pin of bank 6, through one
hold buffer and an inverter. The bank's timing view is typical only, with a
10% derate, so this figure is an estimate. Flat timing reads the same path
as stage 3 of the map latency at +9.7 ps. In S6, with hold repaired after
the tree as well, it read +20.1 ps. The next paths are inputs on
``axi_clk`` (``axi_rready`` +14.6 ps, ``axi_awaddr[2]`` +14.9 ps) and
register links inside the distributor's FIFOs and the crossbar (+11.3 to
+11.6 ps).

The pixel inputs, the thinnest path of release 1.1 (+3.5 ps on
``pix_in_data[35]``), keep +17.4 ps at FF (``pix_in_data`` into
``u_distributor.in_beat[27]``), and the top's scan inputs +26.1 ps. These
two figures come from a timing query on sign-off's FF parasitics and SDC of
S7, outside the sign-off command, which reports only the worst path of each
group.

Release 1.1 against 1.2
=======================

================================  ======================  ======================
Figure                            1.1 (S4)                1.2 (S7)
================================  ======================  ======================
die                               318.87 um, 101,678 um2  305.91 um, 93,581 um2
tile outline                      101.628 x 154.44 um     106.056 x 147.96 um
column, bank pin channels         115.6 um, 20.4 um       93.8 um, 9.46 um
top cells in the column's rows    29.3% of 22,802 um2     44.7% of 14,733 um2
middle band density               45.6%                   48.3%
wire length, top / tile           463,845 / 183,841 um    456,491 / 186,452 um
global route overflow             0                       0
tile setup SS / hold FF           +31.5 / +9.7 ps         +29.9 / +10.3 ps
top setup SS / hold FF            +63.3 / +3.5 ps         +48.3 / +9.6 ps
flat setup SS / hold FF           +31.4 / +9.8 ps         +24.4 / +9.7 ps
clk/axi_clk crossing hold FF      43.1 / 57.4 ps          82.2 / 85.9 ps
map stage 2 setup SS (tightest)   +138.7 ps               +124.9 ps
map stage hold FF (least)         +21.4 ps (stage 6)      +9.7 ps (stage 3)
top IR drop VDD / VSS             1.72% / 1.87%           1.02% / 0.80%
tile IR drop VDD / VSS            0.42% / 0.32%           0.25% / 0.27%
power, top / tile                 178.7 / 30.6 mW         178.9 / 30.6 mW
clock-pin slew at TT, top / tile  47.4 ps / not listed    32.3 / 31.6 ps
SLVT share, tile / top            8.8% / 2.3%             10.4% / 2.0%
tile routed utilization           62.4%                   62.2%
================================  ======================  ======================

The column's densities are ``scripts/column_budget.py`` on the routed ECO
DEF of each release, and the tile's utilization ``scripts/spare_map.py`` on
its routed DEF. The 1.1 column is run record S3 and S4's.

Against S6, the top gained 13 ps of setup and 14 ps in flat timing, and
lost about 1.5 ps of hold at the top and in flat timing, now on the bank
enable path above. The least map-stage hold fell from +20.1 to +9.7 ps on the
same path, since hold is now repaired once, after global routing, to the
flow's margin. The VSS drop read 0.80% against 0.96% in S6, at a clock leaf
buffer of the column's south half.

DRC draws
=========

Besides the draw inside each sign-off run, ``signoff run CONFIG --only drc
--seed N`` ran on S7's build, each with its own ``--out``, at 3 or 6
threads. None found a marker in a judged rule.

======  =============  ====  ======================  =================
Build   Level          Seed  Result                  Stock markers
======  =============  ====  ======================  =================
S7      car_tile       run   pass, 36 windows        16,730 (11 rules)
S7      car_tile       2     pass, 36 windows        15,343 (12 rules)
S7      car_tile       3     pass, 36 windows        15,078 (11 rules)
S7      car_top_eco    run   pass, 193 windows       311,857 (15 rules)
S7      car_top_eco    2     pass, 193 windows       313,862 (15 rules)
S7      car_top_eco    3     pass, 193 windows       311,995 (15 rules)
======  =============  ====  ======================  =================

The tile's draws give the same marker counts as on R7's build in S6, as its
layout is the same. Three draws cover at most 108 of the tile's 165 windows
and 579 of the top's 961, so part of each die has not been checked by the
deck, and the rules that stock blocks also break are not judged.

Pictures
========

``doc/images/car_top.png`` is the routed top of S7, at 64 colours.
``doc/images/car_tile.png`` stays S6's, whose tile layout S7 rebuilt
unchanged.

Not run
=======

The base top's own configuration (``signoff/car_top.toml``) was not signed
off for release 1.2. Its base layers are judged inside the ECO layout's
sign-off, and the frozen check holds them equal to the base.
