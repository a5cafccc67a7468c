========================================
car_top: power grid over the tiles
========================================

The first full sign-off of the routed top failed only the static IR drop.
Each tile counts at the 30.8 mW of its own sign-off run (SRAMs included), and
sign-off feeds the grid at three points under every 16 um bump, each rail's
bumps 50 um apart on M9. The worst node was the current sink of a tile, in
the middle of the tile, because all of a tile's current comes down through
the top's M7 to M9 straps above it::

   fail drop/VDD: 2.6747 % (at most 2), 18.7 mV at u_tile0 (50.814, 241.977)
   fail drop/VSS: 2.7263 % (at most 2), 19.1 mV at u_tile3 (268.056, 77.247)

The largest currents ran in the M8 straps next to the bump columns, 4.6 mA
in a strap, and M7 to M9 have 0.4 ohm a square. M8 and M9 cannot be drawn
wider than 2 um, so straps were added instead. M7 now runs every 5.4 um
rather than 10.8 um, and M8 every 12.5 um rather than 25 um. M9 stays under
the bump columns. Sign-off's power and ir checks were run on the change in
a separate build before the top was rebuilt with it.

=================  ====================  ====================
Rail               Before                After
=================  ====================  ====================
VDD                2.67% (18.7 mV)       1.73% (12.1 mV)
VSS                2.73% (19.1 mV)       1.88% (13.2 mV)
power              179.7 mW              179.6 mW
=================  ====================  ====================

The rebuilt top is the same layout as the trial build, DEF for DEF. The
drop is still highest at the tiles' current sinks, and the limit leaves
about 6% of margin on VSS. Note that the top's 2.0% and the tile's own 1.0%
add up to the 3% that the specification allows a rail.
