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

A crossing has the 1000 ps period less 30 ps of setup uncertainty, so 970 ps
for the launching flop's clock-to-output, the wires on both sides and the
capturing flop's setup time. We give the outside 550 ps, because the top's part
runs through the congested middle band and must cross the channel, and the
tile keeps 420 ps.

At the slow corner a ``DFFHQNx2`` takes about 80 ps from clock to output with a
light load, and its setup time is about 25 ps. An input therefore leaves about
395 ps inside the tile for the input buffer and the wire from the south-east
pin group to the port flop, which reaches any point of the tile. An output
leaves about 340 ps after the tile flop's own clock-to-output. On the top side,
550 ps covers a flop in the middle band, up to about 100 um of buffered wire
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
     - 550 ps
     - 20 ps
     - 14 ps
   * - all tile outputs
     - 550 ps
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
