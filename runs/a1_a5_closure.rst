==================================
A1 to A5: closing 909 ps
==================================

These runs took both levels from release 1.2 to 909 ps, area-neutral steps
first. Each was judged by sign-off's ``slack`` group (``--only``) on the
routed layouts, and from A2 on also by ``make flat-timing``. The thread count
was 8 for the tile and 8 to 12 for the top, so the release run, which builds
at the committed count, gives figures of its own.

A1: synthesis at 909 ps
=======================

The tile was synthesized, placed and routed with the 909 ps constraints, the
540 ps port budgets and the SRAM hold margin, and nothing else changed.
Synthesis replaced the ripple of full adders on the MAC paths: it read
-9.1 ps with ideal clocks, and the routed tile met timing.

::

    car_tile  setup/func/SS +32.9 ps  u_mac.g_column[22].u_column.weight_value[1] to .product[16]
              hold/func/FF  +8.6 ps   u_mac.g_column[28].u_column.weight_value[4] to u_config.g_weight[41].value[13] (scan input)
    car_top   setup/func/SS +3.5 ps   side_valid to u_generator.state[0]
              hold/func/FF  +11.0 ps  u_crossbar.return_data[367] to .return_data[338] (scan input)

The tile has 27,981 cells at synthesis (27,703 in release 1.2) and
8,557.9 um2 of cells and SRAMs, so its outline grew to 107.028 x 147.96 um at
the same height. Its insertion delay fell to 216.4 ps at SS (228.3 in 1.2).
The top without any change of its own met by 3.5 ps, but only because repair
sized the side input's path, which still carried the hold buffers of B1.

A2: the side input register
===========================

With ``car_top_side_input`` at the pins the generator's paths left the list,
and the worst path became the pins' own path into the holding register:

::

    car_top_eco  setup/func/SS +4.8 ps   side_data[27] to u_side_input.hold_data[27]
    flat         setup/func/SS -16.4 ps  the same path, 4 endpoints, TNS -40.3 ps

The path is one ``AO32`` behind the input buffer, but hold repair had put six
``BUFx2`` on it, 170 ps at SS, and the input delay counts from the mean
arrival while the holding register is clocked 62 ps earlier at SS once the
derates are in. Sign-off read 17 to 28 ps of hold at FF on these pins, so
repair had over-fixed them.

A3 and A4: the window of the side input
=======================================

A3 let repair see the side inputs 10 ps later for hold. The data pins then
met by +32.8 ps at the top and +14.0 ps flat, but ``side_valid`` to the
holding register's ``ready`` flop, three gates deep, read +12.9 ps at the
top and -10.2 ps flat. Flat timing counts the budget from a mean arrival that
includes the tiles' registers, which sits later than the top's own, so it
reads these paths about 23 ps worse (24 ps in release 1.2 on the old path).

A4 added 25 ps of setup margin for repair on the same inputs. Setup passed
(+47.2 ps at the top, +15.6 ps flat), but the faster gates took hold to
-0.6 ps at FF on ``side_valid`` to ``ready``. The path must fit a window of
about 30 ps at SS between its hold at FF and its setup in flat timing.

A5: the chosen margins
======================

A5 keeps the 25 ps of setup margin and halves the hold relief to 5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow margins on the side inputs (hold, setup)
     - Top setup SS
     - Top hold FF
     - Flat setup SS
     - Flat hold FF
   * - A2
     - none
     - +4.8
     - +17.0 (side), +8.5 (AXI)
     - -16.4
     - not read
   * - A3
     - 10 ps, none
     - +12.9
     - +6.3
     - -10.2
     - +8.4
   * - A4
     - 10 ps, 25 ps
     - +47.2
     - -0.6
     - +15.6
     - +4.2
   * - A5
     - 5 ps, 25 ps
     - +35.3
     - +6.9
     - +12.4
     - +8.6

In A5 the map stages keep +69.2 ps of setup (stage 2) and +21.7 ps of hold
(stage 6), all 896 checks pass, and the SRAM inputs keep +20.4 ps of hold at
FF in flat timing (+9.7 in release 1.2). ``make sram-sensitivity`` read the
logic's ratios as 1.400 (SS/TT) and 0.772 (FF/TT) from the tile's clock
arrival, and with the SRAM arcs so scaled the SRAM inputs keep +50.1 ps of
setup and +33.8 ps of hold, the SRAM outputs +395.8 and +140.0 ps.

Not run
=======

The runs judged timing alone. Sign-off's other checks, the bench and the
hand-off ran only in the release run S8. The side input window is narrow,
and a placement that moves the holding register by some tens of microns can
take either end of it.
