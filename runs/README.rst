====
Runs
====

Every run that decided something, in the order they were made. Slack is the
worst setup slack at SS and the worst hold slack (SS for placement with ideal
clocks, both corners once the tree is built). Cell area is in um2. For the
tile it counts standard cells, taps and the four SRAMs. For the top it counts
standard cells without taps and the eight banks (8 x 1,404.5 um2), and leaves
the tiles out. Each record gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - T1
     - car_tile
     - placement, 95.04 x 165.24 um
     - 0 / 0 (+30.0)
     - +34.6
     - 0
     - not routed
     - 8,875 (synthesis, flops at scan size)
     - `t1_tile_place.rst`_
   * - P1
     - car_top
     - placement on a stand-in of T1, die 340.47 um square
     - 0 / 0 (+0.1)
     - +31.0
     - 0.098 (placement)
     - not routed
     - not recorded
     - `p1_top_place.rst`_
   * - T2
     - car_tile
     - placement, 101.628 x 154.44 um
     - 0 / 0 (+38.5)
     - +6.1
     - 0
     - not routed
     - 9,165
     - `car_tile_place.rst`_
   * - T3
     - car_tile
     - routed, GDS, sign-off
     - 0 / 0 (+31.1)
     - +11.6 (FF)
     - 0
     - 0
     - 9,441
     - `car_tile_route.rst`_
   * - P2
     - car_top
     - placement on the T3 views, with scan, die 318.87 um square
     - 0 / 0 (+51.0)
     - -0.3 (ideal clocks)
     - 0
     - not routed
     - 17,229
     - `car_top_place.rst`_
   * - P3
     - car_top
     - clock tree, routed, GDS, sign-off
     - 0 / 0 (+76.8)
     - +8.7 (FF)
     - 0
     - 0
     - 17,760
     - `car_top_route.rst`_
   * - P4
     - car_top
     - denser grid over the tiles, routed, sign-off
     - 0 / 0 (+63.2)
     - +8.5 (FF)
     - 0
     - 0
     - 17,702
     - `car_top_ir.rst`_
   * - S1
     - both
     - ``make signoff`` from a clean checkout of ``ef38db4``, GDS, sign-off
     - 0 / 0 (tile +31.1, top +63.2)
     - tile +11.6, top +8.5 (FF)
     - 0
     - 0
     - tile 9,441, top 17,702
     - `s1_make_signoff.rst`_
   * - S2
     - both
     - ``make signoff`` with ``--record`` from a clean checkout of ``a96ca9e``,
       the final bench, GDS, sign-off
     - 0 / 0 (tile +31.1, top +63.2)
     - tile +11.6, top +8.5 (FF)
     - 0
     - 0
     - tile 9,441, top 17,702
     - `s2_make_signoff.rst`_
   * - R1
     - car_tile
     - ``signoff run --release`` on the build of S2
     - 0 / 0 (+31.1)
     - +11.6 (FF)
     - 0
     - 0
     - 9,441
     - `s2_make_signoff.rst`_
   * - R2
     - car_top
     - ``signoff run --release`` on the build of S2
     - 0 / 0 (+63.2)
     - +8.5 (FF)
     - 0
     - 0
     - 17,702
     - `s2_make_signoff.rst`_
   * - E1
     - car_top
     - spares, base and ECO routed; AO21 before the local read data registers
     - -8.5 / -16.2 (base +61.1)
     - +8.5 (FF)
     - 0
     - 0 router markers
     - 17,793
     - `e1_revision_eco.rst`_
   * - E2
     - car_top
     - as E1, register group at the local read data registers
     - -58.9 / -208.0 (base +17.7)
     - +8.5 (FF)
     - 0
     - 0 router markers
     - 17,800
     - `e1_revision_eco.rst`_
   * - E3
     - car_top
     - spares, base and ECO routed; OA21 after the local read data registers
     - 0 / 0 (+49.6) (base +49.5)
     - +8.7 (FF)
     - 0
     - 0 router markers
     - 17,758
     - `e1_revision_eco.rst`_
   * - S3
     - both
     - ``make signoff`` with ``--record`` from a clean checkout of ``482f418``,
       release 1.1 with spares and the ECO; top failed clock-pin slew
     - 0 / 0 (tile +31.5, top +51.9)
     - tile +9.7, top +7.8 (FF)
     - 0
     - 0
     - tile 9,450, top 17,758
     - `s3_s4_release_1_1.rst`_
   * - S4
     - both
     - ``make signoff`` with ``--release`` from a clean checkout of
       ``8a7bbcf``, release 1.1, GDS, sign-off
     - 0 / 0 (tile +31.5, top +63.3)
     - tile +9.7, top +3.5 (FF)
     - 0
     - 0
     - tile 9,450, top 17,766
     - `s3_s4_release_1_1.rst`_
   * - R5
     - car_top
     - ``signoff run signoff/car_top_eco.toml --record`` on the build of S4,
       release 1.1 top, renews its rows of ``signoff.csv``
     - 0 / 0 (+63.3)
     - +3.5 (FF)
     - 0
     - 0
     - 17,766
     - `s3_s4_release_1_1.rst`_
   * - O1-A
     - car_top
     - global route on the n = 68 tile (147.96 x 106.056 um), die 305.91 um
       square, 10 um plain channel
     - 0 / 0 (+63.7)
     - +10.5 (FF)
     - 0
     - not routed in the study
     - 6,626 of cells in the column and channels
     - `o1_outline_study.rst`_
   * - O1-B
     - car_top
     - global route on the n = 69 tile (150.12 x 104.544 um), die 306.45 um,
       6.21 um plain channel
     - 0 / 0 (+57.9)
     - +10.4 (FF)
     - 0
     - not routed in the study
     - 6,584 of cells in the column and channels
     - `o1_outline_study.rst`_
   * - O1-C
     - car_top
     - global route on the n = 69 tile, die 310.23 um, 10 um plain channel
     - 0 / 0 (+26.7)
     - +10.9 (FF)
     - 0
     - not routed in the study
     - 6,596 of cells in the column and channels
     - `o1_outline_study.rst`_
   * - O1-A2
     - car_top
     - O1-A with M8 straps of 2.0 um twice as dense, routed for the IR
       estimate (VDD 1.02%, VSS 0.77%; 2.02% and 1.70% on the 1.1 grid)
     - not judged
     - not judged
     - 0
     - sign-off's drc, grid and lvs pass
     - not recorded
     - `o1_outline_study.rst`_
   * - R6
     - car_top
     - ``signoff run signoff/car_top_eco.toml --record`` on a build of
       ``b4bd69d``, release 1.2 outline; crossing hold 32.5 ps at FF in flat
       timing, superseded by R9
     - 0 / 0 (+60.2)
     - +8.0 (FF)
     - 0
     - 0
     - 17,731
     - `s6_release_1_2.rst`_
   * - R7
     - car_tile
     - ``signoff run signoff/car_tile.toml --record`` on the same build,
       147.96 x 106.056 um
     - 0 / 0 (+29.9)
     - +10.3 (FF)
     - 0
     - 0
     - 9,422
     - `s6_release_1_2.rst`_
   * - S5
     - both
     - ``make signoff`` with ``--release`` from a clean checkout of
       ``0cd8372``; layouts equal to R6 and R7, stopped in the tile's
       sign-off to repair the clock crossing
     - not reached
     - not reached
     - 0
     - not reached
     - tile 9,422, top 17,731
     - `s6_release_1_2.rst`_
   * - R8
     - car_top
     - ``signoff run signoff/car_top_eco.toml --record`` on a build of
       ``1e01d11`` (clock-crossing margin); failed electrical: no buffer on
       ``axi_rst_n``
     - 0 / 0
     - not recorded
     - 0
     - 0
     - not recorded
     - `s6_release_1_2.rst`_
   * - R9
     - car_top
     - slack, placement and routing checks with ``--record`` on a build of
       ``31bd178`` (port buffer kept)
     - 0 / 0 (+35.1)
     - +11.1 (FF)
     - 0
     - not run
     - 17,734
     - `s6_release_1_2.rst`_
   * - S6
     - both
     - ``make signoff`` with ``--release`` from a clean checkout of
       ``8cbf7a8``, release 1.2; tile PASS, top failed one clock-slew item
       (60.6 ps at TT, limit 60)
     - 0 / 0 (tile +29.9, top +35.1)
     - tile +10.3, top +11.1 (FF)
     - 0
     - 0
     - tile 9,422, top 17,734
     - `s6_release_1_2.rst`_
   * - C1
     - car_top
     - clock tree to ECO on the build of S6, a driver for each bank clock
       pin; clocks, slack and electrical checks; flat timing failed
     - 0 / 0 (+22.9); flat -0.5
     - +10.1 (FF)
     - 0
     - 0 (router)
     - 17,738
     - `c1_c2_clock_slew.rst`_
   * - C2
     - car_top
     - as C1, hold repaired after global routing only
     - 0 / 0 (+48.4); flat +25.0
     - +11.3 (FF)
     - 0
     - 0 (router)
     - 17,698
     - `c1_c2_clock_slew.rst`_
   * - R10
     - car_top
     - ``signoff run --record`` on the build of C2; failed ``levels`` (tile
       GDS newer than its last tile run); record not kept
     - 0 / 0 (+48.3)
     - +9.6 (FF)
     - 0
     - not recorded
     - 17,698
     - `c1_c2_clock_slew.rst`_
   * - R11
     - car_tile
     - ``signoff run`` on the build of C2, SIGNOFF PASS
     - 0 / 0 (+29.9)
     - +10.3 (FF)
     - 0
     - 0
     - 9,422
     - `c1_c2_clock_slew.rst`_
   * - R12
     - car_top
     - ``signoff run --record`` on the build of C2, SIGNOFF PASS
     - 0 / 0 (+48.3)
     - +9.6 (FF)
     - 0
     - 0
     - 17,698
     - `c1_c2_clock_slew.rst`_
   * - S7
     - both
     - ``make signoff`` with ``--release`` from a clean checkout of
       ``40403a3``, release 1.2; SIGNOFF PASS at both levels, 21 of 21 steps
     - 0 / 0 (tile +29.9, top +48.3)
     - tile +10.3, top +9.6 (FF)
     - 0
     - 0
     - tile 9,422, top 17,698
     - `s7_release_1_2.rst`_
   * - B1
     - both
     - release 1.2's layouts (rebuilt from ``2cf62b9``) re-timed at 909 ps,
       sign-off's slack group, flat timing and map-stage timing
     - tile -61.1 / -7,854, top -42.7 / -1,519, flat -66.6 / -34,872
     - tile +10.3, top +9.6, flat +9.7 (FF)
     - 0
     - not run
     - as S7
     - `b1_budget_909.rst`_
   * - A1
     - both
     - routed at 909 ps, synthesis at 909 ps, no RTL change; sign-off's slack group
     - tile +32.9, top +3.5
     - tile +8.6, top +11.0 (FF)
     - not read
     - not run
     - not recorded
     - `a1_a5_closure.rst`_
   * - A2
     - car_top
     - routed with the side input register; slack group and flat timing
     - top +4.8, flat -16.4 / -40.3
     - top +8.5 (FF)
     - not read
     - not run
     - not recorded
     - `a1_a5_closure.rst`_
   * - A3
     - car_top
     - hold margin of repair on the side inputs relaxed by 10 ps
     - top +12.9, flat -10.2 / -10.2
     - top +6.3, flat +8.4 (FF)
     - not read
     - not run
     - not recorded
     - `a1_a5_closure.rst`_
   * - A4
     - car_top
     - 25 ps of setup margin for repair on the side inputs
     - top +47.2, flat +15.6
     - top -0.6, flat +4.2 (FF)
     - not read
     - not run
     - not recorded
     - `a1_a5_closure.rst`_
   * - A5
     - car_top
     - hold relief of 5 ps, setup margin of 25 ps on the side inputs
     - top +35.3, flat +12.4
     - top +6.9, flat +8.6 (FF)
     - not read
     - not run
     - not recorded
     - `a1_a5_closure.rst`_
   * - S8
     - both
     - ``make signoff --release`` on a clean checkout of ``5110602``; stopped in the tile's early sign-off (port limits of 550 ps in the tile's configuration)
     - not reached
     - not reached
     - not read
     - not run
     - not reached
     - `s8_s10_release_1_3.rst`_
   * - S9
     - both
     - ``make signoff`` on a clean checkout of ``064c53a``; 15 of 23 steps; ``--record`` refused in a release, ECO proof not equivalent (gated select clock)
     - flat +10.6
     - flat +7.5 (FF)
     - not read
     - not run
     - not recorded
     - `s8_s10_release_1_3.rst`_
   * - R13
     - car_tile
     - ``signoff run --record`` on S9's layouts; 27 checks pass, the outline goal fails (15,836 um2)
     - +32.9
     - +8.6 (FF)
     - 0
     - 0
     - 5,291
     - `s8_s10_release_1_3.rst`_
   * - A6
     - both
     - tile at 56.5% on release 1.2's outline, both levels rebuilt at 6 threads; slack group and flat timing
     - tile +34.1, top +29.2, flat +10.9
     - tile +10.2, top +10.1, flat +9.7 (FF)
     - not read
     - not run
     - tile 5,266, top 6,381
     - `s8_s10_release_1_3.rst`_
   * - R14
     - car_tile
     - ``signoff run --record`` on A6, SIGNOFF PASS (28 checks)
     - +34.1
     - +10.2 (FF)
     - 0
     - 0
     - 5,266
     - `s8_s10_release_1_3.rst`_
   * - R15
     - car_top
     - ``signoff run --record`` on A6's released top, SIGNOFF PASS (30 checks)
     - +29.2
     - +10.1 (FF)
     - 0
     - 0
     - 6,381
     - `s8_s10_release_1_3.rst`_
   * - H0
     - both
     - power and area breakdown of release 1.3 (R14, R15) and of release 1.2 rebuilt at ``40403a3`` (power check only)
     - not read
     - not read
     - not read
     - not read
     - tile synthesis 8,557.9 (cells and SRAMs)
     - `h0_power_breakdown.rst`_
   * - L1
     - car_tile
     - release 1.4's RTL freeze (SRAM and line-buffer clock gates), routed
     - +21.3
     - +8.1 (FF)
     - 0
     - 0
     - 8,433.5 at synthesis, 55.67% of the core
     - `l1_l6_power_recovery.rst`_
   * - L2
     - car_tile
     - SRAM clock gates made ICGx4 ahead of the tree, routed
     - +14.9
     - +9.1 (FF)
     - 0
     - 0
     - 9,452.5 routed
     - `l1_l6_power_recovery.rst`_
   * - L3
     - both
     - gates also moved toward their pins; top, ECO, flat timing and ``--only power`` at both levels
     - tile +19.7, top +31.0, flat +15.4
     - tile +11.2, top +7.4, flat +11.0 (FF)
     - 0
     - 0
     - tile 9,464.2, top 6,543.2 routed
     - `l1_l6_power_recovery.rst`_
   * - L4
     - car_tile
     - tree stage alone on L3's placement with three other sets of arguments
     - not read
     - not read
     - not read
     - not run
     - 303 to 496 clock buffers
     - `l1_l6_power_recovery.rst`_
   * - L5
     - both
     - clean rebuild of ``f9244f1`` at 6 threads to the ECO, flat timing, map stages and SRAM sensitivity; equal to L3
     - tile +19.7, top +31.0, flat +15.4
     - tile +11.2, top +7.4, flat +11.0 (FF)
     - 0
     - 0
     - tile 9,464.2, top 6,543.2 routed
     - `l1_l6_power_recovery.rst`_
   * - R16
     - car_tile
     - ``signoff run --record`` on L5, SIGNOFF FAIL: the rtl check could not read the gated arrays (``$mem_v2``)
     - not read
     - not read
     - 0
     - 0
     - not read
     - `l1_l6_power_recovery.rst`_
   * - L6
     - both
     - clean rebuild of the final freeze ``384bc1f`` at 6 threads to the ECO, flat timing, map stages and SRAM sensitivity
     - tile +22.9, top +36.5, flat +19.1
     - tile +12.7, top +7.5, flat +11.4 (FF)
     - 0
     - 0
     - tile 9,389.5, top 6,533.6 routed
     - `l1_l6_power_recovery.rst`_
   * - R17
     - car_tile
     - ``signoff run --record`` on L6, SIGNOFF PASS (28 checks), 19.8 mW
     - +28.7
     - +12.1 (FF)
     - 0
     - 0
     - 5,176
     - `l1_l6_power_recovery.rst`_
   * - R18
     - car_top
     - ``signoff run --record`` on L6's released top, SIGNOFF PASS (30 checks), 116.2 mW
     - +41.7
     - +6.4 (FF)
     - 0
     - 0
     - 6,534
     - `l1_l6_power_recovery.rst`_
   * - S11
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``77b0cce``: 23 of 23 steps, SIGNOFF PASS at car_tile (29) and car_top_eco (31); layouts equal to L6
     - tile +28.7, top +41.7, flat +19.5
     - tile +12.1, top +6.4, flat +11.1 (FF)
     - 0
     - 0
     - tile 5,176, top 6,534
     - `s11_release_1_4.rst`_
   * - M1
     - car_tile
     - metal-only ECO of the clamp on 1.4's routed tile, stopped at global route: cut ahead of the beat registers, 28 spare cells
     - clamp -268.2, read-back +0.5
     - clamp +113.6 (FF)
     - not judged
     - not routed
     - 1.4's
     - `m1_m3_clamp_eco.rst`_
   * - M2
     - car_tile
     - as M1 with the cut behind the sender's queue, four clamps from the nearest groups (113 cells), stopped at global route
     - -659.5
     - positive
     - not judged
     - not routed
     - 1.4's
     - `m1_m3_clamp_eco.rst`_
   * - M3
     - car_tile
     - as M2 with a home group for each lane, stopped at global route
     - lanes +177.3, -346.6, -29.7, -365.7; clamp bit -202.3
     - positive
     - not judged
     - not routed
     - 1.4's
     - `m1_m3_clamp_eco.rst`_
   * - N1
     - both
     - clean rebuild of release 1.5 (clamp in ``rtl/``) to GDS, both levels and the top's ECO, 13.6 min
     - tile +35.2 (flow), top +32.2 (flow)
     - tile +9.7, top +4.3 (FF, flow)
     - 0
     - 0
     - tile 9,448.2, top 6,540.3
     - `m1_m3_clamp_eco.rst`_
   * - R19
     - car_tile
     - whole sign-off with ``--record`` on N1: SIGNOFF PASS (28), 29.1 min
     - +40.7
     - +10.1 (FF)
     - 0
     - 0
     - 5,235
     - `s12_release_1_5.rst`_
   * - R20
     - car_top_eco
     - whole sign-off with ``--record`` on N1: SIGNOFF PASS (30), 55.7 min
     - +41.0
     - +3.4 (FF)
     - 0
     - 0
     - 6,540
     - `s12_release_1_5.rst`_
   * - S12
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``22728dd``: 27 of 27 steps, SIGNOFF PASS at car_tile (29) and car_top_eco (31); layouts equal to N1
     - tile +40.7, top +41.0, flat +10.7
     - tile +10.1, top +3.4, flat +9.4 (FF)
     - 0
     - 0
     - tile 5,235, top 6,540
     - `s12_release_1_5.rst`_
   * - N2
     - both
     - clean rebuild with the mended AXI slave to GDS, both levels and the top's ECO
     - tile +35.2 (flow), top +27.2 (flow)
     - tile +9.7, top -16.3 (FF, flow; ``side_valid`` into ``ready``)
     - 0
     - 0
     - tile 9,448.2, top not recorded
     - `s13_release_1_6.rst`_
   * - N3
     - car_top
     - as N2 with the side input hold stage in the final step, one pass
     - +28.1 (flow)
     - +2.9 (FF, flow)
     - 0
     - 0
     - not recorded
     - `s13_release_1_6.rst`_
   * - R21
     - car_tile
     - whole sign-off with ``--record`` on N2: SIGNOFF PASS (28), 20.4 min
     - +40.7
     - +10.1 (FF)
     - 0
     - 0
     - 5,235
     - `s13_release_1_6.rst`_
   * - R22a
     - car_top_eco
     - sign-off with ``--record`` on N3, stopped after 636 s: a cell and a net of one name, hold -0.3 ps on ``side_data[9]``
     - not judged
     - -0.3 (FF)
     - 0
     - not run
     - not recorded
     - `s13_release_1_6.rst`_
   * - N4
     - car_top
     - as N3 with the stage in rounds and names apart: 10 delay cells, 1 clock buffer in 2 rounds; ECO 40 spares, 94 nets
     - +28.1 (flow)
     - +6.8 (FF, flow)
     - 0
     - 0
     - not recorded
     - `s13_release_1_6.rst`_
   * - R22
     - car_top_eco
     - whole sign-off with ``--record`` on N4; renewed the top's row of ``signoff.csv``, report not kept
     - +33.2
     - +3.9 (FF)
     - 0
     - not on file
     - 6,606
     - `s13_release_1_6.rst`_
   * - S13
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``92052cf``: 28 of 28 steps in 65.0 min, SIGNOFF PASS at car_tile (29) and car_top_eco (31); layouts equal to N2 (tile) and N4 (top)
     - tile +40.7, top +33.2, flat +11.6
     - tile +10.1, top +3.9, flat +10.1 (FF)
     - 0
     - 0
     - tile 5,235, top 6,606
     - `s13_release_1_6.rst`_

