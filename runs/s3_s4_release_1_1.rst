==================================================
S3 and S4: release 1.1 from a clean checkout
==================================================

S3 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``482f418`` with an empty ``build/``, the flows at 6 threads and the sign-off
command at 8. It built the tile and the base top with their spare cells, the
REVISION ECO on the routed base, signed off the tile and the ECO top, and ran
the project's own checks and the three equivalence proofs. 20 of 21 steps
passed in 58.4 minutes. ``car_tile`` gave SIGNOFF PASS, and ``car_top_eco``
failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 472 s
           fail slew/func/TT: 63.613 ps (at most 60), u_distributor.g_stripe[3].u_fifo.entries[8][18]$_DFFE_PP_/CLK; 137 of 9026 pins over

The top's tree leaves the eight bank clock pins off and joins each one, after
the tree is built, to the nearest leaf net of the register tree. A bank pin
loads its leaf like a dozen registers. In S3 all 137 slow pins sat on the
eight leaves that had a bank, whose slew at the slow corner was 81 to 95 ps
against 47 ps or less on every other leaf. Their drivers were ``BUFx8`` and
``BUFx10``. In release 1.0 the same structure had stayed under the limit, and
the spare cells moved these leaves enough to cross it. The fix (commit
``08ac511``) gives the driver of every leaf that takes a bank the root's cell,
``BUFx16f``. A probe of the rebuilt base at the slow corner read 65.6 ps at
the worst clock pin.

S4 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
``8a7bbcf``, which adds that fix and S3's record. All 21 steps passed in 62.1
minutes, with SIGNOFF PASS under the release bars at ``car_tile`` (29 checks
passed) and at ``car_top_eco`` (31 passed). Both reports have ``release``
true and nothing left unrun. The record check compared every figure with
S3's record and passed (16 and 18 items). The tile's layout is byte for byte
the one of S3, and the top differs from S3 only in the eight leaf drivers and
what followed from them. The S4 figures below are the ones behind the README
and release 1.1.

Run R5 then ran ``signoff run signoff/car_top_eco.toml -j 8 --record`` on S4's
build, with its own ``--out``: SIGNOFF PASS (30 checks passed, record not
compared) in 30.9 minutes, with the same figures as S4. It renewed the top's
rows of ``runs/signoff.csv``, so the record now holds S4's layouts at both
levels (the tile's rows from S3 describe the same tile).

=============================  ==================  ==================
Figure                         S2 (release 1.0)    S4 (release 1.1)
=============================  ==================  ==================
tile setup / hold              +31.1 / +11.6 ps    +31.5 / +9.7 ps
tile IR drop, power            0.32%, 30.8 mW      0.42%, 30.6 mW
top setup / hold               +63.2 / +8.5 ps     +63.3 / +3.5 ps
top clock-pin slew at TT       under 60 ps         47.4 ps
top IR drop, power             1.88%, 179.6 mW     1.87%, 178.7 mW
flat setup SS / hold FF        +30.9 / +8.6 ps     +31.4 / +9.8 ps
clk/axi_clk crossing hold FF   43.0 / 59.7 ps      43.1 / 57.4 ps
SLVT share, tile / top         9.2% / 2.0%         8.8% / 2.3%
tile routed utilization        62.1%               62.4% (62.2% w/o spares)
top control mutants            18 of 20            18 of 20
=============================  ==================  ==================

Hold at the top is the thinnest margin: 3.5 ps at FF on the input path from
``pix_in_data[35]`` to the distributor, after the 8 ps of hold uncertainty.

ECO
===

The ECO stage wired 40 spare cells of the register group and rerouted 108
nets, with no router marker and no wiring fault. Sign-off's frozen check on
S4's layout against the base DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         base_layers 0 changes, pins 0 changes, outline 0 changes,
         layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=114

The base layers are the same cells in the same places. The two cells counted
as added match the tie-high and tie-low spares that the ECO wired, which had
no connection at all in the base. The check counts 114 rerouted nets where
the ECO script destroyed and rerouted 108, so six more nets beside them were
moved by the router. Sign-off's equiv and rtl checks proved the ECO netlist
equal to the resynthesized release 1.1 RTL and to that RTL, and
``make equiv-eco`` proved it with the flow's checker. The release 1.1
testbench read REVISION as 0x01000101 in the ``registers`` run, on the RTL
and on both netlists.

DRC draws
=========

Each sign-off DRC run checks a sample of 10 um windows, 36 of the tile's 176
and 205 of the top's 1,024. Besides the draw inside each sign-off run,
``signoff run CONFIG --only drc --seed N`` ran as follows, each with its own
``--out``. None found a marker in a judged rule.

======  =============  ====  ======================  =================
Build   Level          Seed  Result                  Stock markers
======  =============  ====  ======================  =================
S3      car_tile       run   pass                    15,249 (12 rules)
S3      car_tile       2     pass                    14,767 (12 rules)
S3      car_tile       3     pass                    14,495 (12 rules)
S3      car_top_eco    run   pass                    203,226 (15 rules)
S3      car_top_eco    2     pass                    204,351 (14 rules)
S4      car_tile       run   pass                    15,249 (12 rules)
S4      car_tile       2     pass                    14,767 (12 rules)
S4      car_tile       3     pass                    14,495 (12 rules)
S4      car_top_eco    run   pass                    203,588 (15 rules)
S4      car_top_eco    2     pass                    205,115 (14 rules)
======  =============  ====  ======================  =================

Three draws of 36 windows cover at most 108 of the tile's 176 windows, and two
draws of 205 at most 410 of the top's 1,024, so part of each die has not been
checked by the deck. The rules that stock blocks also break are not judged
at all.

Pictures
========

``doc/images/car_top.png`` is the routed top of S4. The four tiles are drawn
as their abstracts, and the central column holds the eight banks and the
top's logic with its wiring. The spare groups are too small to see at this
scale. ``doc/images/car_tile.png`` is the routed tile, with the four SRAMs
along the north edge and the MAC array and line-buffer logic below them.

Not run
=======

The base top's own configuration (``signoff/car_top.toml``) was not signed
off for release 1.1. Its base layers are judged inside the ECO layout's
sign-off, and the frozen check holds them equal to the base. The hold margin
of 3.5 ps at the top was not repaired further.
