=============================================
car_tile: placement in the mirrorable outline
=============================================

Run T2 placed the tile again, with the files that commit ``4d969b4`` holds,
in an outline whose height keeps the pins of all four copies on the top's
tracks. The height is fixed at 154.44 um, which is
1.08 um past a multiple of 2.16 um, and the width follows from 56% utilization
of the same netlist (27,703 cells, 8,479.5 um2 with scan twins and SRAMs).
Every signal pin moved to M4, because M4 and M6 cannot both be on track in a
mirrored copy. ``doc/budgets.rst`` derives both rules.

The run used ``make ci-tile`` from an empty build folder. Two more changes
came in with it. The flow now reads ``constraints/car_tile_flow.sdc``, which
leaves ``scan_en`` and ``test_mode`` free, and it times the slow and fast
corners together. The placed hold figure therefore includes the scan shift
paths at the fast corner, with ideal clocks.

From ``place_summary.txt`` and the pin check::

   setup_worst_ps 38.5
   hold_worst_ps 6.1
   die_box 0.000 0.000 101.628 154.440
   placed_utilization_pct 60.5
   congestion_markers 0
   PASS orientation MX: 314 of 314 on track
   PASS orientation R180: 314 of 314 on track

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (95.04 x 165.24 um)
     - After (101.628 x 154.44 um)
   * - setup WNS / TNS
     - 0 / 0 (worst +30.0 ps)
     - 0 / 0 (worst +38.5 ps)
   * - hold, worst, ideal clocks
     - +34.6 ps (slow corner only)
     - +6.1 ps (both corners, shift paths included)
   * - placed utilization
     - 60.5%
     - 60.5%
   * - global route overflow
     - 0 (usage 19.2%, peak 86%)
     - 0 (usage 18.9%, peak 86%)
   * - SLVT share
     - 8.4%
     - 11.0%
   * - pins on track, R0 / MY / MX / R180
     - 314 / 314 / 173 / 173
     - 314 each

The first global route in the new outline stopped, because the router found
no access point for 270 pins of the two luma SRAMs. The macro script put each
SRAM's top edge on a row boundary, and at 111.24 um the luma SRAMs' M4 pins
sat 24 nm off the M4 tracks. The feature SRAMs were on track only by chance.
``flow/car_tile/macros.tcl`` now lowers each SRAM from the core's top edge by
less than one M4 pitch until its pins are on track, and all four SRAMs sit
flush with the core's top edge in this outline.

The scan check reported chain 3 broken after the flow SDC freed ``scan_en``.
The chain was whole. Setup repair had buffered the fanout of
``u_feature.read_capture`` with a ``CKINVDCx20`` inverter, which the check did
not know as an inverter. The check now accepts the ``CKINV`` cells too.

Not checked in this run: flat timing with the top, and the placed views
against the routed ones.
