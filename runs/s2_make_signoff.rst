==========================================================
S2: the recorded rebuild and sign-off of the final bench
==========================================================

S2 is the run behind the README's figures and release 1.0: ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit ``a96ca9e`` with an empty
``build/``, the flows at 6 threads and the sign-off command at 8.
Against run S1 it carries the bench with twelve runs (three more control
mutants answered, a 129-line picture, weights written in mid-picture), the
hand-off with one standalone SDC a mode and corner, the full-picture
simulation and the clock-crossing report in flat timing. All 16 steps passed
in 80.7 minutes.

=======================  ========  =======================================
Step                     Time      Result
=======================  ========  =======================================
case files               5 s       pass
tile to GDS and views    294 s     pass, with the CI checks of the tile
top to GDS               145 s     pass
tile sign-off            1,532 s   ``SIGNOFF PASS car_tile: 28 passed``
top sign-off             2,546 s   ``SIGNOFF PASS car_top: 29 passed``
four-state check         2 s       0 unknown samples, tile map ports held
full picture             47 s      2,073,600 beats equal to the model
map latency, simulation  1 s       7 cycles at every tile port to every bank
scan shift, tile         3 s       4 chains
scan shift, top          5 s       20 chains, through the tiles
flat timing              26 s      both modes, SS and FF, and the crossings
map latency, timing      14 s      0 of 896 stage checks fail
tile-port clock report   6 s       pass
floorplan checks         6 s       tile and top
hand-off views           212 s     pass, committed tables equal
=======================  ========  =======================================

Both levels' DEFs equal those of S1, T3 and P4, so the layout figures did
not move, and ``--record`` wrote ``runs/signoff.csv`` with the same values
as before. The record check is not applicable in a recording run.

===========================  ==============  ==============
Figure                       car_tile        car_top
===========================  ==============  ==============
setup slack, SS              +31.1 ps        +63.2 ps
hold slack, FF               +11.6 ps        +8.5 ps
static IR drop               0.32%           1.88%
power of the workload run    30.8 mW         179.6 mW
lines, branches covered      99.8%, 99.5%    99.9%, 99.8%
mutants caught, control      30/30, 20/20    30/30, 18/20
cells at synthesis           27,699          32,389
die area                     15,695 um2      101,678 um2
SLVT share, routed           9.2%            2.0%
===========================  ==============  ==============

Flat timing across both levels gave +30.9 ps of setup at SS and +8.6 ps of
hold at FF in both modes, with TNS 0. The paths between ``clk`` and
``axi_clk`` keep 42.98 ps of hold at FF from ``clk`` to ``axi_clk`` and
59.73 ps the other way, which is the skew the SoC may allow between the two
clock pins. The full picture ran 12,558,187 cycles from the first output to
the last, 0.6605 pixels a cycle.

The top's mutant score rose from 16 to 18 of 20 control mutants. The two
that survive are the ones the verification plan explains: response data
that moves on a tile's map port between responses, which only the
four-state check sees, and the swap of the two luma line memories, which no
port can see. The sign-off bench noted that its runs took 44 s, over the
40 s after which gatesim and the mutants slow down.

The SLVT share of the routed levels was measured after the run with the
project's ``scripts/slvt_share.py`` on S2's final DEFs, since ``make
signoff`` then checked the placed tile only. ``make signoff`` now runs it on
both routed levels (``make check-slvt``).

SRAM clock pins
===============

The tile's routed report (``make report-route-tile``, part of the tile
step) gives the worst clock slew at any register or macro clock pin::

   clock_slew_worst_ps 109.8 u_feature.g_memory[0].u_sram.u_macro/clk

That is the slow corner, at the clock pin of the west feature memory. The
macro's
view sets ``default_max_transition`` to 0.227 ns and indexes its clock
tables up to the same value, so 109.8 ps lies inside both, and the branch
stays as it is. Sign-off's own clock slew check passed with 26.0 ps at the
typical corner. The view is typical only, so the delay
that this slew gives at SS is an estimate like every SRAM figure.

Release runs
============

On S2's build, ``signoff run --release`` ran at each level, tile first and
at 8 threads, in the same checkout pulled forward to commit ``c3d1064``,
which changed only documents. Both passed, with nothing left open. The
record check compared every figure with the ``runs/signoff.csv`` that S2
wrote::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS car_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 2668 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS car_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====  ========  ==========  ===============================================
Run    Level     Time        Verdict
=====  ========  ==========  ===============================================
R1     car_tile  25.5 min    SIGNOFF PASS, release, 29 passed
R2     car_top   45.9 min    SIGNOFF PASS, release, 30 passed
=====  ========  ==========  ===============================================

The line in ``signoff/pending`` (``limits-cells``) is the project's own note
on the locked cell limits and did not stop either release run.
