=====================================================
car_top: clock plan, routing, flat timing and the GDS
=====================================================

Run P3 took the placed top through the clock tree, repair at both corners,
routing, fill and the GDS merge with ``make route-top gds-top`` (files of
commit ``d0053ad``), on the
tile's views from its routed database. The tile's views give an insertion
delay of 221.9 ps at SS and 123.4 ps at FF, more than twice the 85 ps that
the plan expected.

Clock plan
==========

The tile and bank clock pins leave the clock net before the tree is built.
A ``BUFx16f`` root buffer stands at the die center in the middle band, and
the tree builder runs its trunk from the south edge up to it and builds the
register tree below it. After the tree:

* each bank clock pin joins the ungated leaf net whose driver is nearest
  (5 to 11 um away), so the banks are clocked with the registers,
* a driver beside the root feeds the four tile clock pins,
* six ``BUFx12f`` stages between the root and the register tree delay the
  top's registers by the tile's insertion delay,
* ten ``BUFx12f`` stages at the ``axi_clk`` port bring that tree level with
  ``clk``, because the two clocks are timed as one.

The first routed run left the tile registers up to 35 ps ahead of the top's
at SS and 22 ps at FF, where the estimates at the tree stage had them within
12 ps. Placement estimates price the tile branch some 40 ps slower than
extraction does. A trim of the branch on a trial global route then
overshot by 20 ps the other way. The
final step now sets the threshold-voltage flavour of the four tile branch
cells on the extracted layout, choosing from all 81 mixes the one with the
smallest error against the skew windows of the port budgets (30 ps at SS,
15 ps at FF). A flavour keeps the footprint, so no wire moves.

::

   clock_root: root buffer clk_root5101 at 159.4 159.4 um
   clock_macros: 6 register delay stages, 3 tile delay stages, 10 AXI delay stages
   clock_trim: 4 tile branch cells as R L L SL, skew +4.1 ps slow, -2.2 ps fast, 15% of the window

