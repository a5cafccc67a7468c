====================
Anoa-CAR design plan
====================

Anoa-CAR removes coding artifacts from the luma of a 3840-pixel-wide picture
with a small three-layer network. The picture is cut into four vertical
stripes of 960 pixels, and four copies of one hardened tile (``car_tile``)
filter one stripe each. The top (``car_top``) turns the decoder's side
records into a map of per-channel scale and bias, keeps that map in eight
SRAM banks that the tiles read through a crossbar, and also holds the stripe
distributor, the output merger and the AXI4-Lite registers. The kit is ASAP7,
and timing is closed at SS (0.63 V, 100 C) with the core clock at 1.1 GHz
(909 ps) from release 1.3 on. Releases 1.0 to 1.2 ran it at 1.0 GHz.

Everything that is visible at the ports and registers of both levels, and the
exact filter arithmetic, is specified in `Anoa-CAR interface
<interface.rst>`_. This plan gives the structure behind it and derives the
sizes and margins. Figures marked *planned* come from the estimates we
started with and are replaced by measured ones as synthesis and layout runs
produce them.

Levels and units
================

=============  ==============================================================
Instance       Contents
=============  ==============================================================
``car_top``    distributor, map generator, map banks and crossbar, merger,
               AXI4-Lite slave and registers, reset synchronizers
``u_tile0``    ``car_tile`` for stripe 0 (the westmost), north-west corner
``u_tile1``    ``car_tile`` for stripe 1, north-east corner
``u_tile2``    ``car_tile`` for stripe 2, south-west corner
``u_tile3``    ``car_tile`` for stripe 3, south-east corner
=============  ==============================================================

The top's units:

=====================  =======================================================
Unit                   Job
=====================  =======================================================
stripe distributor     decodes the stripe tag, one 16-beat FIFO for each
                       tile, checks ``sof`` and ``eol`` against its counts
side input register    holds one side record at the north pins, drives
                       ``side_ready`` from a flop
map generator          places side records, looks up map entries, gathers a
                       32x32 quadrant and writes its four words whole
map crossbar           eight ``fakeram_256x128`` banks, round-robin
                       arbitration per bank, request and return pipelines,
                       slot state
output merger          two spare entries per tile, round-robin over the tiles
                       with a beat ready
AXI4-Lite slave        12-bit address space on ``axi_clk``, access to the
                       core's register block
register block         ``CTRL``, ``STATUS``, ``HEIGHT``, ``NEUTRAL``, the LUT,
                       broadcast of tile configuration words
=====================  =======================================================

The tile's units:

=======================  =====================================================
Unit                     Job
=======================  =====================================================
input and luma buffer    two spare entries, beat unpacking, two
                         ``fakeram_256x64``
window and layer 1       3x3 luma window, requantization to INT8
feature buffer           two ``fakeram_256x128``
layer 2                  3x3 feature window, scale and bias from the map entry
map fetch                one map word prefetched ahead of layer 2
MAC array                ``COLUMNS`` columns shared by the three layers
layer 3 and output       1x1 layer, add-back, clamp, output beats
configuration            weight and bias flops behind clock gates, status
=======================  =====================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``car_sram_256x128``, ``car_sram_256x64``, ``car_clock_gate`` and
``car_sync``. A tile knows nothing of its stripe number. The crossbar adds the
stripe's map offset, and the distributor and merger carry the tag.

Tile data path
==============

A stripe line arrives as 242 beats (968 pixels, with four halo pixels on each
side). Layer 1 computes 962 feature positions, one column beyond each edge of
the stripe, so the tile reads input pixels 2 to 965, which is 964 pixels a
line. We keep the two previous input lines, one line per macro, and the
incoming line completes the 3x3 window. Layer 1 writes its features into the
feature buffer in the same way, two lines in two macros, and layer 2 reads
the 3x3 window over those two lines and the line being computed.

==============  ===========  ===================  =============  ===========
Buffer          Macro        Per line             Word packing   Words used
==============  ===========  ===================  =============  ===========
luma            256x64       964 pixels           six 10-bit     161 of 256
                                                  pixels
features        256x128      962 positions,       four           241 of 256
                             four INT8 channels   positions
==============  ===========  ===================  =============  ===========

The word counts are ceil(964 / 6) = 161 and ceil(962 / 4) = 241. A luma word
uses 60 of its 64 bits. Each macro is read at a column and then rewritten at
that column with the newest line, so two macros a buffer are enough. The
access load is light. At six cycles a position a luma macro sees two accesses
every 36 cycles and a feature macro two every 24 cycles.

The picture's top and bottom edges repeat the edge line, and a tile finishes
its last output line as soon as the configured last input line has arrived.
Layers 2 and 3 complete a line before the next one starts. This costs a
short drain at every line end (see `Throughput`_), and it means that a tile
never needs the next CTU row's map to finish line 63 of the current one.

MAC array and schedule
======================

The array has ``COLUMNS`` columns of signed 10-bit by 8-bit multipliers with
24-bit accumulators (``car_pkg``, planned 32, accepted 30 to 48, set to 31). One step
of the fixed schedule handles one feature position and one output pixel,
which is 36 MACs of layer 1, 144 of layer 2 and 4 of layer 3, 184 in all. A
step takes

    K = ceil(184 / COLUMNS) cycles (``STEP_CYCLES`` in ``car_pkg``),

and the columns are busy in 184 / (K x COLUMNS) of the cycles. We require at
least 95% at the chosen ``COLUMNS``. The throughput target allows 7% of loss
in total, and the rest of it is needed for halo positions, line-end drain and
map waits.

