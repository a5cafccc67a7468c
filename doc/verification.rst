=======================
Anoa-CAR verification
=======================

We verify Anoa-CAR against a reference model written from `Anoa-CAR interface
<interface.rst>`_ alone. The model is bit-exact for everything that leaves
the pins of ``car_top`` and knows nothing about cycles. For each bench run it
turns a short committed definition into case files, and the top testbench
replays those files at the pins and compares every output beat with them.
Timing, back-pressure, resets and register accesses are the testbench's job
and are checked there by assertions and directed sequences.

Reference model
===============

``model/car_model.py`` needs Python 3.11 and NumPy and nothing else. It
contains the following parts.

* The filter, layers 1 to 3 with the 24-bit accumulator wrap, the clamps and
  shifts, the repeated edge rows, luma minus 512 and the conditioning by map
  entry. It works on whole arrays, so a 3840 x 72 picture takes well under a
  second.
* The parameter-map generator. It decodes records, applies the drop rules,
  looks entries up, gathers quadrants and writes them into a copy of the
  banks, with neutral fill, CTU-row and picture ends and the new-picture rule.
* The tiles' side of the map. Each tile keeps its own count of CTU rows and
  reads the words of its slot and stripe through the crossbar's address
  arithmetic, so a fault in the slot sequence or in the stripe offset changes
  the expected pixels.
* Input beats (242 a line with halo and edge repetition), the legal stripe
  order, and output beats (240 a line).

The model is also strict about its own stimulus. Bank words start with the
value ``0xDEADBEEF``, and reading one that was never written stops the
generation, as does a picture whose CTU row is never completed (the tiles
would wait forever). Every generated pixel stream is checked against the
stripe-order and framing rules, and every planted fault must be dropped for
the reason its definition names.

========================================================  ===================================================
Command                                                   Result
========================================================  ===================================================
``python3 model/car_model.py cases --out build/cases``    case files of every run (``--run NAME`` for one,
                                                          ``--verbose`` for filter and map statistics)
``python3 model/car_model.py selftest``                   hand-worked checks of the model, exit 1 on a failure
``python3 model/car_model.py efficiency``                 MAC schedule for every ``COLUMNS`` from 30 to 48
========================================================  ===================================================

Case definitions
================

``tests/cases/`` holds one JSON file a run and ``sets.json``. The sets file
names the weight sets and lookup tables. A weight set gives ``w1`` (4 x 9),
``w2`` (4 x 4 x 9), ``w3``, ``bias2``, ``bias3`` and ``shift`` (S1, S2, S3)
as they are programmed. Layer 1 is given as ``luma_bias1``, the bias of a
filter that sees unsigned luma, and the model writes ``BIAS1`` as that bias
plus 512 times the sum of the channel's weights.

A run has one phase ``a``, or two (``a`` and ``b``) when the testbench
applies a core reset between them. ``core_reset_after`` names the phase that
the reset cuts. A run marked ``long`` is written only when ``--run`` names it,
so that ``make cases`` leaves out the full picture. Each phase has these
fields.

=====================  ==========================================================
Field                  Meaning
=====================  ==========================================================
``setup``              weight set, lookup table, ``NEUTRAL`` value and, if
                       needed, the height writes in order
``pictures``           one entry a picture, sent back to back, each with
                       ``height``, ``content`` and ``records``
``content``            ``coded`` (smooth picture with textured regions, noise
                       and a DC step per coding block growing with QP),
                       ``random``, or ``bands`` (ramps and flat segments)
``records``            seed, split chances for 64, 32 and 16 blocks (raised in
                       busy areas), QP range, random reserved bits, faults
``bursts``             ``fixed`` with a length, or ``random`` with a seed and
                       the largest number of bursts a line
``expect_dropped``     the drop count the model must reach
``midpicture``         a second weight set, which the testbench writes while the
                       picture streams
=====================  ==========================================================

Every stripe sends the same number of bursts in each line. Otherwise the turn
would come to a stripe that has already sent its line, and line r+1 may not
start before every stripe has finished line r.

Faults are planted in the clean coding tree. Each one carries the drop reason
it must give (``order``, ``outside`` or ``misaligned``).

=================  ==============================================================
Fault              Record
=================  ==============================================================
``order``          a copy of an earlier record of the picture, with QP class
                   changed, so placing it would change entries
``outside``        at the CTU column of the next record and a given ``BY``
``misaligned``     16 x 16 at an odd ``BX``, in coding order
``corrupt_last``   the picture's last record with ``BX`` changed by an XOR mask
=================  ==============================================================

Case files
==========

Each run gets a folder, and each phase a sub-folder (``build/cases/RUN/a``).
Every file is plain hex with one value a line and nothing else, so that
``$readmemh`` reads it directly. An empty list is written as the single line
``00000000000``, and its count in ``sizes.hex`` is 0.

==============  ======  ===========================================================
File            Digits  Line
==============  ======  ===========================================================
``setup.hex``   11      AXI write in order, bits 43:32 byte address and 31:0 data.
                        The last one writes 1 to ``CTRL``.
