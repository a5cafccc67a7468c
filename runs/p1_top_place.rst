=====================================
P1: top placement on a stand-in tile
=====================================

The top was synthesized with the tiles as hard instances (32,003 cells, 8,903
of them registers, against the estimate of 14,000) and placed on the T1 tile
outline. Since the tile had no timing view yet, the tile's abstract and
timing model were written from its placed DEF for this run only. The die came
out at 340.47 um square with a central column of 150.39 um and a middle band
of 64 um, because the T1 tile is 165 um high.

=================================  ==================
Stage                              WNS / TNS (ps)
=================================  ==================
global placement                   -18.9 / -18.9
detailed placement, first try      -69.5
after setup repair                 0 / 0 (+0.1)
=================================  ==================

The worst path ran from ``u_tile0`` ``scan_out[0]`` straight to the top's
``scan_out[0]`` port, with no top register between, over the 170 um from the
die center to the south edge. The functional SDC gave it the shortest port
budget. A setup repair after detailed placement buffered it. Hold at
placement was +31 ps with ideal clocks, the floorplan check passed 33 of 33
items, and there were no congestion markers or open supply pins.

Two faults of the floorplan showed here. The mirrored tiles (MX and R180)
have 135 M6 pins each 8 nm off the top's tracks, because the tile has pins on
M4 and M6 and the two layers' track offsets do not both survive a mirror. The
column is 40 um wider than planned. Both go back to the tile's outline.
