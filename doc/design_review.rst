======================
Anoa-CAR design review
======================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Every row
below is a fault shown with such a case, together with the fix that the
specification now carries and the test or run that covers it. Rows R1 to R11
come from the review of the first plan, R12 to R17 from the review of the
revised one, R18 from the review of release 1.0, R19 to R23 from the
review of the release 1.2 plan (a smaller die), G1 to G5 from the review
of the release 1.3 plan (the 1.1 GHz grade), H1 to H4 from the review of
the release 1.4 plan (power and area at 1.1 GHz), and I1 to I5 from the
review of the release 1.5 plan (the output clamp as a metal-only change). A
fault is *high* when a
legal case breaks the function or a target, and *medium* when it costs a
check, an estimate or area without a functional fault.

Bench runs are named by their ``+test`` argument to the top testbench.
Assertions in the RTL and the testbench are active in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Every tile input is registered, so a tile sees ``pix_out_ready`` one
       cycle late. When the merger holds ready high for the only tile with
       data and then drops it, the tile either sends a beat twice or loses
       the beat it sent as ready fell.
     - high
     - The pixel ports between the top and a tile use ready with a latency
       of two. A sender may raise valid only two cycles after ready, every
       beat with valid high is taken, and each receiver keeps two spare
       entries that it bypasses when empty.
     - ``+test=backpressure``, and the assertion that no beat reaches a full
       receiver
   * - R2
     - Tile 0 reads word w in bank 0, delayed a cycle by a generator write,
       and then word w+1 in bank 1. Both words reach the one return register
       on the same edge, or come back in the wrong order.
     - high
     - A tile has one map read outstanding and issues the next only after the
       response. A request that loses arbitration waits in the top's port
       register, so the map port has no ready.
     - ``+test=stall_map``, map latency script
   * - R3
     - A 2160-line picture is 33 CTU rows of 64 lines and one of 48. Tiles
       counting 64-line rows never release the last slot and its lower
       quadrants never fill, so the next picture stops at line 64. A six-line
       band never ends either.
     - high
     - ``HEIGHT`` reaches the generator, the slot logic and the tiles. A tile
       raises ``stat_row_done`` after line 63 of a CTU row or after the
       picture's last line, quadrants close by position with neutral fill, and
       a tile ends the picture at its configured last line.
     - ``+test=tall``, ``+test=two_pictures``, ``+test=workload`` (ends by
       itself)
   * - R4
     - A record that breaks coding-tree order leaves its quadrant short. The
       quadrant is never written, the tile of that stripe waits on its slot,
       its input FIFO fills and the shared pixel input stops for all four
       stripes.
     - high
     - Quadrants close by position and uncovered entries take ``NEUTRAL``.
       The record is dropped, counted in ``DROPPED`` and flagged in
       ``STATUS.REC_DROP``, and placement resumes at the next record at or
       beyond the expected position.
     - ``+test=bad_records``
   * - R5
     - Luma 600 read as a signed 10-bit operand is -424, so every layer-1
       window with a pixel of 512 or more is wrong.
     - high
     - Layer 1 takes luma minus 512 (the top bit inverted), and ``BIAS1``
       carries 512 times the sum of the channel's weights, in the model and
       the RTL alike.
     - ``+test=full_range``
   * - R6
     - The ready registers reset synchronously, so a beat or an AXI address
       can be taken on the first edge after a reset is asserted and is then
       lost as the FIFO clears. Under a core reset alone the AXI slave still
       takes an address on the next ``axi_clk`` edge.
     - high
     - Readies are low while the logic behind the port is in reset, and the
       AXI readies also while the core is in reset. R13 rules out the
       asynchronous gating first proposed here, so the logic now enters reset
       on a clock edge and no handshake completes after that edge. A transfer
       that completes on that very edge is discarded with the traffic in
       flight, so logic in reset still accepts nothing.
     - ``+test=core_reset`` and ``+test=axi_reset``, each in mid-traffic with
       an access in the first cycle after the reset ends, and the assertion
       that no handshake completes in reset
   * - R7
     - A core reset arrives while an AXI read is inside the register block.
       The read is cleared, and the slave either never raises ``axi_rvalid``
       or answers OKAY with reset data.
     - high
     - While the core is in reset the slave accepts no new access, and
       every access that it holds, also one still waiting behind an owed
       response, is answered with SLVERR once that response is taken. Reads
       sample the core's read bus a fixed number of core cycles after the
       request, so the slave never waits on the core.
     - ``+test=core_reset``, with an AXI read and a write in flight as
       ``rst_n`` falls; ``make sim-axi-reset``, with a second access held
       behind an owed response across resets of 4 to 12 edges
   * - R8
     - Bursts that alternate stripes 0 and 1 for a whole line, then 2 and 3,
       are legal valid/ready traffic. The shared input stalls behind two busy
       tiles while the other two drain their FIFOs, giving about 0.37 pixels
       a cycle against the 0.647 needed.
     - high
     - The frame fetch keeps a fixed order of bursts of 1 to 8 beats that
       visit stripes 0 to 3 in turn, with line r of every stripe before line
       r+1. Any other order is outside the specification.
     - ``+test=workload`` sends that order and measures the throughput, and
       the distributor's order assertion
   * - R9
     - The kit's SRAM model ORs a write into the old word and reads X without
       enable. Line buffers that read and rewrite a column, and map slots
       reused for a new CTU row, read back merged data in our simulations.
     - medium
     - Our own macro model overwrites on a write and is named as the macro
       model in the sign-off configurations. Read data is registered in the
       cycle after the read, so the X never reaches logic.
     - every bench run uses that model, and ``+test=tall`` and
       ``+test=two_pictures`` rewrite every line-buffer column and reuse both
       slots
   * - R10
     - With the clock root at the die center and the tile's own insertion
       delay of about 85 ps, the tile's flops are clocked late against the
       top's. The 219 inputs of each tile, about 870 in all, fail hold at the
       fast corner by some 75 ps, which takes thousands of hold buffers in
       the middle band. Banks clocked early add hold on their inputs too.
     - medium
     - The top's tree feeds the tile clock pins first and delays its own
       sinks and the banks by the tile's insertion delay from its timing
       view. The tile's port budgets state the skew allowed and keep 6 ps of
       extra hold margin.
     - flat timing run at SS and FF in both modes with extracted parasitics,
       the sign-off clock check at port registers, the hold-buffer count in
       the run table
   * - R11
     - With the first plan's numbers the die is 2 x 145 + 10 = 300 um high
       but 2 x 95 + 115 = 305 um wide, and tile pins spread over 60 um face
       the back of a bank for 40 um of it.
     - medium
     - The column width is derived from the tile outline (110 um for a
       95 x 145 um tile). Tile pins stay within 25 um of the corner, and the
       middle band is 60 um so that both pin spans face it.
     - ``scripts/check_floorplan.py`` in CI
   * - R12
     - The picture's last record is dropped, so the expected position never
       returns to 0. Every record of the next picture then lies below it and
       is dropped as out of order, and that picture is filtered with a
       neutral map.
     - high
     - A record at (0, 0) while the expected position is not 0 starts a new
       picture. The generator first completes the old one, writing
       ``NEUTRAL`` into every entry still unwritten in its current and
       remaining CTU rows, each row waiting for a free slot, and then places
       the record.
     - ``+test=bad_records``
   * - R13
     - A reset synchronizer with an asynchronous clear drops its output
       between clock edges. The assertion reaches synchronous logic untimed,
       so flops can leave their old state on different edges, and a ready
       gated by it can fall inside the sender's setup window.
     - high
     - Every reset pin is synchronized by two plain flops, so each domain
       asserts and releases reset on a clock edge, the third after its pin
       changes. Each domain takes the other's synchronized reset through one
       register of its own clock.
     - ``+test=core_reset``, ``+test=axi_reset``, the crossing check in
       sign-off
   * - R14
     - The slot at a picture start was not defined. If the generator starts
       each picture at slot 0 while the tiles keep counting, they disagree
       after a picture with an odd number of CTU rows, such as 136 lines, and
       the tiles read the other slot.
     - high
     - The generator and the tiles both start at slot 0 after a core reset
       and switch after every CTU row, a picture's last row included, across
       pictures.
     - ``+test=two_pictures``
   * - R15
     - The last quadrant of CTU row n closed only when a record beyond it was
       placed. That record starts row n+1 and needs the slot of row n-1, so if
       a tile could not finish row n-1 without row n's map, neither side could
       move.
     - high
     - A quadrant also closes when the CTU row's last block (block column
       479, block row min(8r+7, R-1)) is placed. If that record is dropped,
       the next row's first record closes it, and this cannot deadlock
       because layers 2 and 3 finish a line before the next starts. A tile
       therefore finishes line 63 before it needs the next row's map.
     - ``+test=tall``
   * - R16
     - After a core reset alone the frame fetch resumes with the next beat of
       the current picture while the decoder sends its next record, or the
       other way round. Pixels and map then start at different places, and
       the tiles filter with the wrong entries or wait on a slot that never
       completes.
     - high
     - A core reset clears ``CTRL.ENABLE``, which holds ``pix_in_ready`` and
       ``side_ready`` low. Software restores the configuration, restarts the
       frame fetch and the decoder at the same picture, and only then sets
       ``ENABLE``.
     - ``+test=core_reset``
   * - R17
     - At the top the tiles are macros, and the IR analysis had no load for
       them. The top's drop was computed for its own cells and the banks
       alone and could pass against a fraction of the real current.
     - medium
     - Sign-off counts each hardened tile at its own run's power, which
       includes its four SRAMs. The tile's own run is the top testbench's
       workload observed at ``dut.u_tile0``, and the 3% limit is split as
       2.0% for the top and 1.0% for the tile. With that load the top first
       dropped 2.73%, and M7 and M8 straps twice as dense over the die brought
       it to 1.88%.
     - top IR drop in sign-off, runs P3 and P4
   * - R18
     - Release 1.0 holds no spare cells, so a fault found once the base layers
       are made needs a full respin. SoC software also has no way to read
       which release of the block it runs on, so a driver cannot work round a
       fault of one release.
     - medium
     - Both levels carry about 1% spare cells from release 1.1 on, placed
       beside the units where late fixes land. The RTL stays frozen, and the
       read-only ``REVISION`` register at 0x014 is added by a patch in
       ``eco/`` and a metal-only ECO on the routed base, its bits driven from
       tie cells.
     - ``+test=registers`` of the release 1.1 testbench, sign-off's frozen,
       equiv and rtl checks on the ECO layout
   * - R19
     - With the tile at ``n = 68`` the column's rows shrink from about 22,800
       to 14,700 um2 and the bank pin channels from 20.4 to 9.5 um, so the
       top's 6,600 um2 of placed cells need about 45% of the rows (29% in
       1.1). A 9.5 um channel carries only about 300 of a bank pair's 534
       signals at half its tracks, and the plan routed every bank signal
       inside the channel, which puts a floor of about 101 um on the column.
     - high
     - The plan gives the over-bank pattern (M4 pin, M6 jog, M5 or M7 over
       the bank) and a column budget by region, written before the
       floorplan landed.
     - run O1 at global route (density by region, overflow, congestion
       picture of the column), release runs S6 and S7
   * - R20
     - With the plain channel fixed at 10 um, ``n = 68`` is the only
       track-aligned tile height under 94,000 um2, and ``n = 67`` leaves
       5.8 um pin channels, under the floorplan's 8 um floor. A plain
       channel of at most 6.3 um at ``n = 69`` also meets the area.
     - medium
     - Three named candidates (``n = 68`` at 10 um, ``n = 69`` at about
       6 um, ``n = 69`` at 10 um), the plain channel a parameter of the
       outline script.
     - run O1 (all three at placement and global route)
   * - R21
     - On a die under 306.6 um the VDD bump column at x = 312.5 um falls
       outside, so VDD loses 18 of its 126 feed points, where the larger
       die already read 1.73% (VDD) and 1.88% (VSS) against 2.0%. More M7
       straps would take the tracks that R19 needs.
     - high
     - Bumps stay 50 um apart on each rail, and the sources are regenerated
       by the unchanged script. The grid is strengthened on M8, which
       carries power only, before M7.
     - IR estimates of run O1, sign-off's power and ir checks in run S7
   * - R22
     - Every file held 0x01000101 for ``REVISION`` (base 1.0, metal 1.1), so
       a new base would report base 1.0 or carry a value that no
       specification gives.
     - medium
     - 0x01020102 (base layers 1.2, metal layers 1.2), written into the
       interface specification first, then the patches, the model and the
       ECO stage.
     - ``+test=registers`` of the release 1.2 testbench on the ECO netlist,
       runs S6 and S7
   * - R23
     - The top's least hold margin, +3.5 ps at FF on ``pix_in_data[35]``
       into the distributor in release 1.1, was put down to the tile's
       insertion delay. The input budget counts from the mean clock arrival,
       so that delay cancels. The path shows the distributor's register
       clocked 39 ps after the mean arrival at FF, against a 0 ps minimum
       input delay and 8 ps of uncertainty. Clocking it earlier would lose
       the same time on its launch paths and scan links.
     - medium
     - Repair in the flow sees the pixel inputs 15 ps early
       (``constraints/car_top_flow_margins.sdc``), where setup has more than
       half a cycle to spare. No register is clocked away from the tree's
       mean arrival.
     - FF hold in both modes at the top and in flat timing, run S7 (its
       record gives the pixel and scan inputs' hold)
   * - G1
     - The period stood in ``design.json`` and in four SDCs, and the reset
       pins' bound held 1000 ps as a number. A grade change that missed one
       of them would build the layout at one period and time the hand-off
       or flat timing at another, and every check would still pass.
     - high
     - One file, ``constraints/clocks.tcl``, sets the periods. The SDCs and
       the reset bound read it, ``make periods`` writes the JSON entries from
       it, and ``make check-periods`` fails unless the design files, both
       levels' hand-off SDCs and flat timing read 0.909 and 1.818 ns.
     - ``tests/bad/period_1ns`` (fails at 1.0 ns), the period step of run S8
   * - G2
     - Closing 909 ps by a pipeline stage in the MAC or a larger tile would
       change the area and the die before threshold voltage, sizing and a
       synthesis at the new period were tried. The MAC paths of release 1.2
       were a ripple of full adders, 886 ps of cells.
     - medium
     - Area-neutral steps first, RTL only where a 909 ps report shows a class
       that they cannot close. The outline is re-derived at 56% of the new
       synthesized area, and the die stays at most 94,000 um2.
     - runs B1 and A1 (the tile closes by synthesis at 909 ps), S8
   * - G3
     - The side-information pins loaded the generator's record registers
       through a load enable, so clock derates (44 ps) and hold buffers
       (191 ps at SS) sat on the pins' path, and no clock tree can give
       derates back.
     - high
     - A holding register at the north pins with ``side_ready`` from a flop,
       and a decode that takes the record as it arrives, so the record's
       latency in cycles is unchanged.
     - runs B1, A1 to A4, the ``registers`` and workload tests, S8
   * - G4
     - Every slack into or out of an SRAM rests on a typical-only view with
       a 10% derate. At the slow corner the logic is about 1.4 times slower
       than typical, so a 10% derate can hide a miss at 909 ps.
     - medium
     - An own run scales the SRAM arcs by the logic's SS/TT and FF/TT
       ratios (the tile's mean clock arrival at each corner) and reports
       those slacks as estimates. A negative one is listed open.
     - ``make sram-sensitivity`` in run S8
   * - G5
     - Last timing fixes made by hand on a routed database are lost when
       ``make`` rebuilds the layout, so a signed-off release could not be
       rebuilt from its commit.
     - medium
     - Every fix is a setting or a script of the base flow. The last
       setup and hold fixes of release 1.3 are flow-SDC margins on the
       side inputs and the SRAM pins, read by the flow's own repair before
       and after routing, so no stage edits the routed database by hand.
     - runs A2 to A4, and S8 rebuilding both levels from the commit
   * - H1
     - With the utilization target back at 56%, the outline script would
       derive the tile width from 1.3's synthesized area (8,557.9 um2) and
       give 107.028 um and 15,836 um2, over the 15,700 um2 limit (run R13).
       Only 8,478.5 to 8,482.9 um2 of area would give back 1.2's width,
       and any smaller area would make the tile narrower and the column
       wider with no check noticing.
     - high
     - The tile's configuration sets release 1.2's outline itself. The
       floorplan check holds the synthesized cells and SRAMs to more than
       55% and at most 56% of the 15,148.0 um2 core (8,331.4 to
       8,482.9 um2) and fails on any other outline.
     - ``tests/bad/floorplan_area_band`` (56.02%) and
       ``tests/bad/floorplan_outline_1_3`` (107.028 um) fail it; the
       floorplan step of the release run; synthesis area of each change
       (runs L1 to L3)
   * - H2
     - Re-deriving the outline cannot take added area: under the tile's
       15,700 um2 limit the widest legal outline at heights n = 64 to 73
       holds at most 5.4 um2 more, and every height but n = 68 changes the
       die (n = 69 gives about 96,200 um2).
     - high
     - The outline does not change in release 1.4, and an RTL change is
       kept only if its synthesis stays in the band.
     - the floorplan check; the release run's die figure
   * - H3
     - The power rise of release 1.3 is the clock alone (logic x1.099
       against 1000/909 = 1.100), so a breakdown finds nothing to undo.
       The target is a new 9% cut in logic energy a cycle, the top's own
       logic included.
     - medium
     - The target stated as at most 178.9 mW at the top and 30.6 mW in a
       tile at 909 ps. Release 1.2's groups are scaled to 909 ps before
       they are compared, and the plan splits the cut over its fixes before
       any RTL change.
     - run H0 (breakdown); the plan's section on power and area; the power
       item of the release run
   * - H4
     - A gate between the MAC operand registers and the multiplier would sit
       on the tile's worst path (+34.1 ps at SS into ``product``): an AND2
       costs 28.6 to 48.1 ps at SS, and 558 of them are 48.8 um2.
     - medium
     - No gate in front of the multipliers. The MAC columns are busy in
       about 98% of their cycles, so their registers keep the free clock.
     - tile setup in the release run (MAC class); synthesis area
   * - I1
     - The released top could not name an ECO tile: the tile's macro entry
       (base GDS and views) sits in the file that both top configurations
       include, and included files only add. The levels check would find
       the base tile's run, whose RTL lacks the clamp that the top's
       patched design names, and the merge, flat timing and hand-off would
       read the base tile.
     - high
     - The released top names the ECO tile's views, GDS and sign-off run.
       Not needed in the end: the clamp did not meet timing as a metal-only
       change (runs M1 to M3), so release 1.5 has new base layers and the tile of
       both top configurations is the 1.5 tile, whose RTL holds the clamp.
     - ``car_top_eco`` sign-off (levels item) in the release run
   * - I2
     - Wiring a spare flop's clock pin adds a sink to a clock net and
       reroutes it, while the hand-off compares freshly written tile views
       and insertion delays with the ones the frozen top was balanced to.
     - medium
     - The clamp register's clock from a leaf net without port registers
       (run M1 chose ``clknet_leaf_109_clk``), views and insertion from the
       changed tile. In the all-layer release the top is built on the 1.5
       tile's own views.
     - the hand-off step and flat timing of the release run
   * - I3
     - The plan left the new flop off the scan chains, against the rule
       that every functional flop but the reset synchronizers is scanned,
       and the scan simulations read the base netlist and chain list.
     - medium
     - The flop on the chain of its neighbours with scan enable wired (run
       M1 placed it after ``u_config.address[3]`` on chain 1). In the
       all-layer release the clamp bit is a synthesized flop, swapped and
       stitched like every other.
     - scan shift simulation of both levels in the release run; shift-mode
       hold in sign-off
   * - I4
     - The tile's supply shares M2, M5 and M6 with its signal routing, so
       a frozen-layer check can hold none of them without failing on ECO
       wires.
     - medium
     - A comparison of the base and ECO DEFs' special nets, written for
       run M1 (``scripts/same_special_nets.py`` at commit ``543791f``).
       Not needed in the all-layer release, which has no tile ECO.
     - run M1's record
   * - I5
     - The first draft named only part of the spare mix, from which the
       clamp cannot be built, and no group sits by the configuration block.
     - medium
     - The full mix planned by type over the groups with their distances,
       and the base slack of every touched path taken first, in the plan's
       section on the output clamp.
     - runs M1 to M3 (global route at SS: -268 ps on the clamp ahead of
       the beat registers, +0.5 ps on the read-back, -366 ps on the
       clamps behind the queue)
