===========================
Anoa-CAR integration notes
===========================

For the SoC, ``car_top`` is one hard block, a square of 305.91 um a side
(93,581 um2 from release 1.2 on) with the four filter tiles inside it. Pixels come in on its
west edge from the frame fetch and leave on its east edge to the display
scaler's line store. Side records from the decoder's metadata writer and the
AXI4-Lite port enter on the north edge, and clocks, resets and test pins on
the south edge. The ports, registers and handshake rules are specified in
`Anoa-CAR interface <interface.rst>`_, and the sizes and timing behind them
in `Anoa-CAR design plan <plan.rst>`_. Figures below come from the sign-off
build named in the README's results table, and the views that carry them
are listed under *Hand-off views*.

Outline and pins
================

Signals use M4 and M5 at the die edge, and the top routes on M1 to M7. M8
and M9 carry power only. All pins sit on the die boundary.

=============================  ======  =====  ================================
Pins                           Edge    Layer  Span (um from the south or west)
=============================  ======  =====  ================================
``pix_in_*`` (46)              west    M4     151.7 to 156.0
``pix_out_*`` (46)             east    M4     149.4 to 153.7
``side_*`` (66)                north   M5     108.1 to 148.9
``axi_*`` (106)                north   M5     154.0 to 197.8
``clk``, ``axi_clk``           south   M5     152.9 and 155.0
``rst_n``, ``axi_rst_n``       south   M5     147.9 and 151.9
``scan_en``, ``test_mode``     south   M5     123.8 and 123.7
``scan_in[19:0]``              south   M5     108.1 to 151.5
``scan_out[19:0]``             south   M5     156.0 to 197.8
=============================  ======  =====  ================================

The pixel pins lie in the 10 um channel between the north and south tiles,
so the frame fetch and the line store connect at the middle of the west and
east edges. The exact positions are in the abstract.

Clocks
======

===========  ==============  ============  ===================================
Pin          Functional      Scan shift    Source
===========  ==============  ============  ===================================
``clk``      1.1 GHz         100 MHz       core clock (909 ps; 1.0 GHz in
                                           releases 1.0 to 1.2)
``axi_clk``  550 MHz         100 MHz       ``clk`` divided by two, rising with
                                           every other rising edge of ``clk``
===========  ==============  ============  ===================================

The block times every path between ``clk`` and ``axi_clk`` as synchronous,
so the two must reach its pins in phase. The paths between them keep
59.7 ps of hold slack at the fast corner (``clk`` to ``axi_clk``, into
``u_axi.axi_rdata[27]``, and 109.6 ps the other way) and 268.1 ps of setup
slack at the slow corner (``u_regs.core_done`` into ``u_axi.axi_rdata[1]``,
349.7 ps the other way) in the flat timing of the build that the README
names. The SoC's tree must therefore deliver each rising edge of
``axi_clk`` within 40 ps of the matching edge of ``clk``, and the flow
repairs these paths for that skew. Both clocks must run whenever a reset is asserted or
released, because every reset inside the block acts on a clock edge.

The block's own tree delays each clock from its pin to the registers by the
mean arrival below (the hand-off of run S13, with a ``BUFx4_ASAP7_75t_R``
driving the pin),
which the timing models already contain. The top's tree
feeds the four tile clock pins first and delays its own sinks by the tiles'
insertion, so the registers of both levels see the same edge.

===========  ===============  ===============  ===============================
Clock        Mean arrival SS  Mean arrival FF  Where
===========  ===============  ===============  ===============================
``clk``      465.4 ps         261.6 ps         top and tile registers
``axi_clk``  459.7 ps         265.0 ps         AXI slave and reset synchronizer
===========  ===============  ===============  ===============================

Timing was closed with 30 ps of setup and 8 ps of hold uncertainty on both
clocks and a 5% on-chip variation derate, with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

Resets and test pins
====================

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave. Both are active
low and asynchronous, and the block synchronizes them itself. ``rst_n`` must
stay low for at least six rising edges of ``clk``, and ``axi_rst_n`` for at
least four rising edges of ``axi_clk``. They can be released in either order.
After a shorter core reset, an AXI access presented as ``rst_n`` rises can be
taken before the slave has seen the reset, and is answered with SLVERR. The
SoC must also let software pulse ``rst_n`` alone, because a core reset is the
way back from a framing error.