``pix.hex``     11      input beat in send order, bit 43 ``sof``, bit 42 ``eol``,
                        bits 41:40 stripe, bits 39:0 data
``side.hex``    16      side record in send order
``outS.hex``    11      expected output beat of stripe S in order, bit 41 ``sof``,
                        bit 40 ``eol``, bits 39:0 data
``sizes.hex``   8       lines of setup, pix, side, out0 to out3, then the expected
                        ``STATUS[1:0]`` and ``DROPPED`` at the end of the phase
==============  ======  ===========================================================

A phase with ``midpicture`` also gets ``midsetup.hex`` (the tile word writes
of the second set, as in ``setup.hex``), ``midoutS.hex`` (the whole picture
filtered with the second set, as in ``outS.hex``) and ``midsizes.hex`` (lines
of midsetup and midout0 to midout3).

The phase that a core reset cuts has ``STATUS`` and ``DROPPED`` written as 0
and its outputs are checked as a prefix of each stripe's stream. Every setup
writes all the registers that the expected output depends on, so a run does
not rely on reset values or on what a directed test left behind.

Bench runs
==========

The testbench takes the run's folder from ``+test=NAME``.

======================  ==============================  ==================================================
Run                     Stimulus                        Covers
======================  ==============================  ==================================================
``workload``            one 3840 x 6 band, coded        sustained throughput with bursts of 8, the end
                        picture, 64 to 8 blocks         of a picture shorter than one CTU row, activity
                                                        for power
``backpressure``        3840 x 6, random pixels,        random output back-pressure, bursts of 1 to 8,
                        random reserved bits            input gaps from none to 97% in spells of 200 to
                                                        800 cycles, so tile receivers drain and refill,
                                                        reserved record bits ignored
``tall``                3840 x 129, three CTU rows      a last CTU row of one line, slots 1 and 0 again,
                                                        the generator writing while tiles read, the
                                                        tiles' line counts past 128
``stall_map``           3840 x 6, as ``workload``       every tile waiting on its slot (records start
                                                        once the input has stalled for 3000 cycles),
                                                        then records that arrive late and slowly
``two_pictures``        two 3840 x 6 pictures           back-to-back pictures, the second map in slot 1,
                                                        higher QP range in the second
``bad_records``         two 3840 x 9 pictures,          all three drop rules, ``NEUTRAL`` fill with a
                        ``NEUTRAL`` = ``0x907F8871``    non-default value, the new-picture rule,
                                                        ``STATUS.REC_DROP`` and ``DROPPED`` = 4
``full_range``          3840 x 8 ramp and flat fields   luma minus 512, bias folding, layer-1
                        at 0, 511, 512 and 1023         accumulator wrap, output clamps at 0 and 1023
``core_reset``          3840 x 8 cut by a core reset,   core reset in mid-traffic, full setup after it
                        then 3840 x 6                   with the ``dense`` weight set
``axi_reset``           3840 x 6                        AXI reset in mid-traffic, the core keeps its
                                                        configuration and finishes the picture
``registers``           3840 x 6 after the register     every register, every tile word with a pattern
                        tests                           and its complement, strobes, address and data
                                                        order, a second write address and a third read
                                                        address held off while the slave is full, a read
                                                        in flight when the core reset arrives,
                                                        ``HEIGHT`` written 2160 and then 6 through
                                                        ``TILE_CFG[0x3A]``, reads of ``STATUS`` and
                                                        ``DROPPED`` placed against a bad beat and
                                                        dropped records at the edges of the read timing
``slot_reuse``          three 3840 x 6 pictures,        slots 0, 1 and 0 again without a reset, so the
                        random content in the second    generator waits for the tiles to free slot 0
                                                        with ``side_ready`` low
``weights_midpicture``  3840 x 9, ``natural`` set,      weight, bias and shift writes during a picture,
                        then every tile word of the     checked against the bound in the interface
                        ``dense`` set written after
                        three output lines a stripe
======================  ==============================  ==================================================

In ``weights_midpicture`` the testbench keeps every output beat with the edge
at which it left, and the edge at which each input line started. An output
line whose last beat left before the first of the 56 writes must equal the
model's output with the old set, and a line whose input line started after the
last write response must equal the output with the new set. The lines in
between are checked for ``sof`` and ``eol`` only, and every stripe must have
lines of both kinds. With the committed definition, 11 lines come out with the
old set, 12 with the new, and 13 lie in the window. Of the window's 12,480
pixels, 1,027 equal the old output and 3,536 the new one, and the rest come
from a mixture.

``HEIGHT`` is tested at both of its limits. Every six-line run uses the
smallest height, and the full picture below the largest.

The sign-off command runs the bench four runs at a time on the shared
machine, so its wall times move with the load by up to a fifth. The table
gives each run's simulated cycles and its wall time as the mean of three runs
of ``signoff run signoff/car_top.toml --only design,bench -j 4``, measured on
the working tree before and after the bench was shortened.