.. _t1_tile_place.rst: t1_tile_place.rst
.. _p1_top_place.rst: p1_top_place.rst
.. _car_tile_place.rst: car_tile_place.rst
.. _car_tile_route.rst: car_tile_route.rst
.. _car_top_place.rst: car_top_place.rst
.. _car_top_route.rst: car_top_route.rst
.. _car_top_ir.rst: car_top_ir.rst
.. _s1_make_signoff.rst: s1_make_signoff.rst
.. _s2_make_signoff.rst: s2_make_signoff.rst
.. _e1_revision_eco.rst: e1_revision_eco.rst
.. _s3_s4_release_1_1.rst: s3_s4_release_1_1.rst
.. _o1_outline_study.rst: o1_outline_study.rst
.. _s6_release_1_2.rst: s6_release_1_2.rst
.. _c1_c2_clock_slew.rst: c1_c2_clock_slew.rst
.. _s7_release_1_2.rst: s7_release_1_2.rst
.. _b1_budget_909.rst: b1_budget_909.rst
.. _a1_a5_closure.rst: a1_a5_closure.rst
.. _s8_s10_release_1_3.rst: s8_s10_release_1_3.rst
.. _h0_power_breakdown.rst: h0_power_breakdown.rst
.. _l1_l6_power_recovery.rst: l1_l6_power_recovery.rst
.. _s11_release_1_4.rst: s11_release_1_4.rst
.. _m1_m3_clamp_eco.rst: m1_m3_clamp_eco.rst
.. _s12_release_1_5.rst: s12_release_1_5.rst
.. _s13_release_1_6.rst: s13_release_1_6.rst

``signoff.csv`` holds the figures of the last recorded sign-off run at each
level, which the sign-off command's ``record`` check compares against.
