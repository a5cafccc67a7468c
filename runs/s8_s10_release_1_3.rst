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
``e9b18e1``, had not finished when this record was first written.