======================  =========  ==========  ==========
Run                     Cycles     Before (s)  After (s)
======================  =========  ==========  ==========
``workload``               47,969         1.1         1.0
``backpressure``           62,573         1.8         1.3
``stall_map``              61,183         1.4         1.1
``tall``                  769,761        16.7        12.6
``two_pictures``           94,481         2.4         1.7
``bad_records``           129,663         3.5         2.2
``full_range``             59,597         1.4         1.1
``core_reset``             89,193         2.3         1.6
``axi_reset``              48,119         1.4         0.9
``registers``             332,933         7.1         5.1
``slot_reuse``            141,631         3.0         2.8
``weights_midpicture``     65,411         2.0         1.2
all 12                  1,902,514        44.0        32.6
======================  =========  ==========  ==========

The budget is 40 s for all runs together. Single sign-off runs gave 40 to 46 s
before and 26 to 36 s after. Two runs take most of the time. ``tall`` needs 129
lines to reach line 128, at about 5,900 cycles a line. ``registers`` spends
262,144 cycles on the 65,536 dropped records that saturate ``DROPPED``, because
the generator takes a record every four cycles.

Most of the gain comes from the sampling of the pin checks. The testbench
drives its pins at the falling edge of ``clk``, and the pin checks read them at
the rising edge before the edge's own updates take effect, as an assertion
would. They used to read them at a strobe three quarters into the cycle. That
strobe was a third time step in every cycle, and the simulator evaluates the
whole design at every step. In a trial build both sample points were compared
in every cycle, in all twelve runs on the RTL and in four of them on the
synthesized netlist, and they never differed. The rest comes from shorter
pictures, 6 lines instead of 8 in ``backpressure`` and ``axi_reset``, and 9
instead of 12 in ``bad_records`` and ``weights_midpicture``. Before the change
these four runs took 385,806 cycles and now take 305,766.

The weights are chosen to look like a trained filter. Layer 1 has a
smoothing, two Sobel and a Laplacian kernel, layer 2 mixes them into
rectified detail channels, and layer 3 gives a correction of a few codes.
Those sets leave most layer-2 weights at zero, so a fault in the multiplier
columns that serve them would not show. The ``dense`` set therefore has all
184 weights nonzero and shifts of 8, 3 and 1, so that every column and the
low product bits reach the output.
With ``--verbose`` the model prints the spread of every channel. On the
workload run, every layer-1 channel takes at least 94 of its 128 levels with
under 1% clamped, the correction stays within -23 to +20 codes, and 92% of the
output pixels change while none is clamped.

In ``full_range`` layer 1 has channels whose weight sums are 32, 27 and -36,
so luma 511 and 512 give different features, and one channel whose bias puts
the accumulator 32,000 below the 24-bit limit, so it wraps from luma 764
up and the feature drops from 127 to 0. The lookup table is neutral there, so a
difference points at layer 1.

Design review
=============

=============  ===============================================================================
Finding        Covered by
=============  ===============================================================================
R1             ``backpressure`` with random ``pix_out_ready``, and the full-receiver assertion
R2             ``stall_map``, ``tall`` and ``two_pictures`` (generator writes during tile reads)
R3             ``tall`` (129 lines), ``two_pictures``, ``workload`` ending by itself
R4, R12        ``bad_records``
R5             ``full_range``
R6, R13        ``core_reset`` and ``axi_reset``, with an access in the first cycle after each
R7, R16        ``core_reset``
R8             ``workload`` and the distributor's order assertion
R9             every run (line buffers), ``core_reset`` phase ``b`` rewriting slot 0
R14            ``two_pictures`` and ``bad_records`` (pictures of one CTU row each)
R15            ``tall`` and every six-line run (rows closed by their last block)
R10, R11, R17  timing, floorplan and IR checks, not the testbench
=============  ===============================================================================

Coverage and mutants
====================

Sign-off measures line and branch coverage over all runs and plants mutants
in the RTL, each one bit of one operator, condition, constant or register
stuck or inverted. The tile has no bench of its own. It is tested where it
stands, since ``designs/car_tile.json`` names the top testbench with
``dut.u_tile0`` as the instance, and all four copies count.

=========  ====  ==========  ==========  ==============  ==================  ========
Level      Runs  Lines       Branches    Mutants, all    Mutants, control    Mutants
                                                                             run time
=========  ====  ==========  ==========  ==============  ==================  ========
car_top    12    1101/1102   473/474     30 of 30        18 of 20            38 min
car_tile   12    542/543     211/212     30 of 30        20 of 20            25 min
=========  ====  ==========  ==========  ==============  ==================  ========

All figures come from the sign-off of run S2 with the 12 runs, whose mutant
check ran on 8 threads beside the other checks. Run S1, with the 11 runs
before the changes below, caught 16 of 20 control mutants at the top.

The bars are 90% for lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. Before the changes below the top caught 29 of
30 and 13 of 20, and the tile 26 of 30 and 19 of 20. The survivors were
answered as follows.

