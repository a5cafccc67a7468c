=====================
Anoa-CAR port budgets
=====================

Tile port budgets
=================

Every port of ``car_tile`` is registered on both sides of the boundary. An
input goes straight to a flop inside the tile, and the flop that drives it sits
in the top, in the channel or the middle band next to the tile's pins. An
output comes straight from a tile flop and is captured by a top flop in the
same place. So each crossing is one register-to-register path that the two
levels share, and the budget splits that path at the tile pin.

The top's clock tree feeds the four tile clock pins first and delays its own
sinks and the banks by the tile's insertion delay. Both ends of every crossing
then see the same clock arrival, and we count the budgets from the mean clock
arrival at the tile's registers (``at_mean_arrival clk`` in the SDC).

Setup
-----

A crossing has the 909 ps period less 30 ps of setup uncertainty, so 879 ps
for the launching flop's clock-to-output, the wires on both sides and the
capturing flop's setup time. We give the outside 540 ps, because the top's part
runs through the congested middle band and must cross the channel, and the
tile keeps 339 ps. Release 1.2's layouts, re-timed at 909 ps with the old
550 ps outside budget, kept +81.6 ps inside the tile and +99.9 ps on the top
side (run B1), so moving 10 ps to the tile leaves each side about 90 ps.
Releases 1.0 to 1.2 split the 970 ps of a 1.0 ns crossing into 550 and
420 ps.

At the slow corner a ``DFFHQNx2`` takes about 80 ps from clock to output with a
light load, and its setup time is about 25 ps. An input therefore leaves about
314 ps inside the tile for the input buffer and the wire from the south-east
pin group to the port flop, which reaches any point of the tile. An output
leaves about 259 ps after the tile flop's own clock-to-output. On the top side,
540 ps covers a flop in the middle band, up to about 100 um of buffered wire
and the top flop's setup time.

Hold
----

At the fast corner the same flop needs about 36 ps from clock to output, its
hold time is about 6 ps, and the hold uncertainty is 8 ps. The input minimum of
20 ps says that the fastest outside path reaches the tile pin at least 20 ps
after the mean clock edge. The output minimum of 0 ps leaves the top's capture
flop to be protected by the top's own hold repair.

Flat timing across both levels read hold inside a block 4 to 6 ps worse than
the block alone, so the SDC sets every minimum delay 6 ps below its budget.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Max
     - Min
     - Min in the SDC
   * - all tile inputs, ``rst_n`` included
     - 540 ps
     - 20 ps
     - 14 ps
   * - all tile outputs
     - 540 ps
     - 0 ps
     - -6 ps

Scan shift uses the same budgets at its 10 ns period. The tile has no
asynchronous input, because ``rst_n`` comes from a register of the top.

Skew
----

At the slow corner the budgets hold while the top's flop at each tile port is
clocked within 30 ps of the mean arrival at the tile's registers, which is also
the window that sign-off allows for port registers. At the fast corner the
window is 15 ps either way. A top flop that drives a tile input may be clocked
at most 15 ps early, since an earlier launch brings the 36 ps clock-to-output
below the 20 ps minimum. A top flop that captures a tile output may be clocked
at most 15 ps late, since the tile's fastest output path is the same 36 ps and
the top flop needs its hold time and 8 ps of uncertainty on top.

Clock arrival at the tile
-------------------------

The top balances against the tile's insertion delay, which the tile flow
writes to ``build/car_tile/views/insertion.txt`` with its views. It is the
mean clock arrival at the tile's registers, measured from an ideal edge at the
tile's clock pin, the same way the timing views count it. The routed tiles
of releases 1.2 (runs S6 and S7), 1.3 (run A6), 1.4 (run L5) and 1.5 (run N1)
give these values:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - SS
     - 228.3 ps
     - 199.9 ps
     - 243.6 ps
     - 224.8 ps
   * - TT
     - 162.8 ps
     - 142.1 ps
     - 174.2 ps
     - 160.9 ps
   * - FF
     - 125.5 ps
     - 109.5 ps
     - 134.4 ps
     - 124.4 ps

Release 1.4's tree is deeper, because the tree builder balances the new
gated register groups against the free clock (run record L1 to L5). Release
1.5's tile, laid out again with the clamp, came out 18.8 ps shorter at SS,
and the top was balanced to its own views. Release 1.6 keeps release 1.5's
tile.

Note that a real driver at the pin makes the edge slower. With the
``BUFx4`` of the budgets in front of the pin, the same registers see the clock
29 ps later at SS and 10 ps later at FF, and the top's own buffer at the pin
must be counted in its arrival at the pin.

Tile outline
============

The four tiles are mirrored copies of one layout, so the outline must put the
pins of every copy on the top's routing tracks. A pin at height ``y`` in the
tile lands at ``Y + y`` in an R0 or MY copy placed at ``Y``, and at
``Y + H - y`` in an MX or R180 copy, where ``H`` is the tile height. The
platform lays horizontal tracks at an offset from the die's origin:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Offset
   * - M4
     - 0.048 um
     - 0.012 um
   * - M6
     - 0.064 um
     - 0.016 um

With ``Y`` on a common multiple of the pitches and ``y`` on a track, the R0
copy is on track, and the mirrored copy is on track only if ``H - 2 x offset``
is a whole number of pitches. For M4 that needs ``H`` to be 0.024 um past a
multiple of 0.048 um, and for M6 0.032 um past a multiple of 0.064 um. Both at
once would need ``6a - 8b = 1`` in whole numbers, which has no solution, and
moving the pins off their own tracks does not help because the two conditions
add up to the same one. So a mirrored tile can keep only one of the two
layers on track, and every signal pin is on M4. The 314 pins fit in the 25 um
span at one pin per track or a little more.

The height must also be a whole number of 0.27 um rows plus the 1.08 um core
margin on each side. Rows and the M4 condition together give
``H = 1.08 + 2.16 n`` um, and every copy placed with its origin on a multiple
of 2.16 um then has all its pins on track. The plan's rule of a multiple of
8.64 um puts the mirrored copies half a pitch off on both layers.

Release 1.2 took the width from 56% utilization of the synthesized cells
with their scan twins and the SRAMs (8,479.5 um2), rounded up to whole
sites. The top's central column is two tile heights plus the plain channel
minus two tile widths, here with the channel at its 10 um maximum. That
outline is now fixed in the tile's flow configuration, and the floorplan
check holds the synthesized area to more than 55% and at most 56% of its
core.

.. list-table::
   :header-rows: 1

   * - Height
     - Width
     - Utilization
     - Column
   * - 145.80 um
     - 107.622 um
     - 55.98%
     - 86.4 um
   * - 147.96 um (release 1.2)
     - 106.056 um
     - 55.98%
     - 93.8 um
   * - 150.12 um
     - 104.544 um
     - 55.98%
     - 101.2 um
   * - 154.44 um (releases 1.0 and 1.1)
     - 101.628 um
     - 55.98%
     - 115.6 um

``scripts/tile_outline.py`` refuses a height that breaks the M4 condition or
a width of part of a site, and ``scripts/pin_tracks.py`` checks the placed
pins in all four orientations.