An AXI reset alone drops any response that the slave owes. The SoC should
reset the interconnect's side of the port together with ``axi_rst_n``, so
that no master waits for such a response.

Reset and restart
-----------------

At power-up, and again after any core reset, the block comes up with
``CTRL.ENABLE`` at 0, and both input ports are held off. The sequence is:

1. Start ``clk`` and ``axi_clk`` and assert both resets for the time given
   above.
2. Release the resets. The slave takes no new access until both domains
   have left reset, so an access that software presents early waits at the
   port and is then served normally.
3. Write ``HEIGHT``, ``NEUTRAL``, the ``LUT`` and the tile configuration
   (weights, biases and shifts) while ``CTRL.ENABLE`` is 0.
4. Make the frame fetch and the decoder start at the same picture, with the
   first beat carrying ``pix_in_sof`` and the first record at block (0, 0).
5. Set ``CTRL.ENABLE``.

A core reset alone clears the configuration, so a restart always repeats
steps 3 to 5. An access that the slave held when the core reset came is
answered with SLVERR once any response ahead of it has been taken, and
changes nothing, so software repeats it. A response that the slave had
already raised completes as raised. A framing error (``STATUS.FRAME_ERR``)
is recovered by pulsing ``rst_n`` and then following the same steps. An AXI
reset alone needs no restart, because the core keeps filtering with its
configuration.

Scan
----

``scan_en`` and ``test_mode`` are static. Both are 0 in functional mode and
1 in scan shift, which runs at 100 MHz on both clock pins. Every functional
flop except the four of the two reset synchronizers is on a chain, and each
chain stays in one clock domain, so no lockup latch is needed.

==========  =================  =========  ==========================  =======
Chains      Clock              Length     Flops                       Count
==========  =================  =========  ==========================  =======
0 to 15     ``clk``            1,648 or   tile ``t`` holds chains     16
                               1,649      ``4t`` to ``4t+3``
16 to 18    ``clk``            2,958      the top's core flops        3
19          ``axi_clk``        147        AXI slave                   1
==========  =================  =========  ==========================  =======

A full load of the longest chain takes 2,958 shift cycles, 29.6 us at
100 MHz.

Pixel input
===========

The frame fetch sends each stripe line as 242 beats of four pixels, 968
pixels starting four columns west of the stripe. Stripe ``s`` covers picture
columns ``960s - 4`` to ``960s + 963``, and at the picture's west and east
edges the edge pixel is repeated. The block relies on this order:

* bursts of 1 to 8 beats of one stripe, visiting stripes 0, 1, 2 and 3 in
  turn and then 0 again,
* line ``r`` of all four stripes before line ``r+1`` of any,
* no burst across the end of a line, and the beats of one stripe in raster
  order.

For example, a fetch with full bursts sends beats 0 to 7 of stripes 0, 1, 2
and 3, then beats 8 to 15 of each, and so on. Because 242 = 30 x 8 + 2, the
last burst of each stripe line has two beats. Any other order can stall the
shared input port behind one busy tile, and the distributor's assertion flags
it in simulation.

Side records and output
=======================

The decoder sends one record a coding block in coding-tree order. The map
holds two CTU rows, so the generator can run one CTU row and one quadrant
ahead of the filter. ``side_ready`` can stay low for about one CTU row of
filtering, which is 64 lines x 5,772 cycles = 369,408 cycles, or 0.37 ms at
31 MAC columns. The records of a CTU row must arrive while the tiles filter the row
before it, or the pixel input stalls until they do.

At the output the order between stripes is free, and the line store must
sort beats by ``pix_out_stripe``. Within a stripe beats arrive in raster
order. The throughput target assumes ``pix_out_ready`` high. Holding it low
stalls the tiles and then the pixel input.

Port budgets
============

Each top port is registered inside the block, and its budget is the part of
the cycle that the SoC may use, counted from the mean clock arrival at the
block's registers. The hand-off SDCs turn these into delays from the clock
pins for each corner.