* A tile that launched a step without its map word (the claim counter
  upset, or ``map_claim`` stuck at 0) went unseen, because only one tile
  ever waited for its slot. ``stall_map`` now holds the records back until
  the input has stalled, so every tile waits.
* ``axi_awready`` that stayed high while a write address was held went
  unseen, because the testbench offered one access at a time. ``registers``
  now offers two write addresses before any data and three read addresses
  while the first answer is refused, and checks that no access is lost.
* A tile receiver that dropped the incoming beat when a pop met it at two
  entries went unseen, because the tiles' inputs were always backed up.
  ``backpressure`` now starves and floods the input in turn.
* Faults in the multiplier columns of zero weights went unseen. The second
  phase of ``core_reset`` uses the ``dense`` set.
* A stuck bit of ``SHIFT`` or ``BIAS1[0]`` went unseen where the register
  pattern had that bit at 0. ``registers`` now writes every tile word with its
  pattern and with the complement.

The sign-off with 11 runs left four control mutants of the top alive. Each
is answered below. We checked every answer by applying the mutant by hand to
a copy of the RTL and running the checks on the copy, which must fail there
and pass on the RTL. Run S2 then caught 18 of 20, and the two that stay alive
are the second and the last in the table, for the reasons given.

============================================  =======================================================  ====================================
Mutant                                        Answer                                                   Applied by hand
============================================  =======================================================  ====================================
``u_regs.local_rdata`` loaded while           The interface now gives the edge at which a read         ``registers`` fails with three
``access_valid`` is low                       samples, and the edges at which ``FRAME_ERR``,           errors, the DROPPED and REC_DROP
                                              ``REC_DROP`` and ``DROPPED`` follow their events.        reads of a record two edges after
                                              ``registers`` places a bad beat and dropped records on   the address and the FRAME_ERR read
                                              both sides of that edge.                                 of a beat three edges after it
``u_crossbar.tile_rsp_data`` of tile 1        It shows only at the ports of the tiles, which the       ``sim_xcheck`` fails at cycle
loaded in every cycle                         sign-off testbench may not reach, so it stays alive      31,219 (tile 1); the sign-off
                                              there. The interface now states that ``map_rsp_data``    runs all pass
                                              holds between responses, and ``sim_xcheck`` checks
                                              that at all four tiles, with its core reset placed
                                              while a word of tile 1 is in the return register.
bit 7 of the tile receiver's line count       ``tall`` now has 129 lines.                              ``tall`` fails, with ``TILE_ERR``
stuck at 0 (tile 1)                                                                                    and ``stat_error`` of tile 1 set
``luma_top_select`` of tile 2 inverted        An equivalent design, see below.                         all 12 runs pass
============================================  =======================================================  ====================================

The inverted ``luma_top_select`` swaps the two luma line memories for reading
and for writing together, since the select register is the only thing that
tells them apart and the luma buffer uses it for both. The two memories are
the same macro with the same address and read enable, so the mutant behaves
like the RTL with the memories relabelled. Only their contents at power-up or
after a core reset, which does not clear them, could tell the two apart, and
no pixel that reaches the output is ever read from a word that was not written
in the same picture. In pass 0 layer 1 is idle, and the window columns read
then have left the window before layer 1 starts in pass 1. In pass 1 the
memory not yet written holds the top row, and the top edge clamp replaces that
row with the middle one. From pass 2 on both memories hold lines of the
picture. The proof in sign-off cannot show this, because it cuts the memories
out, so the mutant stays a survivor that no test can kill.

Release 1.4's freeze (``384bc1f``) was measured in runs R17 (tile) and R18
(top) on the same 12 runs. The tile reached 99.8% of its lines and 99.5% of
its branches and caught 30 of 30 mutants and 20 of 20 in control logic. One
more was proved equivalent, and one was set aside by sign-off's rule as a
change of a RAM's address pins alone. The top reached 99.9% and 99.8%, and
caught 30 of 30 and 18 of 20, with the same two survivors as above.

Release 1.6's freeze (``49e6792``) was measured in release run S13 on the
same 12 runs. The tile, unchanged since 1.5, reached 99.4% of its lines and
99.0% of its branches and caught 30 of 30 mutants and 20 of 20 in control
logic. The top reached 99.7% and 99.6%, and caught 30 of 30 and 18 of 20,
with the same two survivors.

Run R16, on the first freeze of 1.4, drew another set and left three tile
mutants alive (28 of 30, 19 of 20 in control logic). None of them was drawn
again on the final freeze, so we applied the two that are not an SRAM
address pin by hand to a copy of the final RTL and ran the sign-off bench on
each. Both passed it. One of them is now proved equivalent on the RTL of
release 1.5 (``make mutant-proof``, 27 s), and the other stays listed. The
proof's target fails on a mutation that is not equivalent (the scale load a
cycle early, ``MUTANT_PATCH=tests/mutants/scale_load_early.patch``), but it
fails by running out of its search budget after 12.5 minutes, not with a
counterexample, because that mutant's first wrong beat comes some 12,600
cycles after reset. ``make sim-full-picture`` with that mutant fails the
bench.

