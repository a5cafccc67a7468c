=====================================================
N2 to N4, R21, R22 and S13: release 1.6, AXI reset
=====================================================

Release 1.6 mends the AXI slave, which carried out an access that it held
while the core was in reset whenever the response ahead of that access was
still owed. The slave refused a held access only when its turn came
(``reject_write = write_turn && core_reset_axi``), and the turn waited for
``axi_bvalid`` or ``axi_rvalid`` to fall, which happened only once the
master took the response after the reset. The mended slave marks an access
that is held while ``core_reset_axi`` is high (a write once both halves are
held) and answers it with SLVERR when its turn comes. The AXI reset test
(``make sim-axi-reset``), written from the interface specification, failed
144 of its 2,702 checks on release 1.5's slave (write 2 and read 2 answered
OKAY in all 48 combinations of reset length and offset) and passes all of
them on the mended RTL.

While writing the test, its case of an access presented as ``rst_n`` rises
failed on both slaves for a core reset of five ``clk`` edges that starts
just ahead of an edge with no ``axi_clk`` edge: five edges then cover two
``axi_clk`` edges, the readies have not yet fallen, and the access is taken
before the slave sees the reset. The specification asks for ``rst_n`` low
across three ``axi_clk`` edges (six ``clk`` edges) for that case, and the
integration notes and the plan ask for six edges.

The RTL change touches only ``car_top_axi``, so the tile's layout is release
1.5's and only the top was laid out again, with ``REVISION`` 0x01060106.

N2: the rebuilt top misses hold on the side inputs
==================================================

Run N2 rebuilt both levels at the committed 6 threads. The tile came out
equal to release 1.5's (flow report setup +35.2 ps, hold +9.7 ps, 9,448.2
um2). The top missed hold at FF in its own flow report::

    func_slow_setup_wns_ps 27.22
    func_fast_hold_wns_ps -16.34

    Startpoint: side_valid (input port clocked by clk)
    Endpoint: u_side_input.ready$_SDFF_PP0_
     240.0  240.0   clock network delay (propagated)
       ...  286.8   data arrival time (input179, OR3, AO32, OR3, INV)
     289.0  289.0   clock network delay (propagated)
             -16.3   slack (VIOLATED)

and seven ``side_data`` bits missed by up to 1.3 ps. Flat timing on the
flow's parasitics read -7.2 ps of hold on the same path and +9.1 ps of setup
on ``side_data[48]``. Repair at global routing had reported ``RSZ-0064`` and
``RSZ-9487``: the side_valid path into ``ready`` had -20.4 ps of hold in its
view and only 29 ps of setup to pay for hold buffers, and its logic takes
171 ps at SS against 46.8 ps at FF, so each ps of hold from a delay cell
costs more than 2 ps of setup. After repair the routed layout read about
11 ps less hold still, because the input budgets count from the mean clock
arrival, and the reference register that repair used was chosen after the
tree, before the tile branch trim.

Per side input, the top alone and flat timing differ by a fixed amount
(flat setup 18.1 ps lower, flat hold 9.1 ps higher), so every side path must
keep +18.1 ps of setup at the top to pass flat timing.

N3: side input hold stage
=========================

The top's final step now mends the side inputs after the tile branch trim,
on the extracted layout, with the flow's SDC read again so that the budgets
count from the final mean (``flow/car_top/side_input_hold.tcl``). A register
short of hold that one delay cell mends, where setup pays for it, gets a
``BUFx2_ASAP7_75t_SL`` ahead of its D pin. Any other register gets a clock
buffer of its own, fed from the input net of its leaf driver, and the RVT
cells of its path take the LVT flavour. Trials of the stage on N2's
layout, each routed and extracted and timed in a fresh session with the
specification's SDC, chose the cells. The first two rows gave a delay cell
only where setup had 30 ps, so two ``side_data`` bits took a clock buffer
there and lost 31 ps of setup for 20 ps of hold.

================================================  ==================  ====================
Trial on N2                                       ready setup / hold  other side inputs,
                                                                      least hold