=======================  ========  =========  ==========  ==========
Ports                    Clock     Direction  Max         Min
=======================  ========  =========  ==========  ==========
``pix_in_*``             clk       both       350 ps      0 ps
``pix_out_*``            clk       both       500 ps      0 ps
``side_*``               clk       both       550 ps      0 ps
``axi_*``                axi_clk   both       800 ps      0 ps
``scan_*`` (functional)  clk       both       350 ps      0 ps
``scan_*`` (shift)       both      both       500 ps      0 ps
=======================  ========  =========  ==========  ==========

The resets are asynchronous and bounded only by their delay to the first
synchronizer stage. Every port's budget, the tile's ports included, stands
with the skew it allows in ``doc/handoff/port_budgets.csv``, which
``scripts/port_budgets.py`` generates from the hand-off SDCs. The tile's
budgets are derived in the section *Tile port budgets* of `Anoa-CAR port
budgets <budgets.rst>`_.

Power
=====

The top's grid ends in vertical M9 straps, 1.6 um wide, with one rail's
straps 50 um apart and the other rail's halfway between. Horizontal M8
straps, 2.0 um wide with each rail's 6.25 um apart, feed M7 and the tiles'
M6 straps. On the 305.91 um die each rail has six M9 straps, VDD's at 12.5
um plus multiples of 50 and VSS's at 37.5 um plus multiples of 50.

====================================  =======================================
Item                                  Value
====================================  =======================================
bumps assumed                         16 um pads, 50 um apart on each rail's
                                      M9 straps, the two rails staggered
static IR drop limit                  3.0% a rail in all, 2.0% for the top
                                      and 1.0% for the tile, since the two
                                      levels' drops add
static IR drop measured (run S13)     0.93% top (VDD; VSS 0.86%), 0.26% tile
                                      (VSS; VDD 0.24%)
power limit of the workload run       178.9 mW at the top, with each tile at
                                      30.6 mW, SRAMs included
power measured (run S13)              117.3 mW at the top, with each tile at
                                      20.2 mW, SRAMs included
SRAM power assumed                    2.5 mW a 256x128 and 1.5 mW a 256x64
                                      macro
====================================  =======================================

The drop is measured from the bumps, so any drop in the package and the
SoC's own grid comes on top of it.

SRAM views
==========

The kit's ``fakeram`` macros have a typical timing view only. Sign-off times
them at every corner with that view and a 10% derate, so every slack into or
out of an SRAM, and the SRAMs' share of the power, is an estimate. No arc of
either level's timing model runs through an SRAM, because every tile port
and every top port is registered on both sides, and each model's header says
so. The SRAM clock pins in the tile see at most 109.8 ps of slew at the slow
corner (``make report-route-tile`` in run S13), against the 227 ps that the
macro's view gives as its limit and as the end of its tables. The
macros' layouts are empty in the kit, so the GDS holds only their outlines
and pins.

Hand-off views
==============

``make handoff`` runs after ``make signoff`` and builds ``build/handoff/``
from the routed databases of both levels. Each level has a folder of its own
(``car_tile`` and ``car_top``), and ``LEVEL`` below stands for its name. The
views are built and never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``LEVEL/LEVEL.gds``
     - final layout, the top with its four tiles merged
   * - Abstract
     - ``LEVEL/LEVEL.lef``
     - signal pins, obstructions and the supply pins ``VDD`` and ``VSS``
   * - Timing models
     - ``LEVEL/LEVEL_ss.lib``, ``LEVEL/LEVEL_tt.lib``, ``LEVEL/LEVEL_ff.lib``
     - one corner each
   * - Netlist
     - ``LEVEL/LEVEL.v``
     - routed netlist
   * - Parasitics
     - ``LEVEL/LEVEL_ss.spef``, ``LEVEL/LEVEL_ff.spef``
     - sign-off's extraction, slow and fast
   * - Constraints
     - ``LEVEL/LEVEL_MODE_ss.sdc``, ``LEVEL/LEVEL_MODE_ff.sdc``
     - standalone SDC of each mode (``func``, ``shift``) and corner
   * - Insertion delay
     - ``car_tile/car_tile_insertion.txt``
     - mean clock arrival at the tile's registers at each corner
   * - Flat timing
     - ``flat/``
     - setup, hold and tile-port reports for each mode at the slow and fast
       corner, the paths between the two clocks, their summary and the map
       latency stages
   * - Tables
     - ``tables/car_tile_pins.csv``, ``tables/port_budgets.csv``
     - tile pin order and port budgets, also committed in ``doc/handoff/``
   * - Manifest
     - ``manifest.csv``
     - every file with its size, SHA-256, run name and commit

