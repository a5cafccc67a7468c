===========================
Anoa-CAR integration notes
===========================

For the SoC, ``car_top`` is one hard block, a square of about 300 um a side
(planned) with the four filter tiles inside it. Pixels come in on its west
edge from the frame fetch and leave on its east edge to the display scaler's
line store. Side records from the decoder's metadata writer and the AXI4-Lite
port enter on the north edge, and clocks, resets and test pins on the south
edge. The ports, registers and handshake rules are specified in `Anoa-CAR
interface <interface.rst>`_, and the sizes and timing behind them in
`Anoa-CAR design plan <plan.rst>`_.

Clocks
======

===========  ==============  ============  ===================================
Pin          Functional      Scan shift    Source
===========  ==============  ============  ===================================
``clk``      1.0 GHz         100 MHz       core clock
``axi_clk``  500 MHz         100 MHz       ``clk`` divided by two, rising with
                                           every other rising edge of ``clk``
===========  ==============  ============  ===================================

The block times every path between ``clk`` and ``axi_clk`` as synchronous,
so the two must arrive at its pins in phase. The SoC's clock tree has to
balance them to the pins, and the block keeps no margin for skew between
them beyond the uncertainty given in the plan. Both clocks must run whenever
a reset is asserted or released, because every reset inside the block acts
on a clock edge.

Resets and test pins
====================

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave. Both are active
low and asynchronous, and the block synchronizes them itself. Each must stay
low for at least four rising edges of its own clock to be seen, and they can
be released in either order. The SoC must also let software pulse ``rst_n``
alone, because a core reset is the way back from a framing error.

An AXI reset alone drops any response that the slave owes. The SoC should
reset the interconnect's side of the port together with ``axi_rst_n``, so
that no master waits for such a response.

``scan_en`` and ``test_mode`` are static. Both are 0 in functional mode and 1
in scan shift. ``scan_in`` and ``scan_out`` carry the 20 chains listed in
the plan.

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
holds two CTU rows, so the generator can run at most one CTU row ahead of
the filter. ``side_ready`` can stay low for about one CTU row of filtering,
which is 64 lines x 5,772 cycles = 369,408 cycles, or 0.37 ms at planned
``COLUMNS`` 32. The records of a CTU row must arrive while the tiles filter
the row before it, or the pixel input stalls until they do.

At the output the order between stripes is free, and the line store must
sort beats by ``pix_out_stripe``. Within a stripe beats arrive in raster
order. The throughput target assumes ``pix_out_ready`` high. Holding it low
stalls the tiles and then the pixel input.

Power
=====

The package feeds the top's M9 straps from bumps 50 um apart on each rail.
The block's static drop limit of 3% a rail is measured from those bumps, so
any drop in the package and the SoC's own grid comes on top of it.

Reset and restart
=================

At power-up, and again after any core reset, the block comes up with
``CTRL.ENABLE`` at 0, and both input ports are held off. The sequence is:

1. Start ``clk`` and ``axi_clk`` and assert both resets for the time given
   above.
2. Release the resets. Software then reads ``CTRL`` until the read is
   answered with OKAY, because the slave answers SLVERR while the core is
   still in reset.
3. Write ``HEIGHT``, ``NEUTRAL``, the ``LUT`` and the tile configuration
   (weights, biases and shifts) while ``CTRL.ENABLE`` is 0.
4. Make the frame fetch and the decoder start at the same picture, with the
   first beat carrying ``pix_in_sof`` and the first record at block (0, 0).
5. Set ``CTRL.ENABLE``.

A core reset alone clears the configuration, so a restart always repeats
steps 3 to 5. A framing error (``STATUS.FRAME_ERR``) is recovered by
pulsing ``rst_n`` and then following the same steps. An AXI reset alone
needs no restart, because the core keeps filtering with its configuration.

Hand-off views
==============

``make handoff`` builds the views of both levels from the routed databases
and puts them under ``build/handoff/``, one folder a level (``car_tile`` and
``car_top``). In the table ``LEVEL`` stands for the level's name.

==========================  ==========================================
View                        File
==========================  ==========================================
layout                      ``LEVEL/LEVEL.gds``, the top with its
                            tiles merged
abstract                    ``LEVEL/LEVEL.lef``
timing views                ``LEVEL/LEVEL_ss.lib``, ``LEVEL/LEVEL_tt.lib``,
                            ``LEVEL/LEVEL_ff.lib``
netlist                     ``LEVEL/LEVEL.v``
parasitics                  ``LEVEL/LEVEL.spef``
constraints                 ``LEVEL/LEVEL_func.sdc``,
                            ``LEVEL/LEVEL_shift.sdc``
tile pin order              ``car_tile/car_tile_pins.csv``
flat timing reports         ``flat/``, for each mode and corner
==========================  ==========================================

The README's results table says whether both levels are signed off, and
views built before that are not.

Tile pin order and port budgets
===============================

The SoC sees only ``car_top``, but the tile's pins matter to anyone who
re-places the tiles. The pin order file lists every tile pin from the tile's
south-east corner northwards, with its layer and offset, as the routed tile
has it. The tile's port budgets are derived in the section *Tile port
budgets* of `Anoa-CAR port budgets <budgets.rst>`_.