``make clock-report-top`` gives, per tile, the clock pin, the tile registers
(pin plus the view's insertion delay) and the top registers at its 245 port
bits. Skew is the top register's arrival less the tile registers'.

=====================  ============  ============  ===============  ===============
Run                    Top, SS       Tile, SS      Skew SS          Skew FF
=====================  ============  ============  ===============  ===============
first route            438.6-448.8   413.0-413.7   +25.3 to +35.5   +6.9 to +22.0
trial route trim       439.2-449.2   462.2-462.8   -23.3 to -13.3   -15.7 to -0.9
flavour trim (final)   439.2-449.2   439.4-440.0   -0.5 to +9.5     -8.2 to +6.6
=====================  ============  ============  ===============  ===============

Routing
=======

Repair after the tree added 1,914 hold buffers, and repair on the global
routes 1,252 more. The router's design
repair also buffered 3,178 nets that run into or over the tiles, for sharper
edges there, at 0.3% of cell area. Global routing ended without overflow,
and detailed routing without a marker (``build/car_top/route_summary.txt``):

::

   func_slow_setup_wns_ps 75.15
   func_fast_hold_wns_ps 9.1
   hold_buffers 3174
   router_markers 0

=====================  ==============  ==============  =========  =====  ===============
Stage                  Setup WNS/TNS   Hold, worst     Overflow   DRC    Cell area
=====================  ==============  ==============  =========  =====  ===============
placed, ideal clocks   0 / 0           -0.3 ps         0          --     5,993 um2
clock tree, repaired   +24.9 / 0       +10.0 ps        --         --     6,163 um2
routed, extracted      +75.2 / 0 SS    +28.3 SS        0          0      6,524 um2
                                       +9.1 FF
=====================  ==============  ==============  =========  =====  ===============

The routed figures are the functional mode with the tiles timed by their
views. Shift mode has +434.5 ps setup and the same hold. The cell area is
that of the top's standard cells without taps and fill. With the tiles and
banks the design takes 80,682 um2, 79% of the die.

Flat timing
===========

``make flat-timing`` reads the top's and the tile's final netlists and links
the top with the four tiles as modules. Each level takes sign-off's SPEF
where that is newer than the level's own layout, else the flow's. In the run
below the tiles took sign-off's and the top took the flow's, because the top
was rebuilt (to the same DEF) after its sign-off extraction. Both modes are
timed at SS and FF with the project's SDC. Port paths are those through the
tiles' pixel, map, configuration and status pins.

======  ======  ===========  ==========  =============  =============
Mode    Corner  Setup WNS    Hold WNS    Port setup     Port hold
======  ======  ===========  ==========  =============  =============
func    SS      +31.0 ps     +28.3 ps    +225.3 ps      +86.0 ps
func    FF      +222.0 ps    +9.1 ps     +596.1 ps      +38.8 ps
shift   SS      +434.5 ps    +28.3 ps    --             +86.0 ps
shift   FF      +675.2 ps    +9.1 ps     --             +38.8 ps
======  ======  ===========  ==========  =============  =============

TNS is 0 everywhere. The worst setup path is inside a tile, from a MAC
column's ``weight_value`` to its ``product[16]``. With the flow's tile SPEF
the same path had +24.7 ps, as in the tile's own run. The worst hold path is one of the top's scan shift paths at FF, from
one distributor FIFO flop's ``QN`` to the next one's ``SI``, which the
functional mode still times.

``make map-latency-timing`` times the seven register stages of a map read in
the functional mode, for each of the 4 tile ports and 8 banks at SS and FF,
896 checks in all, and fails if any is negative or finds no path. All pass.
The worst of each stage:

=====  ====================================  =========  ========  =========  ========
Stage  Registers                             SS setup   SS hold   FF setup   FF hold
=====  ====================================  =========  ========  =========  ========
1      tile request to top port              +444.0     +125.9    +710.7     +56.7
2      top port to bank request              +148.3     +143.0    +553.7     +66.0
3      bank request to SRAM input            +509.3     +131.2    +733.0     +29.2
4      SRAM to bank output                   +559.8     +182.5    +635.2     +183.8
5      bank output to return mux             +335.9     +126.4    +658.3     +43.4
6      return mux to response port           +232.2     +71.2     +596.2     +27.5
7      response port to tile response        +573.9     +123.9    +780.6     +46.4
=====  ====================================  =========  ========  =========  ========

Slacks are in ps. Stage 3 ends at the SRAM's own input register, so its
figures rest on the typical-only SRAM view with a 10% derate and are
estimates, like stage 4.

What failed on the way
======================

``gds-top`` first listed the tile's GDS as a make prerequisite. After an RTL
change, make then rebuilt the tile's flow from synthesis and deleted the
tile's routed database, until the run was stopped in the tile's clock tree
stage. The tile was rebuilt with its own ``make final-tile``. Its placement
came out identical to the one that the tile's sign-off had exported, and the
recipe now only checks that the tile's GDS exists.

In the same way ``flat-timing`` depended on the top's DEF, and a change of
``design.json`` (a new bench run) made it rebuild the top during a sign-off
run. The rebuilt DEF has the same components and nets as the one that
sign-off had read. The flat targets now take the databases as they stand.

Sign-off
========

The first full run with ``signoff run signoff/car_top.toml -j 6 --out
build/signoff/car_top --record`` passed 28 checks and failed ``levels``,
because the tile's own full run on this tile GDS had not ended. An earlier
run had also failed ``structure`` (20 inputs that the interface ignores, now
listed under ``[[allow]]`` with their reasons) and ``crossings`` (114 paths
between ``clk`` and ``axi_clk``, now declared related, and the two reset
pins, now listed as reset crossings).

Once the tile had passed, ``levels`` passed too, but the second full run
failed ``ir``. The first run had counted the tiles at far less than their
own run's power, since that run had no result yet. With 30.8 mW a tile the
top's grid drops 2.7% at the middle of the tiles, against the top's 2.0%:

::

   PASS  ir           2 of 2 items passed, 1324 s      (first run)
   FAIL  ir           0 of 2 items passed, 1261 s      (second run)
           fail drop/VDD: 2.6747 % (at most 2), 18.7 mV at u_tile0 (50.814, 241.977)
           fail drop/VSS: 2.7263 % (at most 2), 19.1 mV at u_tile3 (268.056, 77.247)

The top's own cells see at most 1.4%, so the loss is in the M7 to M9 straps
over the tiles, which carry each tile's 44 mA at 0.4 ohm a square. M8 and M9
may be at most 2 um wide by the kit's rules, so the fix is more straps over
the tiles, not wider ones. It has not been run yet and stands in
``signoff/pending``.

==============================  ======================================
Figure (second run)             Value
==============================  ======================================
setup slack, func SS            +76.8 ps (``side_valid`` to ``u_generator.record[26]``)
hold slack, func FF             +8.7 ps (a scan shift path)
port skew, clk / axi_clk        6.1 ps / 2.0 ps (SS)
clock slew, TT                  53.5 ps (limit 60)
static IR drop                  2.67% VDD, 2.73% VSS (limit 2%)
power, workload                 179.7 mW, the tiles at their own run's power
DRC, router                     0 markers
==============================  ======================================

These slacks time the tiles by their views. Sign-off's slack check does not
see paths inside the tiles, which the flat timing above covers.

Not checked here
================

The tile side of the skew report is the tile's mean insertion delay, not
each port register's own arrival. The flat timing covers those paths. The
sign-off verdict and its open items are in ``signoff/pending``.