The supply pins are where the next level connects. The tile's ``VDD`` and
``VSS`` are its 27 horizontal M6 straps of each rail. The top's are its
vertical M9 straps, on which the package bumps land. The top's M8 straps
show only as short pin shapes at the die edge.

Each timing model is written in a session of its own corner, from the
functional SDC without its ``set_driving_cell`` lines, because the model
would otherwise count the driving cell into every arc.

The kit's extraction rules have one corner, so the slow and fast SPEF files
hold the same extraction. It is the one that sign-off timed, and the
hand-off fails if sign-off read another layout.

The project's SDCs count budgets from the mean clock arrival at the
registers through a helper that only the sign-off installation provides.
The hand-off reads each mode's SDC on the routed netlist with the slow and
fast libraries and parasitics, measures the mean arrival of each clock at
each corner, and writes one SDC a mode and corner in which every budget is a
plain delay from the clock pin and the clocks are propagated. Each file is
then read into a fresh timer with that corner's libraries, and any message
fails the hand-off, as does any ``source`` or installed path left in it.

The two tables are plain CSV behind one comment line that names the script
and inputs that generated them. The hand-off fails when the committed copies
in ``doc/handoff/`` differ from the ones it has just built. In the pin order,
the placement ``car_tile`` is the abstract at R0, and ``u_tile0`` to
``u_tile3`` are the copies as placed in the top, with die coordinates of each
pin's center and the edge that it faces there. ``order`` counts the pins from
the tile's south-east corner northwards at R0. In the port budgets, times are
in ps from the mean clock arrival at the level's registers. The tile's
minimum delays are the SDC's, which sit 6 ps under its budgets of 20 ps
(inputs) and 0 ps (outputs). The skew columns give how far the register at
the other end of a port may be clocked from that mean, either way, at the
slow and fast corner.

The run name in the manifest is ``RUN`` on the make command line, by default
the date and the short commit. The commit is marked ``-dirty`` when the
checkout has changes.

Spare cells and metal-only changes
==================================

Both levels carry spare cells from release 1.1 on, about 1% of their cells,
so that a fault found after the base layers are made can be fixed in metal
and via layers. The plan gives the mix and the reasons for it. Each group
holds 35 cells and the tie-low cells that hold their inputs (four a group,
seven in the top's register group). Positions are the groups' centres, in
um from the level's south-west corner (run N4 of release 1.6,
``scripts/spare_map.py`` on the routed DEFs). Every group holds the same mix of RVT cells: INVx2 3,
BUFx4 2, NAND2x1 3, NOR2x1 3, AND2x2 2, OR2x2 2, AND3x1 2, AND4x1 2, NOR3x1
1, AOI21x1 2, OAI21x1 2, AO21x1 4, AO22x1 2, XOR2x1 1, SDFHx1 2, TIEHIx1 1
and TIELOx1 1, with 4 more TIELOx1 on the inputs (7 in ``regs0``, which also
holds 32 OA21x2).

================  =====  =============  ====================================================
Group             Cells  Centre (x, y)  Beside
================  =====  =============  ====================================================
tile mac0         39     18.1, 28.2     MAC array, south-west part
tile mac1         39     55.5, 36.6     MAC array, west part
tile mac2         39     80.4, 55.3     MAC array, north-east part
tile feature0     39     29.1, 57.8     feature line buffer, west SRAM read path
tile feature1     39     55.7, 72.2     feature line buffer, east SRAM read path
tile luma0        39     83.4, 95.5     luma line buffer read path
tile map0         39     95.3, 12.1     map port
tile requant0     39     87.1, 26.7     output requantizer
top regs0         74     139.3, 271.5   register block, with 32 OA21 for the local read data
top generator0    39     176.7, 272.0   map generator
top generator1    39     172.4, 294.3   map generator
top crossbar0     39     147.6, 128.4   crossbar
top crossbar1     39     151.7, 182.5   crossbar
top distributor0  39     151.7, 11.8    stripe distributor
top distributor1  39     129.7, 90.0    stripe distributor
top merger0       39     178.4, 140.2   output merger
================  =====  =============  ====================================================