=========  ===  ===============  ===========  ===========
COLUMNS    K    MAC slots/step   Busy         95% rule
=========  ===  ===============  ===========  ===========
30         7    210              87.6%        fails
31         6    186              98.9%        meets
32         6    192              95.8%        meets
33         6    198              92.9%        fails
34         6    204              90.2%        fails
35         6    210              87.6%        fails
36         6    216              85.2%        fails
37         5    185              99.5%        meets
38         5    190              96.8%        meets
39         5    195              94.4%        fails
40         5    200              92.0%        fails
41         5    205              89.8%        fails
42         5    210              87.6%        fails
43         5    215              85.6%        fails
44         5    220              83.6%        fails
45         5    225              81.8%        fails
46         4    184              100.0%       meets
47         4    188              97.9%        meets
48         4    192              95.8%        meets
=========  ===  ===============  ===========  ===========

The RTL builds ceil(184 / K) columns, which is all the columns that a step of
K cycles can use, so every ``COLUMNS`` with the same K gives the same array.
At the planned 32 columns K is 6 and the array has 31 columns, which is why
the package sets ``COLUMNS`` to 31. The reference model computes the same
figures for every ``COLUMNS`` in the range.

We set the size at the first synthesis, to come nearest the estimate of 28,000
cells a tile among the sizes that meet the 95% rule (run T1 in the run table):

=========  ===  ===========  =============
COLUMNS    K    Tile cells   Registers
=========  ===  ===========  =============
31 (32)    6    27,703       6,593
37         5    31,598       7,090
46         4    35,103       7,625
=========  ===  ===========  =============

Throughput
==========

The target is 0.93 x 4 x COLUMNS / 184 output pixels a cycle, first output
to last, over a 3840-wide six-line band. At 31 columns that is 0.627 pixels a
cycle for the chip, or 0.1567 for each tile. A tile therefore has a budget of
960 / 0.1567 = 6,126 cycles for each 960-pixel output line.

===========================================  ===========
Per tile and output line (COLUMNS 31)        Cycles
===========================================  ===========
ideal, 960 x 184 / 31                        5,698
schedule, 962 steps x 6                      5,772
budget from the target                       6,126
left for line-end drain and map waits        354
===========================================  ===========

The 354 cycles bound the pipeline depth that layers 2 and 3 drain at every
line end, together with any cycle lost to a late map word. Over the six-line
band the schedule alone gives 23,040 / (6 x 5,772) = 0.665 pixels a cycle.
The input side is not a limit. The shared input port needs 4 x 242 beats per
5,772 cycles, which is 17% of its cycles, and the output port about the
same.

At 1.1 GHz the target of 0.627 pixels a cycle is 690 Mpixel/s (627 Mpixel/s
at the 1.0 GHz of releases 1.0 to 1.2), above the 594 MHz pixel rate of a
3840x2160 raster at 60 Hz with blanking.

Parameter map
=============

Packing and addressing
----------------------

A map entry is 32 bits, one scale and bias byte for each of the four layer-2
channels, and stands for one 8x8 block. A CTU row has 480 x 8 = 3,840
entries. Two CTU rows (one being written while the other is read) are 7,680
entries, or 1,920 words of four horizontally adjacent entries. The eight
banks hold 8 x 256 = 2,048 words, so rows 240 to 255 of every bank stay
unused. With slot ``S``, block row ``b`` of the CTU row and word column
``u``, word ``w = 960S + 120b + u`` lies in bank ``w mod 8`` at row
``w div 8``.

A stripe is 120 block columns, so 30 words a block row, and the crossbar adds
``30t`` for tile ``t``. Because 960 and 120 are multiples of 8, the bank
depends only on the column, ``(u + 30t) mod 8 = (u + 6t) mod 8``. The four
tiles at the same column ``u`` therefore fall on banks ``u``, ``u + 6``,
``u + 4`` and ``u + 2`` (mod 8), which are always four different banks. At
``u = 5``, for example, tiles 0 to 3 read banks 5, 3, 1 and 7. The four words
of a quadrant lie 120 words apart, in one bank, so the generator writes a
quadrant as four accesses to that bank.

A tile needs one map word every 32 pixels, that is every 32 steps or 192
cycles at ``COLUMNS`` 31. With one word prefetched ahead, a read of 7 cycles,
or 11 when it loses to all four other requesters of its bank, is hidden.

Map read latency
----------------

A map read takes exactly 7 cycles without contention, from the edge at which
the tile's request register launches it to the edge at which the tile's
response register captures the word. Every long wire crossing has a stage of
its own, and there is no spare stage.

=====  ===========================================  =========================
Edge   Register that captures                       Placed
=====  ===========================================  =========================
0      tile request register (launch)               tile, at its map pins
1      top port register for the request            middle band, at the tile
2      bank request register, after the stripe      beside the bank's pin
       offset is added and the bank arbitrated      channel
3      the macro's own input register               bank
4      bank output register                         beside the bank's pin
                                                    channel
5      return multiplexer register                  crossbar, middle band
6      top port register for the response           middle band, at the tile
7      tile response register                       tile, at its map pins
=====  ===========================================  =========================

The stages from edge 1 to 2 and from 4 to 5 carry the longest wires, from a
tile's pins to a bank in the far row on the other side of the column. With
the floorplan below that is about 95 um across and 115 um along the column,
some 210 um in all. Each cycle lost in arbitration adds one cycle.

Slots
-----

The generator writes CTU rows into slots 0, 1, 0, 1 and so on, counting every
CTU row since the core reset, across pictures too, and every tile reads its
rows in the same order. Both start at slot 0 after a core reset. A picture's
last CTU row switches the slot like any other, even when it is shorter than
64 lines. Slot states, completion and release are specified in the
interface.

Floorplan
=========

Tile outline
------------

Utilization is 56%, counting standard cells and macros over the core, and it
fixes the tile outline at RTL freeze. We started from a planned outline of
95 x 145 um for 28,000 cells. The first synthesis (run T1) gave 27,703 cells
with 4,267 um2 of standard-cell area once every flop is counted at its scan
twin's size, 0.154 um2 a cell rather than the planned 0.125, so the tile had
to grow.

