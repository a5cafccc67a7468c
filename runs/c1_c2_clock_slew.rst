=============================================================
C1, C2, R10 to R12: bank clock drivers and hold after routing
=============================================================

What failed
===========

Run S6 (``make signoff`` with ``--release`` on ``8cbf7a8``) signed off the
tile but not the released top: sign-off's clocks check read 60.6 ps of
clock-pin slew at TT on 13 of the top's 9,026 clock pins, against its 60 ps.
All 13 sit on ``clknet_leaf_250``, a leaf of the register block's read data
that also took the clock pins of banks 0 and 1. The flow had joined every
bank clock pin to the register leaf nearest to it and raised that leaf's
driver to ``BUFx16f`` after run S3 (63.6 ps). A bank's clock pin is 25 fF
in the macro's view, against 0.44 fF for the clock pin of a scan flop, so a
bank loads a leaf like some fifty registers, and the largest buffer no longer
covered two of them on one leaf.

C1: a driver for each bank
==========================

``flow/car_top/clock_macros.tcl`` now gives each bank clock pin a buffer of
its own. It is fed from the input net of the register leaf's driver nearest
to the pin, stands beside that driver, and is sized from ``BUFx4f`` to
``BUFx16f`` so that the bank pin's arrival at SS comes nearest to the mean
arrival of that leaf's registers (within 1.4 to 4.1 ps on placement estimates;
``BUFx16f`` for banks 0, 1 and 4, ``BUFx10`` for the others). The leaf drivers keep the size that
the tree builder gave them.

Run C1 rebuilt the top from the tree onwards on the main build (tile as in
S6), then the ECO stage, and ran sign-off's clocks, slack and electrical
checks alone (``--only``, own ``--out``):

.. code-block:: text

   slew/func/TT   pass  32.345 ps (at most 60), u_crossbar.macro_tile[9]$_DFF_P_/CLK; 0 of 9026 pins over
   slack          36 of 36 items passed; setup +22.9 ps (SS), hold +10.1 ps (FF)
   electrical     13 of 13 items passed

Flat timing (``make flat-timing``) then failed by 0.5 ps at SS, on the path
from ``side_valid`` into ``u_generator.record[8]``:

.. code-block:: text

   498.1  clock network delay (propagated)   launch: reference register, late
   550.0  input external delay
    19.0  input196/Y (BUFx2, SLVT)
    20.6  _53349_/Y (AND2x2, SLVT)
    29.6  hold6599/Y (BUFx2)
    91.2  rebuffer2752, rebuffer10279, rebuffer10281 (enable to 40 registers)
    48.0  _56404_/Y (AO32x1)
    98.5  hold6561, hold6562, hold6563           on the D pin
   400.1  clock network delay (propagated)   capture: record[8], early
    -0.5  slack (VIOLATED)

Run record S6 read this path as a register clocked about 100 ps before the
mean arrival. That reading was wrong. Midway between early and late, the
record register's clock arrives at 437 ps at SS against a mean of 442.6 ps
(C1's ECO layout, sign-off's ``mean_clock_arrival`` in the flow's timer), and
sign-off's port-skew item finds no port register more than 6.6 ps from the
mean at any corner. The 98 ps between launch and capture above are the
on-chip-variation derates of the constraints (1.05 late, 0.95 early) on about
450 ps of clock latency each side: the input delay counts from a reference
register's clock pin, so the timer gives no reconvergence credit for the
common part of the tree. That much of the 450 ps between the 550 ps input
budget and the period is therefore used up before any logic.

The three buffers on the D pin came from hold repair right after the tree,
on placement estimates. They sit behind the AO32 that all three of the
register's inputs share, so the setup path from ``side_valid`` pays for
them as well, while hold at FF after routing kept 52.1 ps through the
``side_data`` input and 66.5 ps or more through the others.

C2: hold repaired after global routing
======================================

The repair after the tree now runs for setup only
(``repair_timing_helper -setup`` in ``clock_macros.tcl``), and hold is
repaired after global routing on its parasitics, as the flow does in any
case. Run C2 rebuilt the top from the tree, first in a scratch copy of the
build and then on the main build; both gave the same routed DEF.

.. code-block:: text

                                  C1 (ECO)     C2 (base)    C2 (ECO)
   flow setup SS (func)           +19.5 ps     +48.2 ps     +48.4 ps
   flow hold FF (func)            +11.5 ps     +11.3 ps     +11.3 ps
   hold buffers                   2,936        1,969        1,969
   standard cells                 43,213       42,271       42,271 (with the ECO's wiring)
   cell area (um2)                6,502.0      6,461.8      6,461.8
   router markers                 0            0            0

   flat timing, both levels       setup SS     hold FF      clk/axi_clk hold FF
   C1                             -0.5 ps      +11.5 ps     95.1 / 88.1 ps
   C2                             +25.0 ps     +11.3 ps     84.6 / 84.2 ps

In C2 the worst flat path runs from ``side_data[15]`` into
``u_generator.record[15]``, with six hold buffers on the ``side_data``
branch alone and none on the shared D pin. The input's budget is 550 ps
late and 0 ps early, so its window at the register is what the derates
leave of the clock latency, and that path now holds +25.0 ps at SS and
its hold at FF. The crossing hold stays above the 40 ps that the SoC
may put between the two clock pins.

On C2's layout the own checks passed on the main build: ``make check-top``
(9,021 flops on the chains, 16 spare flops tied off them), ``make
check-slvt`` (top 2.0%, 852 of 42,283 cells), ``make sim-scan-top``
(chain 19 and every other chain shift through), ``make equiv-route-top``
and ``make equiv-eco`` (equivalent, 10 s each).

R10: the top recorded, without the tile's run
=============================================

R10 is ``signoff run signoff/car_top_eco.toml --record -j 8`` on C2's main
build. 29 checks passed, and it failed ``levels``: the tile's GDS had been
written again after the build's last tile sign-off run (same layout, new
file), so no tile run had judged it, and without that run the tile's power
was left out of the top's: 56.4 mW in place of about 180, and the IR drop
0.85% in place of about 1.0%. Its record was not kept. Its other figures:
setup +48.3 ps at SS, hold +9.6 ps at FF, clock-pin slew 32.3 ps at TT.

R11 and R12
===========

R11 ran the tile's sign-off whole on the same build
(``signoff run signoff/car_tile.toml -j 8``), and R12 the top's again with
``--record`` (``signoff run signoff/car_top_eco.toml --record -j 8``); R12's
figures are the ones in ``runs/signoff.csv``.

.. code-block:: text

   R11  car_tile     SIGNOFF PASS   24.4 min   setup +29.9 ps SS, hold +10.3 ps FF, 30.6 mW
   R12  car_top_eco  SIGNOFF PASS   35.8 min   30 checks passed
        setup +48.3 ps SS, hold +9.6 ps FF, power 178.9 mW, wire 456,491 um,
        cell area 6,461.8 um2, clocks 16 of 16 items passed,
        mutants 30 of 30 (tile) and 18 of 20 (top) killed, DRC 193 of 961
        windows drawn with 0 violations

The top's hold at FF reads +9.6 ps in sign-off against +11.3 ps in the flow's
own report. The two surviving top mutants are those of release 1.1's runs
(``u_crossbar`` return_valid and the tile's luma_top_select) and stay listed
as open.

R12's report folder was on the machine's build cache and did not survive a
change of machine, so its IR figures were not copied here; run S7 gives them
from a clean checkout of the commit that holds this record.