==============================================  ============================================================
Mutant (run R16)                                What we found
==============================================  ============================================================
``u_map.pixel[7]`` stuck at 0 at the input of   Only bits 4 to 0 of the pixel count select a map entry or
``pixel + 1`` in the map fetch                  move to the next word, and the stripe is 960 pixels, 30
                                                words of 32, so those bits follow the same sequence with or
                                                without the fault. No port can see it. The upper bits serve
                                                only the wrap at the stripe's end.
``layer2_phase[11]`` stuck at 1 as the          The scaled value is then loaded in every cycle instead of
requantizer's load of the scaled channels       once a step. It is used only in the cycle after a load in
                                                phase 11, because the phase bits shift by one a cycle, and
                                                the value loaded in that cycle is the same with or without
                                                the fault. ``make mutant-proof`` proves the mutant
                                                equivalent at the tile's ports for every input after a
                                                reset.
``u_luma.g_memory[0]`` address bit 4 inverted   A permutation of one macro's words for reads and writes
at the macro                                    alike, of the kind that sign-off sets aside.
==============================================  ============================================================

One line and one branch of the top stay unreached, the else branch of
``car_check_arm``, which arms the assertions and needs a first reset shorter
than four cycles. The generator's ``default`` state arm is excluded, because
the state is a 3-bit encoding of seven states. The generator losing a bank to
a tile read, which no run reached before, is now reached.
``slot_reuse`` and ``tall`` are the runs in which the generator waits for a
free slot.

Own simulation checks
=====================

Five checks cover what the sign-off bench does not see. Each script
regenerates what it needs under ``build/``, calls the simulator through the
hook that ``SIMULATE`` names (``tools/simulate.sh`` by default), and fails
when the hook is missing or the simulation does not end with its pass line.

==================================================  ===================================================
Command                                             Check
==================================================  ===================================================
``scripts/sim_xcheck.sh [RTL_FILE ...]``            A four-state run of ``car_top`` for 62,000 cycles
                                                    with a core reset and an AXI reset in mid-traffic.
                                                    Every valid, ready, ``sof``, ``eol``, ``resp`` and
                                                    the tiles' status and port controls must be known
                                                    from the 16th cycle of the first reset on. The
                                                    core reset takes effect while a map word of tile 1
                                                    is in the crossbar, and every tile's
                                                    ``map_rsp_data`` must hold between responses.
``scripts/sim_full_picture.sh [RTL_FILE ...]``      One 3840 x 2160 picture through ``car_top``
(``make sim-full-picture``, outside CI)             against the model, which prints the cycle count,
                                                    the pixels a cycle and the wall time.
``scripts/sim_map_latency.sh [RTL_FILE ...]``       Map read latency of every tile to every bank,
                                                    from the tiles' own reads with no other read of the
                                                    same bank open, and from single reads forced on an
                                                    idle port. Any latency other than 7 fails. Four
                                                    tiles forced onto one bank must take 7, 8, 9 and
                                                    10 cycles.
``scripts/sim_scan_shift.sh TOP NETLIST CHAINS``    Shift mode on a placed netlist with the kit's cell
``[TILE_NETLIST TILE_CHAINS]``                      models. A known pattern goes into every chain and
                                                    must leave it after exactly the chain's length.
                                                    For the top, chains 0 to 15 run through the tiles.
``scripts/sim_clamp.sh [--gates TILE_NETLIST]``     ``SHIFT.CLAMP`` of release 1.5 in all four tiles,
``[RTL_FILE ...]`` (``make sim-clamp``,             on the released RTL in ``build/eco/src``, or with
``make sim-clamp-gates TILE_NETLIST=...``)          every tile as the routed tile's netlist.
``scripts/sim_axi_reset.sh [RTL_FILE ...]``         AXI accesses across a core reset alone, on the
(``make sim-axi-reset``)                            released RTL in ``build/eco/src``.
==================================================  ===================================================

A stand-in file given to the first three and to the clamp test replaces the
design file of the same name, which is how a broken copy is tried. The scan
check maps every cell to its regular-Vt twin, because the kit gives models
for that Vt only, and uses the project's own clock-gate model. The clamp
test's gate-level run does the same, leaves out the tile's RTL files
(``car_tile*.sv``) and reads the netlist in their place.

All 32 pairs of tile and bank read in exactly 7 cycles, with 271 of the
tiles' own reads and with the forced ones.

The full picture passes with every one of its 2,073,600 output beats equal to
the model's. Its outputs take 12,558,187 cycles from the first to the last,
0.6605 pixels a cycle (0.980 of 4 x 31 / 184), and the whole run 12,571,306
cycles. The simulation takes 31 s of wall time, and the script 60 s with the
model's 28 s (1.1 GB). The bench holds a picture of that size only with the
define ``CAR_FULL_PICTURE``, which the script alone sets.