================================================  ==================  ====================
none                                              +53.9 / -16.3       -1.3
BUFx2 R delay cells and clock buffer              +34.9 / -1.7        +2.9
BUFx2 SL delay cells and clock buffer             +22.7 / +4.3        +2.8
a delay cell on ready as well                     +36.0 / -7.0        +3.6
BUFx2 SL, ready's AO32 to LVT (the stage as run)  +33.2 / +3.7        +2.9
================================================  ==================  ====================

In run N3 (commit ``0e889da``) the stage gave ``ready`` its own clock
buffer and seven ``side_data`` bits a delay cell, and set ready's one RVT
cell to LVT. Its flow report read +28.1 ps of setup and +2.9 ps of hold at
FF, and flat timing +9.4 and +9.7 ps.

R22's first attempt: two faults
===============================

The top's sign-off on N3 (with ``--record``) was stopped after 636 s, with
these items::

    ERROR rtl   ... final.v:176738: ERROR: Cannot add cell `\side_clock_0' because
                a signal with the same name was already created
    FAIL  parasitics  1 of 45186 loaded nets have no or partial parasitics: side_clock_0
    FAIL  slack  hold/func/FF: -0.000326 ns, side_data[9] to u_side_input.hold_data[9]$_DFFE_PP_/D

The stage had given the clock buffer and its net the same name, which the
netlist cannot hold, and ``side_data[9]``, which the stage left alone with
+2.9 ps, read 3.3 ps less hold in sign-off's extraction than in the flow's.
The clocks item passed with ``ready`` on its own buffer.

N4: the stage in rounds
=======================

The stage now names cells and nets apart and works in rounds. Each round
extracts the layout, takes every side input register with less than 6 ps of
hold at FF by the specification's SDC (11 ps by the flow's), mends it and
routes the touched nets again. A delay cell is taken wherever it leaves at
least 26 ps of setup at SS (8 ps in flat timing). Otherwise the register
gets its clock buffer, and every cell on its path takes the SLVT flavour,
which gave the side_valid path 41 ps of setup for 7 ps of hold on N2. In run
N4 the first round gave ten registers a delay cell, ``ready`` among them,
and the second round gave ``ready`` its clock buffer::

    side_input_hold: round 1, side_valid into u_side_input.ready$_SDFF_PP0_/D, hold -11.3 ps, setup 28.89 ps: delay cell
    side_input_hold: round 2, side_valid into u_side_input.ready$_SDFF_PP0_/D, hold -2.0 ps, setup 11.0 ps: clock buffer from clknet_5_26__f_clk_root5012
    side_input_hold: 10 delay cells and 1 clock buffers in 2 rounds

The side_valid path into ``ready`` then had +45.0 ps of setup and +6.8 ps of
hold by the specification's SDC, and every side input at least +28.1 ps
and +6.8 ps.

R21 and R22: recorded sign-off
==============================

Run R21 signed off N2's tile with ``--record``: SIGNOFF PASS (28 checks) in
20.4 minutes, with every figure equal to run R19's (setup +40.7 ps, hold
+10.1 ps at FF, 20.19 mW, IR 0.257%). Run R22 signed off N4's top with
``--record`` and renewed the top's row of ``runs/signoff.csv`` (setup +33.2
ps, hold +3.9 ps, 117.34 mW, 32,167 cells at synthesis). Its report did not
survive, because ``build/`` is not kept, so its verdict is not on file. Run
S13 rebuilt the same layouts and gives the figures below.

S13: release run
================

Run S13 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ``92052cf`` with an empty ``build/``, at 6 threads for the flows and
``-j 8`` for sign-off, while run CI10 shared the machine for its first 15
minutes. It passed all 28 steps in 65.0 minutes and left the clone without
changes. The side input stage repeated N4's rounds line for line, and
``make handoff`` found its tables equal to the committed ones::

    side_input_hold: 10 delay cells and 1 clock buffers in 2 rounds
    eco_revision: 40 spare cells wired, 94 nets rerouted
    PASS signoff-tile (997 s)
    PASS signoff-top (2038 s)
    28 passed, 0 failed

Sign-off under the release bars gave SIGNOFF PASS at ``car_tile`` (29
checks, 5 N/A) and at ``car_top_eco`` (31 checks, 3 N/A), with the lock and
the record check compared against R21's and R22's rows. The top's slack
items read::

    slack setup/func/SS pass 0.033168 ns, side_data[48] to u_side_input.hold_data[48]$_DFFE_PP_/D
    slack hold/func/FF  pass 0.003896 ns, side_valid to u_side_input.hold_valid$_SDFFE_PP0P_/D
    ir drop/VDD pass 0.93057 % (at most 2)
    frozen base_layers pass 0 changes (96 nets rerouted)

Flat timing on sign-off's parasitics read +11.6 ps of setup
(``side_data[48]``) and +10.1 ps of hold (a scan link in each tile), and the
paths between the clocks +268.1 ps of setup and 59.7 ps of hold. The map
stages passed all 896 checks (tightest setup +53.5 ps at stage 2, least
hold +20.6 ps at stage 6). The AXI reset test passed all 2,702 checks.

The tile's route report (``make report-route-tile``, in the tile-gds step)
gave the worst clock slew at a register or macro clock pin at the slow
corner, on a feature line buffer SRAM::

    clock_slew_worst_ps 109.8 u_feature.g_memory[0].u_sram.u_macro/clk
    antenna_violations 0

The bench took 28.2 s of simulation at the tile and 23.5 s at the top, under
the 40 s target, so the pending row for the bench time is closed. It had
been over the target in runs that shared the machine (R19 and R20).

Release 1.5 against release 1.6
===============================

=====================================  ===============================  ===============================
Figure                                 1.5 (R19, R20, N1)               1.6 (S13)
=====================================  ===============================  ===============================
tile setup / hold                      +40.7 / +10.1 ps                 +40.7 / +10.1 ps
top setup / hold                       +41.0 / +3.4 ps                  +33.2 / +3.9 ps
top hold path                          side input into ``ready``        side input into ``hold_valid``
flat setup / hold                      +10.7 / +9.4 ps                  +11.6 / +10.1 ps
``clk`` to ``axi_clk`` setup / hold    +214.4 / 80.7 ps                 +268.1 / 59.7 ps
map stages setup / hold                +41.0 / +27.7 ps                 +53.5 / +20.6 ps
top power, IR VDD / VSS                117.4 mW, 0.88 / 0.84%           117.3 mW, 0.93 / 0.86%
top cells at synthesis                 32,089                           32,167
side input delay cells, clock buffer   0, 0                             10, 1
ECO nets rerouted (stage / frozen)     90 / not recorded here           94 / 96
top SLVT share                         2.0%                             1.8%
bench time, tile / top                 55.0 / 53.2 s                    28.2 / 23.5 s
=====================================  ===============================  ===============================


Not checked
===========

- R22's report did not survive, so only its row in ``runs/signoff.csv``
  is on file. S13's record check compared against that row and passed.
- The top's hold at FF stays thin (+3.9 ps), and sign-off's extraction reads
  the side inputs about 3 ps less hold than the flow's. The stage's 6 ps aim
  covers that difference only on this layout.
- Sign-off's DRC drew its usual sample of windows (36 of the tile's 165, 193
  of the top's 961). Two further draws on S13's top with ``--only drc
  --seed 8`` and ``--seed 9`` (1,178 and 1,358 s) found no marker in the
  judged rules either. The tile's layout is release 1.5's, whose further
  draws were made then.
- Read on the same layout and SDC after the parasitics, the side input
  ``side_valid`` into ``hold_valid`` has +6.8 ps of hold at FF on the
  flow's SPEF and +3.8 ps on sign-off's. Giving the cut layers sign-off's
  resistances before the flow's extraction changed nothing, so the
  difference lies in the extraction itself and was not traced further.
- No spare cell carried a logic change in this release either.
