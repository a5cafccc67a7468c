=========================================================
S1: the whole rebuild and sign-off, from a clean checkout
=========================================================

Run S1 is ``make signoff`` on a fresh clone of commit ``ef38db4`` with an empty
``build/``, the flows at 6 threads and the sign-off command at 8. It rebuilt
both levels from the RTL to GDS, ran the sign-off command at each level and
then the project's own checks. All 15 steps passed in 79.7 minutes.

=======================  ========  =======================================
Step                     Time      Result
=======================  ========  =======================================
case files               5 s       pass
tile to GDS and views    303 s     pass, with the CI checks of the tile
top to GDS               156 s     pass
tile sign-off            1,423 s   ``SIGNOFF PASS car_tile: 29 passed``
top sign-off             2,831 s   ``SIGNOFF PASS car_top: 30 passed``
four-state check         1 s       0 unknown samples in 62,422 cycles
map latency, simulation  1 s       7 cycles at every tile port to every bank
scan shift, tile         3 s       4 chains
scan shift, top          4 s       20 chains, through the tiles
flat timing              14 s      both modes, SS and FF
map latency, timing      12 s      0 of 896 stage checks fail
tile-port clock report   5 s       pass
floorplan checks         5 s       tile and top
hand-off views           17 s      pass
=======================  ========  =======================================

The DEF of each level equals that of runs T3 and P4 byte for byte, so this
run rebuilt the signed-off layouts from committed files alone, and its
figures are theirs.

===========================  ==============  ==============
Figure                       car_tile        car_top
===========================  ==============  ==============
setup slack, SS              +31.1 ps        +63.2 ps
hold slack, FF               +11.6 ps        +8.5 ps
static IR drop               0.32%           1.88%
power of the workload run    30.8 mW         179.6 mW
lines, branches covered      99.8%, 99.5%    99.9%, 99.6%
mutants caught, control      30/30, 20/20    30/30, 16/20
die area                     15,695 um2      101,678 um2
===========================  ==============  ==============

The tile's clock arrives at its registers 249.6 ps after its pin at SS in
sign-off, which counts the ``BUFx4`` that drives every input in the SDC. The
timing views, written without that driver, give 221.9 ps.

What the pictures show
======================

``doc/images/car_tile.png`` is the routed tile from M3 up, with north at the
top. The SRAMs stand along the north edge in two back-to-back pairs whose
pins face outward: the two 256x128 feature memories in the north-west (y =
69 to 153 um) and the two 256x64 luma memories in the north-east (y = 111
to 153 um). Between the pairs runs a 16 um channel into which the east
feature memory and the west luma memory both face. Standard cells fill the
L-shaped rest of the core. The MAC array takes most of it (its 2,511 named
cells lie between x = 15 and 80 um and y = 12 and 85 um), the weight
registers sit east of the middle, and the map fetch and the requantizer sit
by the pin corner. Every signal pin is on M4 at the south end of the east
edge, the corner that faces the middle band in the top. Global routing used
20.2% of the tracks, 24.4% on M3, without overflow. Its tightest spot, 90%
of what detailed routing can fill, is at (52.4, 107.2) um, at the mouth of
the channel between the two pairs.

``doc/images/car_top.png`` is the routed top with M1 and M2 hidden. The
four tiles fill the corners as mirrored copies, with their pin corners
facing the middle band. The eight banks stand in the central column, four
across its north half and four across its south half, in pairs whose pin
edges face each other over a 20 um channel. The crossbar and the rest of the
top's logic sit in those channels and in the 64 um middle band. The wires
are densest in the column, where the return buses and the request paths
meet. The pixel pins enter through the channel between the north and south
tiles, the side and AXI pins at the north end of the column, and the clocks,
resets and scan at its south end.

Not checked here
================

The run read the committed bench of ``ef38db4``. The bench changes that
followed (three more mutants killed, a 129-line picture, the mid-picture
weight run) were checked by run S2.