The clamp test (``tests/clamp_tb.sv``) works out every expected pixel
itself. Its directed pictures are six lines with all weights at 0, so each
output is ``clamp(L + (BIAS3 >>> S3), 0, 1023)``, limited once more to 64 to
940 when ``CLAMP`` is 1. They are run for the corrections 0, -5
(``BIAS3`` = -9, S3 = 1) and 37 (``BIAS3`` = 150, S3 = 2), each with
``CLAMP`` at 0 and at 1. The luma of most columns is a wanted value before the video clamp (0,
1, 62, 63, 64, 65, 511, 512, 939, 940, 941, 942, 1022 or 1023) less the
correction, limited to 0 to 1023. The other columns carry luma 0, luma 1023
and mid-range values. A directed picture fails when one of its stripes has no
pixel at 63, 64, 940 or 941 before the video clamp. One more picture comes
from the model, with the ``dense`` weights and ``CLAMP`` set, on ramps and
flat fields around 64 and 940. The clamp changes 14,172 of its 23,040 pixels.
Its definition lies in ``tests/clamp_cases``, because ``make cases`` reads
only ``tests/cases``, and the script writes its case files into the test's
own folder. The test also checks the following.

* ``REVISION`` reads 0x01060106.
* ``SHIFT`` reads 0 after reset, and reads back bits 12 to 0 as written and 0
  above, with ``CLAMP`` set and cleared, through ``TILE_RD`` of every tile and
  through ``TILE_CFG``.
* A core reset after the model's picture clears ``SHIFT``, and the next
  picture, set up without a ``SHIFT`` write, passes 0 to 63 and 941 to 1023
  unchanged.
* ``CLAMP`` is written while a picture streams, from 0 to 1 with the input
  running and from 1 to 0 with the input held after four lines. A line whose
  last beat left before the write's first handshake must be old, and a line
  whose first input beat was taken after the write response must be new. A
  line in between passes when each of its pixels is one of the two values.
  Every stripe must have old and new lines.

On the ECO's RTL the test passes in 474,014 cycles. With the simulator held
to 3 threads the simulation takes 4 to 6 s of wall time, and
``make sim-clamp`` 5.7 to 6.9 s. The write with the input running gave 4
old, 8 new and 12 window lines over the four stripes, and the write with the
input held 8 of each. With the release 1.4 tile netlist in all four tiles the
simulation takes 74 to 82 s and 680 MB. It fails there on every ``CLAMP`` 1
check and on the read-back of bit 12, and passes every check with ``CLAMP``
at 0, which shows that the gate-level set-up itself is sound.

The locked bench never sets ``CLAMP``, and its register run writes bit 12 of
``SHIFT`` only in a pass that runs no picture. ``make sim-clamp-off`` shows
that for every run of it: it binds a checker into each tile's requantizer
and fails on an output beat assembled with the clamp on. All twelve runs
pass on the RTL of release 1.5.

The AXI reset test (``tests/axi_reset_tb.sv``) drives the AXI pins itself,
because the locked bench's tasks wait for each response. Every trial starts
from both resets and holds a core reset of N rising edges of ``clk``, N from
4 to 12, with ``rst_n`` falling just ahead of an edge with (offset 2) or
without (offset 1) an ``axi_clk`` edge. It checks these cases:

#. Write 1 (``TILE_CFG[0]``) is answered while ``axi_bready`` is low, and
   write 2 (``LUT[14]``) is taken 2 to 7 edges before ``rst_n`` falls.
   ``axi_bready`` rises once the core has left reset. Write 1 must complete
   with OKAY, write 2 with SLVERR, and ``LUT[14]`` must read 0x80808080.
#. The same with two reads and ``axi_rready``. Read 1 completes with OKAY
   and its data, read 2 with SLVERR.
#. A write whose address (or data) is taken before ``rst_n`` falls and whose
   other half after the core has left reset is carried out with OKAY.
#. An access presented as ``rst_n`` rises. Where the pin was low across at
   least three ``axi_clk`` edges it must be served normally. Where it was
   low across fewer (N 4, and N 5 at offset 1), it may be taken early and
   must then get SLVERR and change nothing, and the test fails unless that
   early path is seen.

All 2,702 checks pass on the released RTL in about 0.6 s of wall time. With
the slave of release 1.5 as a stand-in, 144 fail: write 2 and read 2 are
answered OKAY in all 48 combinations of N from 5 to 12 and the six offsets
of the second access, and ``LUT[14]`` keeps the written value.

The checks were seen to fail on these inputs:

=====================  ======================================================  ==========================
Check                  Bad input                                               Result
=====================  ======================================================  ==========================
X check                crossbar that loads tile 1's response data in every     ``map_rsp_data`` of tile 1
                       cycle                                                   changed without
                                                                               ``map_rsp_valid``, exit 1
full picture           tile receiver with bit 7 of its line count stuck at 0   ``TILE_ERR`` reads ``f``,
                                                                               exit 1