The tile has 312 spare cells (32.3 um2) and the top 347 (35.7 um2). The
tile's routed utilization is 62.4% with the spares and 62.2% without them,
against the 55.75% of its synthesized cells. The top's die is 86.1% covered
with and without them, tiles and banks included (79.2% on release 1.1's
larger die).

No spare cell of the tile has carried a change yet. Release 1.5's output
clamp was tried on them (runs M1 to M3) and missed setup at SS. A spare is a
single-drive regular-Vt cell that took 55 to 85 ps at SS, and only the map
port's and the requantizer's groups lie within 40 um of the tile's output
path. A change on a late path of the tile therefore needs more spare cells
beside it, or new base layers.

Spare cells are named ``spare_GROUP_CELL_N``, their tie cells
``spare_GROUP_tie_N`` and the tie nets ``spare_GROUP_low_N``. A spare tie
cell drives a net of its own, ``spare_GROUP_CELL_N_out``, from release 1.2
on. Every spare but the flops is dont_touch. A metal-only change on this
block is made as the REVISION change is:

#. Write the RTL and testbench change as a patch in ``eco/``, so that the
   frozen RTL stays as it is and ``make`` still rebuilds the base.
#. Write the change as a script on the routed base database, in its own
   flow variant. It takes spares of the group nearest the logic, takes each
   pin it wires off the tie net, and connects existing nets by name. It
   destroys the wires of every net whose pins change between
   ``global_route -start_incremental`` and ``-end_incremental`` and routes
   them with ``detailed_route``, with the antenna cure off because it could
   add cells. The final report then takes only the supply layers' RC, because
   the tile clock branch's flavour trim of the base flow would swap cells.
#. A spare flop gets its clock from the leaf net of the clock tree that
   drives the nearest register of the same domain. It stays off the scan
   chains unless the change also wires its ``SI``, ``SE`` and the next
   stage's ``SI``.
#. Give the change a sign-off configuration of its own with a ``[frozen]``
   table that keeps base layers, pins and outline against the base DEF, and
   sign-off's ``equiv`` against the patched RTL resynthesized.

Release 1.6's change wired 40 spares of ``regs0`` and rerouted 94 nets
(run S13's ECO stage). Sign-off's frozen check found the base layers, pins,
outline and the M8, V8 and M9 layers unchanged, with no cell added, removed,
moved or resized, and 96 nets rerouted, the rest of them neighbours that the
router moved. In release 1.1 the same check counted two cells as added, the
tie spares that had no connection in the base (run record S6).

Open items
==========

The README's results table says whether both levels are signed off, and
views built before that are not. The items that integration should know
about are these:

* Every SRAM figure rests on the macros' typical-only view, as described
  above.
* The top has 32,167 cells at synthesis of release 1.6's RTL against an
  estimate of 14,000. Its die is 305.91 um from release 1.2 on (318.87 um
  in 1.0 and 1.1).
* From release 1.3 the core clock is 909 ps and ``axi_clk`` 1.818 ns. The
  port budgets are unchanged in picoseconds, and the stand-alone SDCs of the
  hand-off carry the new periods.
* The hold margin at the fast corner is +3.9 ps at the top, from
  ``side_valid`` into the side input register's ``hold_valid`` flop, and
  +10.1 ps in flat timing, on a scan link inside a tile, against 8 ps of
  hold uncertainty already counted. The path from ``side_valid`` into the
  register's ``ready`` flop runs on a clock buffer of its own. The SRAM
  inputs keep +29.6 ps in flat timing (run S13).
* The top's setup margin is +33.2 ps at SS, and +11.6 ps in flat timing, on
  the path from ``side_data[48]`` into the side input register. The side
  input pins leave a narrow window between hold and setup, so the SoC
  should keep them within the 550 ps input budget and the 0 ps minimum.