=============================================  ==============  ==========
Figure                                         Value           Status
=============================================  ==============  ==========
macros, 2 x 16.72 x 84 + 2 x 16.72 x 42        4,213 um2       kit
standard cells with scan flops                 4,267 um2       run T1
cells and macros                               8,480 um2       run T1
core at 56%, 8,480 / 0.56                      15,143 um2      derived
core, 103.896 x 145.80                         15,148 um2      run O1
outline, 106.056 x 147.96                      15,692 um2      run O1
=============================================  ==============  ==========

The core stands 1.08 um inside the outline on every side, because supply
rails that reach the outline would become stray M1 and M2 pins. The height is
chosen first, so that mirrored copies stay on the top's routing tracks, and
the width follows from area. A tile pin at height ``y`` lands at ``H - y`` in
an MX or R180 copy. M4's tracks start at 0.012 um with a 0.048 um pitch and
M6's at 0.016 um with a 0.064 um pitch, and no height puts pins of both
layers on track in all four orientations, so every signal pin is on M4. With
whole rows of 0.27 um that leaves heights of ``1.08 + 2.16n`` um.

Releases 1.0 and 1.1 used ``n = 71`` (154.44 x 101.628 um), which gave a
central column of 115.6 um and a die of 318.87 um. The die side follows the
tile height, not what the column needs, so release 1.2 takes ``n = 68``:
147.96 um high and 106.056 um wide at the same area, a column of 93.8 um and
a die of 305.91 um (93,581 um2, 8% less). ``n = 67`` would leave bank pin
channels of 5.8 um, below the 8 um that the floorplan script accepts. The
outline study (run O1) compared this outline with two others before any was
routed; its record gives the figures.

The four SRAMs stand in a row along the tile's north (outer) edge, in
back-to-back pairs with their pins facing open channels, the luma pair
nearest the pixel pins. They take 4 x 16.72 = 66.9 um of the width. The
feature macros reach 84 um down from the north edge, and the MAC array sits
below them, between the feature macros and the map port.

All signal pins are on the tile's east edge (in R0) within 25 um of its
south-east corner, with the map port nearest the corner. The tile has 314
signal pins, all on M4, which fill 15.1 um at one pin per track (0.048 um),
so the 25 um span has room for spacing. The exact order is the one the tile's pin
script writes, and it is handed off as the tile pin order (see the
integration notes).

Die and column
--------------

The die is square. The tiles sit in the corners, ``u_tile0`` north-west at
R0, ``u_tile1`` north-east at MY, ``u_tile2`` south-west at MX and
``u_tile3`` south-east at R180, so that every copy's pins face the middle of
the die. North and south tiles are separated by plain channels of 10 um (a
parameter of the outline script, ``TOP_PLAIN_CHANNEL``, at most 10 um), and a
central column separates west from east.

=============================================  ==============  ==========
Figure                                         Value           Status
=============================================  ==============  ==========
die side, 2 x 147.96 + 10, in whole rows       305.91 um       run O1
die area                                       93,581 um2      run O1
column width, 305.91 - 2 x 106.056             93.80 um        run O1
middle band                                    64.0 um         run O1
bank rows, 2 x 84                              168 um          kit
bank pin channels                              9.46 um each    run O1
top standard cells                             32,974          run O1
die utilization, tiles and banks included      84.7%           run O1
=============================================  ==============  ==========

The die side must equal both two tile heights plus the channel and two tile
widths plus the column, so the column width is ``2H + 10 - 2W``. The column
holds the eight banks in two rows of four, north and south of the middle
band, each row as two facing pairs whose pins share a channel. Four banks
take 66.9 um of the 93.8 um, and with 2 um halos on the tile sides and
between the pairs that leaves two shared pin channels of 9.46 um. The
floorplan script refuses channels under 8 um, which puts the narrowest column
at about 91 um.

Bank wiring
-----------

A bank has 267 signal pins on M4 along its channel edge, so a pair brings 534
signals into its channel. M3, M5 and M7 give 64 vertical tracks per um
together, and at half of them a 9.46 um channel carries about 300 wires to
the middle band. The rest cross a bank. A wire leaves its M4 pin into the
channel, climbs to an M6 jog that takes it over the bank's edge, and runs
north or south on M5 or M7 above the bank. The bank's obstruction covers M1
to M4, and its own supply grid (M5 straps of 0.12 um at 2.16 um) takes about
a fifth of M5, so a 16.72 um bank offers about 500 vertical tracks above it,
250 at half use. Each pair thus has about 300 + 2 x 250 = 800 wires of room
for its 534 signals. The router chooses this pattern itself, because the
layers above the banks are open to it. Releases 1.0 and 1.1 ran every bank
signal inside channels of 20.4 um, which set a floor of about 101 um on the
column.

Column budget
-------------

The top's standard cells sit in the column's rows and in the plain channels.
The table gives the row area of each region, after the macros and their halos
are cut out, and the top's cells placed there after the clock tree and global
route (``scripts/column_budget.py``, make ``grt-top``). The four pin channels
are counted together.

=================  =========  =========  =========  =========  =========
Region             Rows 1.1   Cells 1.1  Rows 1.2   Cells 1.2  Density
                   (um2)      (um2)      (um2)      (um2)      1.2
=================  =========  =========  =========  =========  =========
north end          4,676      787        3,147      1,570      49.9%
pin channels       5,480      2,153      1,816      931        51.3%
middle band        6,819      3,106      5,422      2,672      49.3%
south end          4,675      505        3,147      1,433      45.5%
plain channels     1,152      120        1,202      19         1.6%
all                22,802     6,670      14,733     6,626      45.0%
=================  =========  =========  =========  =========  =========

