=====================================
car_tile: clock tree, routing and GDS
=====================================

Run T3 took the placed tile through the clock tree, routing, fill and the GDS
merge with ``make ci-tile`` from an empty build folder, with the files that
commit ``4d969b4`` holds, and then ran the full sign-off on the result. A second clean build gave a byte-identical
``6_final.def``, so the flow is repeatable from the committed files.

The tree is built from ``BUFx12`` cells with the clock wires estimated on M5
and a skew bound of 25 ps. Timing repair waits until the tree is built, reads
the SDC again so that the port budgets count from the mean clock arrival, and
repairs setup and hold at the slow and fast corners together. The flow's SDC
leaves ``scan_en`` and ``test_mode`` free, so the scan shift paths got their
hold repair too. That took 1,075 hold buffers after the tree and 654 more on
the global routes, and it raised the standard-cell area by 6% over the placed
design.

From ``route_summary.txt``, after extraction::

   setup_worst_slow_ps 24.8
   hold_worst_slow_ps 29.0
   hold_worst_fast_ps 11.7
   clock_slew_worst_ps 109.8 u_feature.g_memory[0].u_sram.u_macro/clk
   antenna_violations 0
   utilization_pct 62.1

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (SS)
     - Hold, worst
     - Overflow
     - DRC
     - Area
   * - placement, ideal clocks
     - 0 / 0 (+38.5 ps)
     - +6.1 ps
     - 0
     - not routed
     - 9,165 um2
   * - clock tree, after repair
     - 0 / 0 (+28.3 ps)
     - +10.0 ps
     - not routed
     - not routed
     - 9,274 um2
   * - global route, after repair
     - 0 / 0 (+21.1 ps)
     - +12.4 ps
     - 0
     - not routed
     - 9,441 um2
   * - detailed route, extracted
     - 0 / 0 (+24.8 ps)
     - +29.0 ps SS, +11.7 ps FF
     - 0
     - 0
     - 9,441 um2

The area includes the SRAMs and the taps. The routed tile uses 62.1% of its
core, and 9.2% of its cells are SLVT. The worst setup path is still a 10x8
multiplier of a MAC column into ``product[16]``, and the worst hold path at
the fast corner is a scan shift path from one flop's ``QN`` to the next
flop's ``SI``.

The SRAM clock pins have the slowest clock edges, 110 ps at the slow corner.
Their leaf buffers must stand below the SRAM row, because the rows beside the
SRAMs are cut for the pin channels, and about 44 um of wire runs up to each
pin. Sign-off's clock check passes, since it judges the slew at the typical
corner.

The first route stopped in global routing on SRAM pins off the M4 tracks,
which the placement record describes. No other stage needed a second run.

Sign-off on the routed tile ends OPEN, with 26 checks passed and gatesim on
the pending list. Its slack agrees with the flow's within 7 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Mean clock arrival
   * - SS
     - +31.1 ps
     - +29.9 ps
     - 249.6 ps
   * - TT
     - +261.5 ps
     - +21.7 ps
     - 175.3 ps
   * - FF
     - +301.3 ps
     - +11.6 ps
     - 133.2 ps

Hold is the same in shift mode, where setup has over 9 ns to spare. Skew is 12.8 ps, clock slew at TT is
26 ps, the drop is 0.32% and the workload draws 30.8 mW, 19.3 mW of it in the
SRAMs. All 22 gate-level runs stop 1 to 2 ns after the start on assertions of
``car_top_crossbar`` and ``car_top_distributor``. The RTL bench stops the same
way from a random or all-ones start, so the tile netlist is not the cause.

Not checked here: flat timing of the tile inside the top, and the tile's
timing views against its extracted netlist.