X check                merger without the reset of ``pix_out_valid``           ``pix_out_valid`` unknown
                                                                               for 13 cycles, exit 1
map latency            crossbar with one more register on the tile requests    8 cycles everywhere,
                                                                               exit 1
scan shift             tile netlist with the buffer on ``scan_out[0]``         chain 0 passes 0 of 96
                       replaced by an inverter                                 bits, exit 1
scan shift             chain list with one flop left out of chain 2            bit 0 of chain 2 unknown
                                                                               at 1647 edges, exit 1
tile spare flops       DEF with a spare flop whose ``D`` is on a functional    spare flops off the chains
(``check-bad``)        net (``tests/bad/spare_flop_untied``)                   fails, exit 1
top spare flops        placed top with a spare flop of ``regs0`` added to      spare flops off the chains
                       chain 19 in its chain list                              fails, exit 2
REVISION test          release 1.1 testbench on release 1.0's RTL              ``registers`` reads 0 at
                                                                               0x014, exit 1
REVISION value         release 1.2 testbench on the ECO's RTL with release     ``registers`` reads
                       1.1's value (0x01000101)                                01000101, expected
                                                                               01020102, exit 1
period check           design files, hand-off SDCs and flat timing at 1.0 ns   clk at 1 ns against the
(``check-bad``)        (``tests/bad/period_1ns``)                              0.909 ns grade, exit 1
SRAM sensitivity       tile clock arrivals without the FF corner               ``no ff arrival``, exit 1
ECO equivalence        ECO with the select flop on a gated clock leaf (first   not equivalent at
                       release run of 1.3, before the stage's fix)             ``axi_rdata[0]``, exit 1
top die area           placed release 1.2 top with ``TOP_DIE_AREA_MAX`` at     die area 93581 um2, at
(``check-top``)        90,000 um2                                              most 90000, exit 2
clamp off in the       RTL whose ``SHIFT`` writes always set ``CLAMP``         ``FAIL workload``, exit 1
locked runs            (``tests/bad/clamp_on_after_write``)
clamp test             released RTL, the clamp's low bound at 65               ``expected 64, seen 65``,
(``check-bad``)        (``tests/bad/clamp_off_by_one``)                        exit 1
clamp test             released RTL, the high bound at 941                     ``expected 940, seen 941``,
                                                                               exit 1
clamp test             released RTL clamping whatever ``CLAMP`` holds          every ``CLAMP`` 0 picture
                                                                               fails, exit 1
clamp test             release 1.4 tile netlist (``base/6_final.v``) in all    ``SHIFT`` reads ``0fff``
(``sim-clamp-gates``)  four tiles                                              after ``1fff``, 56,452
                                                                               errors, exit 1
AXI reset test         released RTL with the mark of an access held across a   write 2 answered OKAY,
(``check-bad``)        core reset tied off                                     expected SLVERR, exit 1
                       (``tests/bad/axi_reset_unmarked``)
AXI reset test         release 1.5's slave                                     144 of 2,702 checks fail,
                                                                               exit 1
=====================  ======================================================  ==========================

The scan check passes on the placed and on the routed tile (chains of 1649,
1648, 1648 and 1648 flops), and on the placed top with the routed tile inside
it (chains 16 to 18 of 2958 flops and chain 19 of 147).

Equivalence
===========

Six proofs cover the netlists of both levels. Two are checks of the sign-off
command, and four belong to the flow and run the equivalence checker through
``tools/tools.mk``.

=========================  ==================================  =====================================  ===============
Proof                      Netlist                             Compared with                          Run by
=========================  ==================================  =====================================  ===============
sign-off ``equiv``         final netlist of the level          synthesized netlist (``files.synth``)  ``make signoff``
sign-off ``rtl``           final netlist of the level          RTL of the design description          ``make signoff``
``make equiv-tile``        placed tile                         tile RTL                               CI
``make equiv-route-tile``  routed tile (``base/6_final.v``)    tile RTL                               ``make signoff``
``make equiv-route-top``   routed top (``base/6_final.v``)     top RTL, tiles at their pins           ``make signoff``
``make equiv-eco``         ECO top (``eco/6_final.v``)         patched RTL in ``build/eco/src``       ``make signoff``
=========================  ==================================  =====================================  ===============

Sign-off pairs registers by name. A point that its ``rtl`` check cannot decide
rests on 64 random runs of 20,000 cycles, and the report says so in a note.
In runs S6 and S7 this held for 538 of the tile's 20,375 compare points, all of them
bits of the multiplier products (``u_mac.g_column[*].u_column.product``).
The flow's proofs leave nothing to random runs, so they are the full proof of
the multipliers.

The flow's proofs hold ``scan_en`` at 0 and take ``scan_out`` off both sides,
so they cover functional mode, and the scan chains are left to the scan shift
check. The top also holds ``test_mode`` at 0, as ``car_top_func.sdc`` does.
The checker pairs registers by their behaviour, lets the RTL power up in any
state, and compares the SRAMs at their pins. At the top the four tiles are
compared at their pins as well, because the tile's slow timing view is read
for both sides. With two clocks the checker's guard against pulses on clocks
and resets is turned off, so the top's proofs do not look for glitches or
check the paths between ``clk`` and ``axi_clk``. Sign-off's crossings check
covers those paths.

Each proof is guided by the stages of a synthesis of the same RTL, which for
the ECO is ``build/car_top_eco/synth``. The checker does not trust them, so
stages that no longer fit can slow or stop a proof but never pass a wrong
netlist. Without them the routed top took 8 minutes to end without an answer
(exit 2). The budget is 900 s and
10 GB, and a proof that runs out of either ends with exit 2. Only exit 0
passes.

The spare cells are tied and drive nothing. The checker sets the unloaded
spare flops aside as registers without a partner, and the spare gates reach no
compare point, so the spares need no setting and no cell is left out by its
name. A spare that the ECO wires is compared like any other cell. Note that
the checker did not pair the ECO's select flop (``spare_regs0_SDFHx1_31``)
with ``u_regs.select_revision`` by itself. ``scripts/name_spare_registers.py``
therefore renames a wired spare flop, in the checker's copy of the netlist,
after the register that the synthesis keeps and the netlist lacks. It does so
only when there is exactly one of each. A name only guides the checker, so a
wrong one cannot pass a wrong netlist. Without the new name the ECO proof
ended after 8 minutes with no answer (exit 2).

These results are from run S7, on the release 1.2 layouts with spare cells
(16 spare flops at each level), at 6 threads. The times are those of the
whole make target.

=========================  =====================  ========
Proof                      Result                 Time (s)
=========================  =====================  ========
``make equiv-route-tile``  equivalent, exit 0     8
``make equiv-route-top``   equivalent, exit 0     7
``make equiv-eco``         equivalent, exit 0     8
=========================  =====================  ========

The proofs were seen to fail on these inputs:

=========================  ===============================================  ==============================
Proof                      Bad input                                        Result
=========================  ===============================================  ==============================
``make equiv-route-tile``  routed tile with pins ``A1`` and ``B`` of one    not equivalent at
                           AO21 swapped                                     ``cfg_rdata[0]``, exit 1
``make equiv-eco``         routed base top, which has no REVISION register  not equivalent at
                                                                            ``axi_rdata[0]``, exit 1
=========================  ===============================================  ==============================

Model self test
===============

``selftest`` runs small cases worked out by hand. All-zero weights give
output equal to input, the neutral entry leaves T unchanged and a known pixel
goes through all three layers to 622. Other cases cover luma 511 against
512, a wrapping ``BIAS3``, edge rows at the top and bottom of a six-line
picture, the coding-order index (block (13, 10) is 3929), lookup indices,
record packing, the drop rules, a single dropped record leaving neutral
entries, the new-picture rule on a 72-line picture, slots 0, 1, 0 over three
pictures, beat packing and the order checker. One case also evaluates the
formulas pixel by pixel, with random weights and entries, against the array
version. A wrong expected value, or a broken line in the index, halo, edge-row,
slot or wrap code, makes the self test fail with exit code 1.

MAC schedule
============

A tile spends ``K = ceil(184 / COLUMNS)`` cycles on each step. We take a line
as 962 steps plus 12 steps of overhead for the line start, halo and map
wait. That overhead is an assumption until the workload run measures it.
``efficiency`` prints every ``COLUMNS`` from 30 to 48, and these are the
values near the plan.

=======  ===  ===========  =====================  ====================
COLUMNS  K    Utilization  Four tiles (px/cycle)  Ratio to 4 x C / 184
=======  ===  ===========  =====================  ====================
30       7    87.6%        0.563                  0.864
31       6    98.9%        0.657                  0.975
32       6    95.8%        0.657                  0.945
33       6    92.9%        0.657                  0.916
37       5    99.5%        0.789                  0.980
46       4    100.0%       0.986                  0.986
=======  ===  ===========  =====================  ====================

At the chosen 31 columns the ratio is 0.975 against the 0.93 target, so the
overhead may grow to 59 steps a line before the target is missed. The
workload run measures 0.6615 pixels a cycle (a ratio of 0.982), which puts
the real overhead near 6 steps a line. Utilization reaches 95% at 31, 32, 37,
38, 46, 47 and 48 columns.

Limits
======

The model gives no cycle counts, latencies or ready patterns, and the testbench
checks those. No case file makes a framing error, so ``STATUS.FRAME_ERR`` is
left to directed tests. Weights change during a picture only in
``weights_midpicture``, where the lines in the window are not compared pixel by
pixel, and the runs keep every shift at 8 or below (the self test covers larger
ones). Slot reuse without a reset is covered by ``slot_reuse`` and ``tall``.
The tiles' line counters pass 128 only in ``tall`` and the full picture, and
only the full picture, which is outside CI, reaches 2160 lines. The case files
depend on NumPy's PCG64 streams and are regenerated by ``make``, never
committed.