Release 1.1's figures are from its routed layout (run S4), and release 1.2's
from run O1 at global route. The top's cells need about 45% of the rows in
1.2, against 29% in 1.1, or 51% if the pin channels were kept clear. The
narrow channels take 931 um2 of cells where the wide ones took 2,153, and the
rest moves to the column's ends, whose share of the top's cells grows from
19% to 45%. The middle band stays about half full in both.

The middle band is as tall as the pin spans that face it. A north tile's pins
run 25 um up from the channel and a south tile's 25 um down, so the band is
at least 2 x 25 + 10 = 60 um, and with 2 um on each side for the pin
channels' mouths it is 64 um. No tile pin faces the back of a bank. It holds the
crossbar, the distributor at its west end and the merger at its east end.
Pixel input pins sit on the west edge at the die's center line and reach the
distributor through the west plain channel, and the output leaves through the
east plain channel to pins on the east edge. The AXI slave, the registers and
the map generator sit in the column's north end under the side and AXI pins.
Clock, reset and test pins are on the south edge.

The top's standard cells were planned at 14,000. The first synthesis gave
32,397 (run P2), 9,025 of them registers: the four 16-beat input FIFOs, the
128-bit return path of the crossbar and the enable multiplexers of ASAP7's
flops, which have no enable pin, take most of them. We kept every function
and record the miss against the estimate here and in the run table.

Routing layers
--------------

=======  ================  ===========================================
Level    Signals           Power
=======  ================  ===========================================
tile     M1 to M6          supply pins on M6 straps, M5 straps across
                           the macros' M4 supplies
top      M1 to M7          M7 straps over the tiles joining their M6
                           pins, M8 and M9 for power only
=======  ================  ===========================================

At the top, M3, M5 and M7 carry the vertical runs along the column, and bank
signals that find no room in their pin channel run on M5 and M7 over the
banks after an M6 jog (see `Bank wiring`_). M2, M4 and M6 carry the
horizontal runs across the middle band and the plain channels.

Clocking
========

=============  ============  ============  ==================================
Clock port     ``func``      ``shift``     Relation
=============  ============  ============  ==================================
``clk``        0.909 ns      10 ns         core clock
``axi_clk``    1.818 ns      10 ns         divided from ``clk`` by the SoC,
                                           rising with every other ``clk``
                                           edge
=============  ============  ============  ==================================

In mode ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift``
both are 1. Both modes use 30 ps of setup and 8 ps of hold uncertainty on
every clock, with 5% derates, early and late, on cells and nets. The SRAM
macros have a timing view at the typical corner only, so sign-off derates
them by 10% and every slack through a macro is an estimate.

``axi_clk`` is declared in phase with ``clk``, so the paths between the two
domains are timed as synchronous. The nearest edge pair is one ``clk`` period
apart in both directions, so such a path has 909 ps. The SoC may bring the two
edges to the pins up to 40 ps apart, either way, so the flow repairs the
paths between the two clocks against 40 ps more hold uncertainty than
sign-off uses (``constraints/car_top_flow_margins.sdc``). There are no
asynchronous crossings apart from the two reset pins.

The clock enters at the south edge and its root buffer sits in the middle
band. The top's tree feeds the four tile clock pins first and delays its own
sinks and the banks' clock pins by the tile's insertion delay, taken from the
tile's timing view. That delay is the mean clock arrival at the tile's
registers, 228.3 ps at SS and 125.5 ps at FF in the routed tile of release
1.2 (221.9 and 123.4 ps in 1.0, run T3), well above the 85 ps we first
assumed. Six ``BUFx12f`` stages delay the top's registers, and the
threshold-voltage flavour of the four cells of the tile branch is chosen on
the extracted layout. Both sides of every tile port then see the same clock
arrival, within -2.6 to +6.9 ps at SS and -10.7 to +6.1 ps at FF in release
1.2 (``make clock-report-top``, run S7). The skew this allows at the slow
and fast corners, and the extra 6 ps of hold margin kept for flat timing,
are part of the tile's port budgets.

