=================================================
S8 to S10: release 1.3, the 1.1 GHz grade
=================================================

Release 1.3 took three runs of ``make signoff`` on clean checkouts, and two
sign-off runs of our own that renewed ``runs/signoff.csv`` in between.

S8 and S9: the first two release runs
=====================================

S8, on commit ``5110602``, stopped in the tile's early sign-off. The tile's
own sign-off configuration still asked for port budgets of at least 550 ps,
and the SDC now gives 540 ps::

    fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 214 more:
         [0.014, 0.54] ns as written at SS (min at most 0.02, max at least 0.55)

S9, on ``064c53a`` with the configuration at 540 ps, built both levels and
passed 15 of 23 steps. Three causes failed the rest:

* The sign-off command refuses ``--record`` in a release run ("CI and
  releases compare figures with the record; write it in a run of your
  own"), so neither level was signed off, and the hand-off and the period
  check, which read sign-off's parasitics and the hand-off, could not run.
* The ECO's equivalence proof failed at ``axi_rdata[0]``. The ECO stage had
  joined the ``REVISION`` select flop to the clock leaf of the nearest
  register-block register, ``u_regs.g_lut[31].value[3]``, whose clock runs
  through the clock gate of LUT entry 31. The select then loaded only when
  that entry was written. The stage now takes the nearest register whose
  clock no gate stops (``u_regs.neutral[0]`` on S9's layout), and the proof
  passed on the same base (commit ``d9945cc``).
* The tile's record run R13 on S9's layouts failed the specification's
  outline goal, ``die_area_um2: 15836 (at most 15700)``: the 909 ps
  synthesis has 0.9% more area, and 56% of it no longer fits. The tile now
  keeps release 1.2's outline at 56.5% (commit ``6966f2c``, run A6).

S9's own checks that did run passed, among them flat timing (+10.6 ps setup,
+7.5 ps hold), all 896 map-stage checks, the SRAM sensitivity run and every
simulation.

R14, R15 and S10
================

Run A6 rebuilt both levels in the working build at the committed thread
count (6) with the tile at 56.5%, and the sign-off command's slack group read
+34.1 ps and +10.2 ps in the tile and +29.2 ps and +10.1 ps at the top; flat
timing read +10.9 ps and +9.7 ps. R14 and R15 then ran the whole sign-off
with ``--record`` on those layouts::

    SIGNOFF PASS car_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS car_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record runs shared the machine with DRC draws and hand-off runs, and the
bench took 49.2 s (tile) and 50.8 s (top) of simulation, over the project's
own 40 s target.

S10, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
``e9b18e1``, rebuilt routed DEFs of the tile and of the released top that
equal run A6's line for line. Its tile sign-off passed with the release bars
and the record compared::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS car_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release sign-off passed too::

    SIGNOFF PASS car_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

All 23 steps passed in 125.7 minutes (``23 passed, 0 failed``): the X check,
the full picture (0.6605 pixels a cycle), the map latency in simulation and
in flat timing (0 of 896 stage checks failing), scan shift at both levels,
flat timing, the SRAM sensitivity, the clock report, the floorplan and SLVT
checks, the hand-off with its tables byte-equal to the committed ones, the
period check and the three equivalence proofs. The CI run on a clean clone of ``e9b18e1`` with
an empty HOME passed 6 of 6 steps in 32 minutes, at low priority beside S10.
Further DRC draws with ``--seed 4`` and ``--seed 5`` on the tile (A6's layout,
equal to S10's) found no marker in the judged rules. The top's further draws
were stopped unfinished to leave the machine to S10. The bench took 56.1 s of
simulation in S10's tile sign-off, against the project's 40 s target, while CI
shared the machine (25.6 s in run S7), and is listed as a miss.

Release 1.2 against release 1.3
===============================

Figures of 1.2 are run S7's. Those of 1.3 are runs R14 and R15 (sign-off) and A6 (own checks), whose layouts S10 rebuilt, unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (S7)
     - 1.3 (R14, R15, A6)
   * - ``clk`` and ``axi_clk`` periods
     - 1.0 and 2.0 ns
     - 0.909 and 1.818 ns
   * - tile setup SS, hold FF
     - +29.9, +10.3 ps
     - +34.1, +10.2 ps
   * - top setup SS, hold FF
     - +48.3, +9.6 ps
     - +29.2, +10.1 ps
   * - flat setup SS, hold FF
     - +24.4, +9.7 ps
     - +10.9, +9.7 ps
   * - map stages, tightest setup, least hold
     - +124.9, +9.7 ps
     - +98.4, +24.8 ps
   * - ``clk``/``axi_clk`` crossing hold FF
     - 82.2, 85.9 ps
     - 64.0, 101.1 ps
   * - least hold at SRAM inputs, flat FF
     - +9.7 ps
     - +19.2 ps
   * - SRAM paths scaled by 1.40 (SS/TT), 0.77 (FF/TT)
     - not run
     - inputs +64.7 setup, +32.6 hold; outputs +413.2, +141.5 ps (estimates)
   * - tile insertion delay SS, FF (views)
     - 228.3, 125.5 ps
     - 199.9, 109.5 ps
   * - top register mean arrival SS, FF (tree, estimate)
     - 471.0, 271.4 ps
     - 445.6, 257.4 ps (A6)
   * - SLVT tile, top
     - 10.4%, 2.0%
     - 8.8%, 2.8%
   * - power tile, top (TT, workload)
     - 30.6, 178.9 mW
     - 32.8, 191.5 mW
   * - IR tile VDD/VSS, top VDD/VSS
     - 0.25/0.27%, 1.02/0.80%
     - 0.29/0.28%, 1.09/0.83%
   * - die, tile outline
     - 93,581 um2, 106.056 x 147.96 um
     - same
   * - tile utilization at synthesis, routed
     - 56.0%, 62.2%
     - 56.5%, 62.6%
   * - cells at synthesis, tile and top
     - 27,699, 32,267
     - 27,977, 32,103
   * - wire length tile, top
     - 186,452, 456,491 um
     - 189,784, 451,622 um
