=========================================
B1: release 1.2 re-timed at 909 ps
=========================================

Release 1.3 is a 1.1 GHz speed grade of the same function. Before changing
anything we rebuilt the layouts of release 1.2 from commit ``2cf62b9`` (the
notes commit after ``40403a3``, with identical layout inputs) and timed them
with the 909 ps constraints: ``clk`` at 0.909 ns, ``axi_clk`` at 1.818 ns,
uncertainty and derates unchanged, and the port budgets still in picoseconds.
Sign-off's ``slack`` and ``clocks`` groups ran on both levels
(``--only slack,clocks``), and ``make flat-timing`` and
``make map-latency-timing`` read the same parasitics. A timing query of our
own (outside the repository, on sign-off's SS parasitics and SDC) sorted every
setup endpoint under 150 ps of slack into the classes below and split the
worst path of each class. The tile's constraints still held release 1.2's
550 ps port budget in this run.

Sign-off at 909 ps
==================

::

    car_tile     fail setup/func/SS: -0.061063 ns, u_mac.g_column[4].u_column.total[0]
                 to u_mac.g_neuron[3].group_sum[0][23]; 274 of 13550 endpoints miss, by 7.854 ns in all
    car_top_eco  fail setup/func/SS: -0.042725 ns, side_data[15] to u_generator.record[15];
                 52 of 20051 endpoints miss, by 1.519 ns in all
                 fail min_period/func/SS: -0.066073 ns, u_tile0/clk (the tile view's own period)

Hold does not depend on the period here, and no endpoint fails at FF. Flat
timing gives -66.6 ps of setup at SS (TNS -34.9 ns, mostly the four copies of
the tile's MAC paths), +9.7 ps of hold at FF, +103.1 ps through the tile ports
at SS, and +79.9 ps on the ``clk`` to ``axi_clk`` crossing. All 896 map-stage
checks pass at 909 ps. The tightest is stage 2 (top port to bank request) with
+33.9 ps at SS, and the least hold is stage 3 with +9.7 ps at FF.

Classes
=======

Setup at SS, 909 ps. The split is of the worst path of each class: *clock*
is the slack that the 5% clock derates cost (the path re-timed with the clock
derates at 1.0, less the slack as signed off), *data* the same for the cell
and net derates of the data path, and *hold buffers* the delay of the hold
repair buffers on the path. *Cells* includes the launching register's
clock-to-output.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 150 ps
     - Failing
     - Worst (ps)
     - TNS (ps)
     - Clock derate
     - Data derate
     - Cells
     - Hold buffers
   * - tile: MAC accumulate (``total`` into ``group_sum``)
     - 567
     - 212
     - -61.1
     - -5,743
     - 14.5
     - 42.2
     - 886
     - 0
   * - tile: MAC multiply into ``product``
     - 207
     - 62
     - -59.6
     - -2,111
     - 19.4
     - 41.2
     - 805 (+60 wire)
     - 0
   * - tile: SRAM inputs (no SRAM read path under 150 ps)
     - 2
     - 0
     - +67.8
     - 0
     - 10.1
     - 35.4
     - 559
     - 174
   * - tile: requantizer
     - 71
     - 0
     - +14.0
     - 0
     - 10.0
     - 38.8
     - 776
     - 0
   * - tile: port crossings, inside the tile
     - 74
     - 0
     - +81.6
     - 0
     -
     -
     -
     -
   * - top: side input into the generator
     - 53
     - 52
     - -42.7
     - -1,519
     - 44.3
     - 13.4
     - 89
     - 191
   * - top: merger
     - 309
     - 0
     - +7.0
     - 0
     - 10.6
     - 39.3
     - 825
     - 0
   * - top: generator inside (``record`` to the decode)
     - 108
     - 0
     - +23.3
     - 0
     - 16.4
     - 38.3
     - 760 (+44 wire)
     - 0
   * - top: scan ports
     - 20
     - 0
     - +29.6
     - 0
     - 33.6
     - 16.3
     - 326
     - 0
   * - top: pixel in and pixel out
     - 108
     - 0
     - +32.4
     - 0
     - 44.9
     - 12.1
     - 232
     - 0
   * - top: crossbar (map stages)
     - 621
     - 0
     - +33.9
     - 0
     - 21.3
     - 37.2
     - 770
     - 0
   * - top: bank SRAM inputs
     - 98
     - 0
     - +39.6
     - 0
     - 21.3
     - 35.8
     - 712
     - 40
   * - top: register block
     - 93
     - 0
     - +40.3
     - 0
     - 20.7
     - 36.6
     - 732
     - 38
   * - top: distributor
     - 884
     - 0
     - +69.1
     - 0
     - 21.0
     - 35.2
     - 739
     - 0
   * - top: AXI
     - 20
     - 0
     - +80.0
     - 0
     - 45.2
     - 34.2
     - 358
     - 360
   * - top: tile port crossings, outside the tile
     - 33
     - 0
     - +99.9
     - 0
     - 22.5
     - 45.4
     - 954 (tile view)
     - 0

No path into or out of an SRAM fails. The SRAM-limited paths (the two tile
SRAM input paths at +67.8 ps and the 98 bank input paths at +39.6 ps) rest on
the typical-only view with its 10% derate and are estimates. The ``clk`` and
``axi_clk`` crossings keep +79.9 ps of setup and 82.2 ps of hold in flat
timing. The scan links are timed at 10 ns in shift mode and keep over 9 ns.

Diagnosis
=========

Two classes fail, and both are what the plan predicted at 1.0 GHz with less
margin.

The tile's MAC paths are logic. A ``group_sum`` path runs through some 25
full adders in a ripple, 886 ps of cells, because synthesis met 1000 ps with
it and had no reason to build a faster adder. Synthesis at 909 ps chooses
faster adders (its first run at 909 ps reads -9 ps with ideal clocks, against
-61 ps for the 1000 ps netlist after layout), so we expect the class to close
without a pipeline stage. Wire is nearly nothing on these paths, and the clock
derates take only 15 to 19 ps, because launch and capture share most of the
tile's tree.

The top's side input is the opposite case: 89 ps of cells, but 44 ps of clock
derate (the input delay counts from the mean arrival at the top's registers,
about 406 ps, with no common path to credit) and 191 ps of hold buffers,
which hold repair put on ``side_data`` and ``side_valid`` because the record
registers load straight from the pins. No clock tree or sizing gives that
back, so a register stage at the north pins takes the pins' paths (plan,
speed grade section).

Everything else passes at 909 ps, but the top's merger (+7.0 ps), the
generator's decode (+23.3 ps) and the crossbar's stage 2 (+33.9 ps) are within
reach of what a new placement can lose. A synthesis at 909 ps gives them the
same treatment as the MAC paths.

The tile's port paths keep +81.6 ps inside the tile with a 550 ps outside
budget, and the top side keeps +99.9 ps, so the 879 ps crossing has about
180 ps to spare. We move 10 ps to the tile (outside 540 ps), which leaves both
sides about 90 ps, as the budgets document derives.

Not run
=======

The shift mode was timed at its 10 ns period only. The period check of the
project did not exist yet, and the study's query is not part of the
repository.