Each of the eight bank clock pins gets a clock buffer of its own once the tree
is built. It stands beside the driver of the register leaf nearest to the pin,
is fed from that driver's input net, and takes the size (``BUFx4f`` to
``BUFx16f``) that brings the bank pin's arrival at SS nearest to the mean of
that leaf's registers. A bank's clock pin loads a net like some fifty
registers (25 fF against 0.44 fF for a scan flop's clock pin): joined to a
register leaf, it took that leaf's clock-pin slew over sign-off's 60 ps at the
typical corner, 63.6 ps in run S3 and, with the leaf's driver raised to
``BUFx16f``, still 60.6 ps in run S6. On drivers of their own the worst clock
pin of the top reads 32.3 ps (run C1).

Timing repair after the tree repairs setup only. Hold is repaired after
global routing, on its parasitics. Repaired on placement estimates, hold took
about 970 buffers more, three of them on the D pin of each of the map
generator's record registers, where the setup path from ``side_valid``
shares them (run record C1 and C2).

Resets
======

``rst_n`` (core) and ``axi_rst_n`` (AXI) are asynchronous active-low pins.
Each is synchronized to its own clock by two plain flops in ``car_sync``, and
every other register resets synchronously from the synchronizer output, so a
domain asserts and releases reset on a clock edge. Each domain passes its
synchronized reset to the other through one register of the receiving
clock, which is a timed synchronous path because the clocks are in phase. The
tiles receive the core reset on their ``rst_n`` pin and register it at the
input, so they enter and leave reset at least one core cycle after the top's
core logic. Nothing is sent to a tile in that window, because the top's side
of every tile port is either still in reset or held idle by ``CTRL.ENABLE``,
which a core reset clears.

A domain's logic enters reset on the third rising edge of its clock after its
pin falls. The ready registers are low from then on, so no handshake
completes after that edge, and a transfer that completes on that very edge is
discarded with the rest of the traffic in flight. The edge counts seen at
the pins are given in the interface.

The synchronizer's first flop may catch the falling pin mid-transition, so
only the second low sample is certain. ``axi_rst_n`` therefore needs two
rising edges of ``axi_clk``, and we ask the SoC for four. The AXI domain
samples the core's reset on every other ``clk`` edge, which needs the
synchronized core reset low for two ``clk`` cycles and therefore ``rst_n``
low across three rising edges. The slave's readies are registered from its
copy of the core reset, so they fall one ``axi_clk`` cycle after the slave
has seen it. An AXI access presented as ``rst_n`` rises is therefore refused
only when the pin was low across three rising edges of ``axi_clk``. That is
five rising edges of ``clk`` when the pin falls ahead of an ``axi_clk`` edge,
and six when it falls ahead of a ``clk`` edge alone. After a shorter core
reset, such an access can be taken before the slave has seen the reset, and
is answered with SLVERR. We therefore ask for ``rst_n`` low across at least
six rising edges of ``clk``.

A core reset alone clears the pipelines, FIFOs, map state and every register,
weights included. The AXI slave keeps running. A response that it raised
before the reset completes as raised, and every access that it holds is
answered with SLVERR once any response ahead of it has been taken. An AXI
reset alone clears the slave and leaves the core filtering.
After a core reset, software restores the configuration, restarts the frame
fetch and the decoder at the same picture and then sets ``CTRL.ENABLE``.

Power and IR drop
=================

The static drop limit of 3% a rail is shared between the levels, because a
cell in a tile sees the top's drop at the tile's M6 pins plus the drop inside
the tile. The top's grid carries the current of all four tiles and the banks
from the bumps, so it gets the larger part.

=======  =======  ==================  =========================================
Level    Limit    At 0.70 V           Load in the analysis
=======  =======  ==================  =========================================
tile     1.0%     7 mV                its own workload power, with 2 x 2.5 mW
                                      for the 256x128 and 2 x 1.5 mW for the
                                      256x64 macros
top      2.0%     14 mV               its own cells, 8 x 2.5 mW for the banks,
                                      and each tile at its own run's power
total    3.0%     21 mV
=======  =======  ==================  =========================================

The tile's own run is the top testbench's workload (``+test=workload``)
observed at ``dut.u_tile0``, and all four copies count at that power. That
power includes the tile's 8 mW of SRAMs, so the macros are not counted twice.
The package feeds the top's M9 straps from bumps 50 um apart for each rail,
VDD's columns at 12.5 um plus multiples of 50 and VSS's 25 um further. On
the 305.91 um die of release 1.2 that is six columns of six bumps for each
rail. The VDD column at 312.5 um, which fed the east tiles of the 318.87 um
die, falls outside, so the east tiles draw their VDD sideways along M8 from
the column at 262.5 um. M8 carries power only, so it takes the widest straps
the layer allows (2.0 um) every 6.25 um a rail, twice as dense as in 1.1.
That brought the top's drop from 2.02% to 1.02% on VDD in the outline study
(run O1), and M7, whose tracks the bank wiring needs, keeps its 1.1 straps.

Scan and cell mix
=================

Every functional flop except the reset synchronizers is on a scan chain.
Chains keep to one clock domain, so no lockup latch is needed, and they are
stitched by location after the first global placement. Shift runs at 100 MHz
on both clock ports.

=================  ==========  ==========================================
Chains             Count       Contents
=================  ==========  ==========================================
0 to 15            4 a tile    tile ``t`` holds chains ``4t`` to ``4t+3``
16 to 18           3           the top's ``clk`` flops
19                 1           the top's ``axi_clk`` flops
=================  ==========  ==========================================

At most 28% of the cells at each level are SLVT. Flops are RVT, and LVT and
SLVT cells are used for logic only where timing needs them.

Spare cells
===========

From release 1.1 on, both levels carry spare cells for fixes made in metal
and via layers alone. About 1% of each level's cells is enough for the late
fixes that a block of this kind usually needs (a few gates of decode, an
enable, a polarity or a register), and costs 0.2 points of utilization. The
spares are placed after global placement, in groups of 35 at the centroid of
the registers of the unit they serve, so that a fix is never far from its
logic. A unit with many registers gets several groups, each at the centroid
of an equal share of them along the unit's longer side.

=========  ========================================================  ======
Level      Groups                                                     Cells
=========  ========================================================  ======
tile       MAC array (3), feature line-buffer read path (2), luma     312
           line-buffer read path, map port, output requantizer
top        register block, map generator (2), crossbar (2), stripe    347
           distributor (2), output merger
=========  ========================================================  ======

A group holds inverters and buffers (5) for polarity and drive, two-input
NAND, NOR, AND and OR (10), three- and four-input AND and NOR for address
decodes (5), AOI21, OAI21, AO21 and AO22 (10) for muxes and merges, an XOR for
a parity or compare, two scan flops, and one tie-high and one tie-low for
constants. The register group at the top also holds 32 OA21 more, one for
each bit of the local read data, so that a read-only register or field can be
added in metal. Counts include the tie-low cells that hold the spares' inputs
(one for every ten spares, which keeps their load within the cell's limit).

Every input of a spare is tied low and every output is open. The spares and
their tie nets are dont_touch, so repair neither removes nor resizes them.
The spare flops are left free of dont_touch, because the tree builder stops
on a dont_touch flop. Their clock pins are tied like every other input, so
the tree does not reach them. An ECO that uses a spare flop joins its clock
pin to the leaf net of the clock tree that drives the nearest register of the
same domain, and sign-off then times the extra load on that leaf.

The spare flops are scan flops but stay off the chains, with ``SI`` and
``SE`` tied low. A flop that an ECO takes into use is therefore not
scanned, which costs its few faults of coverage. It could join a chain in
metal as well, by wiring its ``SI`` and ``SE`` and the next stage's ``SI``.
The spares drive nothing, so the four-state check, the scan shift simulation
and equivalence see the same design as without them, and the floorplan
checks count the spare flops apart and require them tied.

Release 1.1 and its ECO
=======================

The RTL in ``rtl/`` is frozen (see `RTL freeze`_), and ``make`` rebuilds
the base layers from it with the spares. Release 1.1 adds
the read-only ``REVISION`` register (0x014) as a change in metal and via
layers alone. Its RTL and testbench changes are patches in ``eco/``, which
``make eco-sources`` applies to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src``. The ECO stage (``flow/car_top/eco_revision.tcl``) opens the
routed base top and wires the register group's spares: a decode of word
0x005 from the sampled address, one spare flop as the select register, and
one OA21 on the output of each of the 32 local read data registers. The OA21
ORs the bit's REVISION value into the data on its way to the read data
register, with a tie-high or tie-low spare as the value. The path into the
local read data register is among the top's longest, so the change is made
behind that register, where the path to the read data register has most of a
cycle to spare (run record E1 to E3). The scan chain keeps the register's
own output. The stage reroutes only the nets whose pins change, and the
router moved six neighbouring nets besides (run S4). The result is a flow
variant of its own (``results/.../car_top/eco``) with its own sign-off
configuration.

Speed grade of release 1.3
==========================

Release 1.3 runs the same function with ``clk`` at 909 ps (1.1 GHz) and
``axi_clk`` at 1.818 ns, still ``clk`` divided by two. Scan shifts at 10 ns,
and the uncertainty and derates stay as they are. The periods are set once,
in ``constraints/clocks.tcl``. Every SDC of both levels sources that file,
the reset pins' bound is one core period from it, and ``make periods``
(``scripts/clock_periods.py``) writes the clock entries of ``design.json``
and ``designs/car_tile.json`` from it. ``make check-periods`` fails unless
the design files, the stand-alone SDCs of the hand-off at both levels and
flat timing all read 0.909 and 1.818 ns. The specification's limits name
1.0 ns as the longest period, which 909 ps meets.

The port budgets stay in picoseconds as the specification gives them,
because a neighbour's output delay does not shrink with our clock. So each
top port's internal share falls by 91 ps, and the AXI ports' by 182 ps. A
tile crossing has 879 ps. The tile takes 339 ps of it and the top 540 ps,
which leaves each side about 90 ps on release 1.2's layouts (port budgets
document, run B1).

Budget
------

Run B1 re-timed the routed layouts of release 1.2 at 909 ps. Two classes
failed, and we chose a fix for each class before changing anything.

=========================  =============  ========================================
Class                      Slack at 909   Fix
=========================  =============  ========================================
tile MAC accumulate and    -61.1 ps,      synthesis at 909 ps, which builds faster
multiply                   -59.6 ps       adders than the ripple it kept at 1.0 ns
                                          (886 ps of full adders on the worst
                                          path); repair sizes and swaps Vt
side input into the        -42.7 ps       a register at the north pins
generator                                 (``car_top_side_input``); 44 ps of clock
                                          derate and 191 ps of hold buffers sat on
                                          the pins' path to ``record``
top merger, generator      +7.0, +23.3,   synthesis at 909 ps and repair, no
decode, crossbar stage 2   +33.9 ps       change of their own
pixel, scan, AXI ports     +32.4, +29.6,  none
                           +80.0 ps
SRAM inputs, tile and top  +67.8, +39.6   none for setup; 10 ps more hold margin
                           ps, estimates  in repair (below)
tile port crossings        +81.6 ps in,   outside budget 550 to 540 ps
                           +99.9 ps out
``clk``/``axi_clk``        +79.9 ps       none
map stages 1 to 7          +33.9 ps       none
=========================  =============  ========================================

The tile's MAC paths are cells, with the clock derates at only 15 to 19 ps
because launch and capture share most of the tile's tree. So we neither
pipeline the multiply nor touch the tile's tree, unless a 909 ps synthesis
and layout still miss. Threshold voltage is left to synthesis and repair
within a plan of at most 20% SLVT cells in the tile and 5% at the top,
under the specification's 28%.

The side input is the one class that no area-neutral step closes. The record
registers loaded straight from ``side_data`` with ``side_valid`` in the load
enable, so the pins fanned out to 52 enable muxes in the generator, and hold
repair at FF put its buffers on the same nets. A holding register at the
north pins takes the pins with one mux each, and the port's own path then has
the whole 359 ps that the 550 ps budget leaves.

The clock tree stays as it is. The tile's insertion falls a little with the
new tile (216.4 ps at SS in run A1, 228.3 ps in release 1.2), and the top's
delay chain follows the tile's timing view as before. None of the failing
classes would gain from a later or earlier clock, because the MAC paths
have their launch and capture on one tree and the side input has no common
clock path at all.

Outline and hold
----------------

Synthesis at 909 ps gives 8,557.9 um2 of cells and SRAMs (8,479.5 um2 at
1.0 ns). At 56% that needs a tile of 107.028 x 147.96 um (15,836 um2, run A1),
over the specification's limit of 15,700 um2, which fixed the outline at RTL
freeze. So the tile keeps release 1.2's outline of 106.056 x 147.96 um
(15,692 um2) at 56.5% utilization, the denser and cheaper side of the
target. Sign-off's goal check failed the 56% outline in run R13. The die side is two tile heights and the channel, so the die stays at
305.91 um (93,581 um2) with the 93.8 um column of release 1.2.

The side inputs' paths into the holding register fit a narrow window: hold
at FF against a 0 ps minimum input delay, and setup in flat timing, which
counts the 550 ps budget from a mean arrival that takes in the tiles'
registers and reads these paths about 25 ps worse than the top alone. The
flow's SDC lets repair see them 5 ps later for hold and 25 ps later for
setup (runs A2 to A5). These margins and the SRAM hold margin below are the
last timing fixes of the release. They belong to the base flow, so ``make``
rebuilds the released layouts without any step by hand.

Hold repair gives the SRAMs' inputs 10 ps more margin than flops' inputs, by
18 ps of hold uncertainty on the macros' clock pins in the flow's own SDC at
both levels. The macros have a typical-only view, so their fast-corner hold
is an estimate, and release 1.2 lost 10 ps of it between repair and sign-off
(+20.1 ps in run S6, +9.6 ps at bank 6's ``ce_in`` in run S7). Flat timing
reports the least hold at macro inputs on a line of its own.

Power and area of release 1.4
=============================

Release 1.4 keeps the 909 ps grade and brings the tile back to 56% on release
1.2's outline, with less logic energy per cycle. The tile outline stays
106.056 x 147.96 um (core 103.896 x 145.80 um, 15,148.0 um2), because the
top's die, column and channels are built around it. The outline is now set in
the tile's flow configuration, and the utilization target of 56% belongs to
the floorplan check alone. That check requires the synthesized cells and
SRAMs to fill more than 55% and at most 56% of the core (8,331.4 to
8,482.9 um2, measured at their LEF sizes) and fails on any other outline.
Only synthesis and RTL can move that figure, and release 1.3's freeze gave
8,557.9 um2, 75 um2 over.

Where the power goes
--------------------

Sign-off's power item counts each SRAM twice: once by its Liberty model, at
the activity of the workload, and once as the fixed allowance of the
specification (2.5 mW for a 256x128 macro and 1.5 mW for a 256x64). Release
1.3's logic, everything but the allowance, was 24.8 mW in a tile and
40.2 mW for the top's own cells (runs R14 and R15, at TT). Nearly half of it
was the SRAM models' clock pins, which draw 1.345 pJ on every edge whether
the macro is enabled or not:

==========================================  ===========  ===========
Release 1.3, logic power at TT              Tile         Top's own
==========================================  ===========  ===========
SRAM clock pins (4 and 8 macros)            11.8 mW      23.7 mW
other SRAM pins and leakage                 0.5 mW       1.0 mW
flops                                       7.1 mW       10.1 mW
clock gates, buffers, inverters, logic      5.4 mW       5.4 mW
all logic                                   24.8 mW      40.2 mW
==========================================  ===========  ===========

The macros are enabled in few cycles of the workload: a feature memory in
4.5%, a luma memory in 3.4% and a map bank in 0.44%. The breakdown of run H0
gives the rest by unit, flop group and clock-tree level.

Fixes and their share
---------------------

The target is 9% less logic energy per cycle than release 1.3, which is
12.6 mW at the top, with the tile at most 30.6 mW and the top's own logic at
most 36.5 mW. We split it over two RTL changes, each with a line of the
breakdown as its reason. Expected figures come from the 1.3 activity and
are estimates until the release run measures them.

=================================  =========  ==========  ========  ====================================
Fix                                Tile       Top's own   Tile      Slack it spends
                                                          area
=================================  =========  ==========  ========  ====================================
a clock gate in each SRAM          -11.4 mW   -23.6 mW    +1 um2    SRAM input hold (the macro clock
wrapper, enabled by the access                                      comes one gate later), SRAM read
                                                                    paths, bank enables into the gate
one clock gate per group of        -0.5 mW    none        -125 um2  layer-1 and layer-2 operand select
line-buffer registers that load                                     (the windows launch it one gate
once a step or less (windows,                                       later)
history, gather, read data)
=================================  =========  ==========  ========  ====================================

Together they cut the top's power_mw by about 71 mW, far past the 12.6 mW
target, and nearly all of it is the SRAM models' clock-pin energy. That part
rests on the kit's typical-only SRAM view, so it is an estimate, and we
report the standard cells' logic power on a line of its own as well. The
multiplier operands get no gate: the MAC columns are busy in about 98% of
their cycles, and a gate between the operand registers and the multiplier
would sit on the tile's worst path.

The 16 line-buffer clock gates give back 118 um2 at synthesis (8,433.5 um2,
55.67% of the core, with the SRAM gates in), so no area recovery is needed
from synthesis effort. A synthesis at high effort was tried on the SRAM
gates alone: 8,493.4 um2, still over the band, with a worse slack estimate
(-41.6 ps against -28.4 ps). Sizing and Vt recovery on the routed design,
fewer clock buffers and fewer hold buffers were not tried for release 1.4.

Output clamp of release 1.5
===========================

The display scaler's line store takes luma in video range, 64 to 940, and
the add-back can leave it near black or white. Release 1.5 limits every
output pixel to that range when ``SHIFT.CLAMP`` (bit 12 of tile word 0x39) is
set. The field is 0 after reset, so software that never sets it sees release
1.4's outputs exactly.

The plan was a metal-only change on release 1.4's routed tile, with the
tile's own spare cells, as no spare had carried a change yet. It did not
meet timing, so release 1.5 is an all-layer change. We keep the plan and its
outcome here because the next late change will meet the same limits.

Cut point and base slack
------------------------

The clamped pixel is the 10-bit bus between the adder's clamp to 0..1023 and
the beat registers. In release 1.4's netlist each bit drives exactly four
loads, the multiplexers of ``beat_data[30 + bit]`` and of the three
``beat_pixels`` registers of that bit. Bits 9 to 7 are equal in P, 64 and 940
whenever the clamp acts, so the change needs 7 cuts and moves 28 load pins.

==========================================  =============  =============
Path the change touches (sign-off, R17)     Setup, SS      Hold, FF
==========================================  =============  =============
pixel bus into the beat registers           +114.9 ps      +57.5 ps
``cfg_rdata[12]`` data input                +128.4 ps      +73.1 ps
``SHIFT`` write decode (load, hold select)  +287.2 ps      +100.0 ps
==========================================  =============  =============

Spare cells by group
--------------------

Each group holds the standard mix of 35 cells. Two groups are near the
cells the change touches, and none is by the pixel bus itself:

==============  ==============  ==========================  =============
Group           Center (um)     Distance to                 Cells planned
==============  ==============  ==========================  =============
``requant0``    (85.2, 25.3)    pixel drivers 36 um,        21
                                ``cfg_rdata[12]`` 5 um
``map0``        (94.8, 12.2)    pixel drivers 39 um,        7
                                ``cfg_rdata[12]`` 28 um
==============  ==============  ==========================  =============

The requantizer's group takes the clamp register (a spare ``SDFHx1``,
cleared by the load and hold selects, which are both low in reset) with its
``AO22`` and inverter, and 18 cells of the clamp: ``NOR3``, ``NOR2``, two
``NAND2``, ``OR2``, two ``AND4``, four ``AO21``, ``AO22``, ``AND2``, two
``AND3``, ``INVx2``, ``OAI21`` and the tie-high cell. The map port's group
takes the clamp's ``AND3`` of bits 9 to 7, the write data inverter and the
read-back (three ``NOR2``, an ``AND4`` and an ``AO21`` onto
``cfg_rdata[12]``). The register joins the
scan chain after its nearest chained register, and its clock comes from the
nearest leaf net that drives no port register.

Outcome
-------

The clamp must decide "above 940" from all ten bits, so its longest path is
five spare cells after the latest pixel bit. At global route (run M1) the
clamp paths missed setup by 215 to 268 ps at SS. The spare cells, regular-Vt
and single drive, took 55 to 85 ps each at SS, and the bus went 36 um out to
the group and back, against 115 ps of base slack. The read-back met setup by
0.5 ps.

Runs M2 and M3 put the clamp behind the sender's queue instead, where the
port register ``pix_out_data`` loads the head entry with 437 to 561 ps of
slack. That takes four clamps, one a pixel of the beat, and about 115 spare
cells. Only the lane whose cells sat in the requantizer's group met timing
(+177 ps). The others reached groups 60 to 90 um away or spread over two of
them, and missed by up to 366 ps.

Release 1.5 therefore has new base layers. The clamp is in ``rtl/`` at the
same point of the requantizer, the tile is laid out again on release 1.2's
outline with its synthesized area in the floorplan check's band, and
``REVISION`` reads 0x01050105. The findings of the review of this job are in
the project's review table with the run or test that covers each.

Port budgets
============

The tile's port budgets, the skew they allow and the hold margin kept for
flat timing are derived in the section *Tile port budgets* of `Anoa-CAR port
budgets <budgets.rst>`_. The tile meets them in its own sign-off, and the
flat timing run checks them across both levels.

RTL freeze
==========

The RTL of release 1.6, frozen at commit ``49e6792``, changes only the AXI
slave of release 1.5's, which now answers an access that it held across a
core reset with SLVERR (interface specification, *AXI4-Lite slave*). The
released top synthesizes to 32,167 cells, and the tile is release 1.5's. The ECO's
patches apply to it unchanged but for the ``REVISION`` value, 0x01060106.

The RTL of release 1.5, frozen at commit ``795963a``, adds the output clamp
of the section *Output clamp of release 1.5* to release 1.4's. Its synthesis
gives 8,445.4 um2, 55.75% of the tile's core. The ECO's patches in ``eco/`` apply to it unchanged but for the
``REVISION`` value, 0x01050105.

The RTL of release 1.4 was frozen at commit ``384bc1f``, which holds the clock
gates of the section *Power and area of release 1.4*, with ``REVISION``
0x01040104.

The RTL of release 1.3 was frozen at commit ``08b1bc3``, which adds the side
input register and the generator's decode on arrival (runs B1 and A1). At
that freeze the top's testbench reached 99.9% of the RTL's lines and 99.8% of
its branches, and caught 30 of 30 drawn mutants and 18 of 20 in control
logic. The tile's RTL was unchanged, and it kept release 1.2's outline at 56.5%
utilization. The ECO's patches in ``eco/`` apply to
this RTL unchanged but for the ``REVISION`` value, 0x01030103.

Releases 1.0 to 1.2 were built from the RTL frozen at commit ``bc1cb02``. At
that freeze the testbench reached 99.9% of the RTL's lines and 99.6% of its
branches, and caught 30 of 30 drawn mutants and 16 of 20 in control logic at
the top, 30 of 30 and 20 of 20 in the tile (run P4's sign-off).

A later change to the RTL needs a reason from a report, a review or a failing
test.

Targets
=======

======================  ==========================  ===========================
Target                  Limit                       Measured by
======================  ==========================  ===========================
map read latency        7 cycles without            map latency script
                        contention, every tile      (simulation), flat timing
                        port to every bank          run
throughput              0.93 x 4 x COLUMNS / 184    ``+test=workload``
                        (0.627 at 31)
tile utilization        56%                         ``scripts/check_floorplan.py``
SLVT share              28% of cells a level        the project's SLVT count
static IR drop          1.0% tile, 2.0% top         sign-off at each level
timing                  SS and FF, both modes,      sign-off at each level, flat
                        5% OCV                      timing run
======================  ==========================  ===========================

The workload run prints ``FIGURE pixels_per_cycle`` (output pixels over the
cycles from first to last output) and ``FIGURE columns`` (``COLUMNS`` from
``car_pkg``), and the top's sign-off takes the throughput ratio from the two.
