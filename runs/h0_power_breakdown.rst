=============================================
H0: power and area breakdown of release 1.3
=============================================

Release 1.4 is meant to cut power and tile area, so we first took release 1.3
apart. The power figures are sign-off's own, at TT with the activity of the
workload run at 909 ps. They come from the sign-off folders of runs R14
(``car_tile``) and R15 (``car_top_eco``) on the layouts of run A6, which are
release 1.3's layouts (commit ``e9b18e1``). ``scripts/power_breakdown.py`` reads
one such folder (``report.json``, ``power/instances.tsv``,
``activity/activity.tcl`` and ``layout/final.def``, with the kit's LEF for
areas and pin directions) and prints every power, flop, clock-tree and
hold-buffer table below::

    python3 scripts/power_breakdown.py build/signoff/car_tile
    python3 scripts/power_breakdown.py build/signoff/car_top_eco

It exits with 1 on a missing file or a line that it cannot read. A folder
written by ``--only power`` holds neither the tile's abstract nor the tile's
own power, so ``--lef`` and ``--block car_tile=MW`` supply them there.

The tile area by unit comes from synthesis of the tile at ``e9b18e1`` with
the 909 ps and the 1.0 ns period. Release 1.2's figures come from its layouts
rebuilt at commit ``40403a3`` with ``THREADS=6`` and sign-off's power check
alone.

How the power is counted
========================

Sign-off's ``power_mw`` is the sum of ``instances.tsv`` plus a fixed SRAM
allowance, ``power.macro_mw`` of the limits, which comes to 8 mW a tile
(2 x 2.5 + 2 x 1.5) and 20 mW at the top (8 x 2.5). The ``fakeram`` macros
also carry their own Liberty power in ``instances.tsv``, which we keep on a
line of its own as the SRAM macro model.
The top's ``instances.tsv`` holds the four tiles as black boxes with no
power, and sign-off adds each tile with the ``power_mw`` of its own run
(32.821 mW in R14). Every group below includes its own leakage. Every SRAM
figure rests on the kit's typical-only ``fakeram`` view and is an estimate,
and sign-off leaves glitch power out.

Power groups
============

Groups as ``report.json`` of R14 and R15 gives them, in mW. Internal,
switching and leakage cover the instances only, without the allowance and
the tiles.

==============================  ========  ========
Group                           Tile R14  Top R15
==============================  ========  ========
Clock network                   3.000     5.109
Sequential                      7.057     10.076
Combinational                   2.393     0.298
Macro                           20.370    175.997
Macro, SRAM macro model         12.370    24.713
Macro, tiles (4 x R14)                    131.284
Macro, SRAM allowance           8.000     20.000
Total (``power_mw``)            32.821    191.479
Internal                        20.414    35.553
Switching                       3.843     3.580
Leakage                         0.565     1.062
==============================  ========  ========

The same power by cell class, from ``instances.tsv`` of R14 and R15, with
LEF areas. Clock-tree cells are those that the DEF's nets lead to from the
clock ports. Together with the clock gates they add up to sign-off's clock
group (3.000 and 5.109 mW), and the flops add up to its sequential group.

==============================  ======  ========  ========  =========  =======  ======
Tile (R14)                      Cells   um2       Internal  Switching  Leakage  mW
==============================  ======  ========  ========  =========  =======  ======
Flops                           6,609   2,409.6   6.672     0.384      0.002    7.057
Clock gates (ICG)               55      14.4      0.021     0.000      0.000    0.021
Clock-tree buffers/inverters    276     66.0      1.029     1.950      0.000    2.979
Other buffers/inverters         8,911   556.9     0.162     0.847      0.026    1.035
Other combinational             16,575  2,219.4   0.688     0.649      0.021    1.358
SRAM macro model                4       4,213.4   11.842    0.012      0.516    12.370
All instances                   32,430  9,479.8   20.414    3.843      0.565    24.821
==============================  ======  ========  ========  =========  =======  ======

==============================  ======  =========  ========  =========  =======  ======
Top's own logic (R15)           Cells   um2        Internal  Switching  Leakage  mW
==============================  ======  =========  ========  =========  =======  ======
Flops                           9,049   3,298.2    10.058    0.015      0.002    10.076
Clock gates (ICG)               32      8.4        0.012     0.000      0.000    0.012
Clock-tree buffers/inverters    459     102.2      1.731     3.366      0.000    5.097
Other buffers/inverters         16,419  1,087.3    0.047     0.163      0.023    0.232
Other combinational             15,250  1,885.3    0.030     0.030      0.006    0.065
SRAM macro model                8       11,235.8   23.675    0.007      1.031    24.713
Tiles (black boxes)             4       62,768.2   0         0          0        0
All instances                   41,221  80,385.4   35.553    3.580      1.062    40.195
==============================  ======  =========  ========  =========  =======  ======

Nearly all of the SRAM macro model is internal power at the clock pin. The
``fakeram`` Liberty charges 1.345 pJ for every clock edge
(``power/macro0.lib``), so each macro draws 2.96 mW whether it is enabled or
not. In the workload ``ce_in`` is high in 4.53% of the time for the feature
SRAMs, 3.36% for the luma SRAMs and 0.44% for each of the top's eight banks
(``activity.tcl`` of R14 and R15).

Power by unit
=============

Only registers, SRAMs and clock gates keep their hierarchical names after
synthesis. The other cells (``_NNNNN_``, ``rebuffer``, ``hold``, port
buffers) are given the unit of the registers that they feed, else of their
drivers, so the unit split of those cells is an estimate. Clock-tree cells
and spare cells stand apart. Power in mW, areas in um2, from R14.

================  ======  =====  =======  ======
Tile, level 1     Cells   Flops  um2      mW
================  ======  =====  =======  ======
u_feature         3,206   619    3,288.9  7.122
u_luma            1,671   352    1,657.2  6.699
u_mac             17,216  2,436  2,577.2  5.847
(clock tree)      276     0      66.0     2.979
u_requant         2,364   398    363.9    0.589
u_map             1,461   427    251.2    0.543
u_receiver        811     232    143.5    0.305
u_sender          856     218    140.2    0.302
u_sequencer       454     128    76.4     0.241
u_config          3,803   1,783  883.1    0.193
(spare cells)     312     16     32.3     0.000
================  ======  =====  =======  ======

========================  ======  =====  =======  ======
Tile, level 2             Cells   Flops  um2      mW
========================  ======  =====  =======  ======
u_feature.g_memory        652     0      2,863.4  6.209
u_luma.g_memory           431     0      1,440.3  6.190
u_mac.g_column            13,877  1,908  2,049.7  4.836
u_mac.g_neuron            1,980   312    314.8    0.661
u_feature.window          968     252    179.6    0.421
u_mac.sum                 1,359   216    212.7    0.350
u_map.word                713     256    139.2    0.324
u_feature.stored_word     729     224    123.0    0.292
u_sender.queue            583     168    105.8    0.234
u_receiver.queue          495     160    95.0     0.210
========================  ======  =====  =======  ======

The top's own logic, from R15. The SRAM banks sit in ``u_crossbar.g_bank``.

================  ======  =====  ========  ======
Top, level 1      Cells   Flops  um2       mW
================  ======  =====  ========  ======
u_crossbar        12,738  2,448  13,121.3  27.860
(clock tree)      459     0      102.2     5.097
u_distributor     12,514  3,043  1,967.1   3.869
u_merger          4,004   970    632.5     1.360
u_generator       4,233   813    662.6     1.089
u_regs            4,247   1,552  839.7     0.721
u_axi             989     146    122.7     0.100
u_side_input      387     50     45.6      0.067
(block inputs)    1,206   0      77.3      0.019
u_reset           45      11     6.5       0.013
================  ======  =====  ========  ======

==========================  =====  =====  ========  ======
Top, level 2                Cells  Flops  um2       mW
==========================  =====  =====  ========  ======
u_crossbar.g_bank           1,641  0      11,372.0  24.726
u_distributor.g_stripe      9,451  2,740  1,549.9   3.438
u_crossbar.out_data         3,603  1,024  584.6     1.301
u_merger.g_receiver         2,597  700    406.1     0.925
u_generator.entry           2,069  512    336.8     0.680
u_crossbar.return_data      3,824  512    590.1     0.657
u_crossbar.tile_rsp_data    1,688  512    286.0     0.651
u_distributor.tile_data     2,104  160    286.1     0.227
u_merger.captured_beat      527    168    95.3      0.224
u_generator.generator_data  656    128    116.8     0.175
==========================  =====  =====  ========  ======

Flops and clock gates
=====================

A flop counts as gated when the DEF leads its clock pin back to the port
through an ICG. The share of cycles in which a register loads a new value is
an estimate from ``activity.tcl``. A Q pin's toggle rate over the clock
frequency (1.1 GHz, and 550 MHz for ``axi_clk``) is the share of cycles in
which the flop changes. That is a lower bound of the share in which it
loads, because a load of the same value toggles nothing. We give the mean
over a group's flops, the busiest flop (a lower bound for the group as a
whole) and the flops that never change in the workload.

=======================  ======  =====  =============  =======================
Level (R14, R15)         Flops   Gated  Not gated      On no clock (spares)
=======================  ======  =====  =============  =======================
Tile                     6,609   1,688  4,905          16
Top                      9,049   1,024  8,010          15
=======================  ======  =====  =============  =======================

====================  =====  =====  =====  ===========  =============  ============
Tile group (R14)      Flops  Gated  mW     Change mean  Busiest flop   Never change
====================  =====  =====  =====  ===========  =============  ============
MAC column registers  1,908  0      3.150  13.9%        97.0%          893
Weights               1,472  1,472  0.002  0.000%       0.002%         1,248
Line-buffer staging   576    0      0.723  1.50%        7.2%           0
MAC neuron sums       528    0      0.702  3.28%        8.2%           91
Map fetch             427    0      0.540  0.13%        12.0%          71
Requantizer           398    0      0.513  2.07%        12.0%          26
Layer windows         342    0      0.457  4.74%        8.3%           0
Receiver              231    0      0.289  1.25%        6.1%           11
Sender                218    0      0.289  0.95%        6.0%           128
Biases                216    216    0.000  0.001%       0.002%         155
Sequencer             128    0      0.197  12.2%        97.0%          9
Others                165    0      0.194
====================  =====  =====  =====  ===========  =============  ============

The MAC column registers are ``operand_value`` (310 flops, changing in
23.6% of cycles on average), ``weight_value`` (248, 14.1%), ``product``
(558, 13.2%), ``total`` (744, 11.0%) and ``first_total`` (48). The tile's
others are the rest of ``u_config``, ``u_feature`` and ``u_luma``, the local
reset and the spare flops, and the top's are ``u_side_input``, ``u_reset``
and the spares. Line-buffer staging is the ``gather``, ``stored_word``,
``history`` and ``carry`` registers of ``u_feature`` and ``u_luma``, and the
layer windows are their ``window`` registers.

====================  =====  =====  =====  ===========  =============  ============
Top group (R15)       Flops  Gated  mW     Change mean  Busiest flop   Never change
====================  =====  =====  =====  ===========  =============  ============
Distributor FIFOs     2,740  0      3.361  0.12%        6.0%           103
Crossbar              2,448  0      3.103  0.086%       0.75%          359
LUT registers         1,024  1,024  0.001  0.001%       0.004%         480
Generator             813    0      1.075  0.13%        2.8%           33
Merger FIFOs          700    0      0.914  0.093%       6.0%           531
Other ``u_regs``      528    0      0.702  0.036%       0.40%          119
Distributor           303    0      0.385  1.60%        6.2%           37
Merger                270    0      0.356  3.57%        18.0%          1
``u_axi``             146    0      0.098  0.094%       0.86%          41
Others                77     0      0.080
====================  =====  =====  =====  ===========  =============  ============

The FIFO entries alone (``u_fifo.entries``, 2,688 flops, 3.295 mW) change in
0.085% of cycles on average, and the crossbar's ``out_data`` (1,024 flops,
1.295 mW) in 0.057%. The gated registers (weights and biases in the tile,
the LUT at the top) see a clock edge in 0.05% of cycles.

Clock tree
==========

Buffers and inverters on the clock nets by level, counted in buffer stages
from the port. A clock gate is placed at the level of the buffer before it
and adds no stage. Tile from R14. Every cell of both trees is a buffer.

=====================  =====  ============  =====  =====
Tile level (``clk``)   Cells  After a gate  um2    mW
=====================  =====  ============  =====  =====
1                      1      0             0.3    0.024
2                      10     0             2.3    0.125
3                      45     13            10.9   0.378
4                      194    82            46.5   2.012
5                      26     0             6.1    0.441
Clock gates (2 and 3)  55                   14.4   0.021
=====================  =====  ============  =====  =====

The top's tree (R15) has a chain of root, delay and driver buffers before
its leaves.

==================================  =====  =====  =====
Top levels                          Cells  um2    mW
==================================  =====  =====  =====
``clk`` 1 to 9 (root and drivers)   21     5.2    0.328
``clk`` 10                          55     10.8   0.463
``clk`` 11 (leaves)                 363    80.7   4.193
``axi_clk`` 1 to 14                 20     5.8    0.118
Clock gates (``clk`` 9)             32     8.4    0.012
==================================  =====  =====  =====

Hold buffers
============

The router's repair names its hold buffers ``hold<N>`` in both layouts
(``BUFx2`` and ``BUFx4``). We follow each one through any further buffers to
its endpoint and back to its source, and class it by both. Their power is
negligible, so the table is about area.

=======================  ===========  ===========  ==========  ==========
Path class               Tile cells   Tile um2     Top cells   Top um2
=======================  ===========  ===========  ==========  ==========
SRAM inputs              799          66.1         374         30.4
Scan chains              675          50.7         645         50.9
Tile input ports         318          27.8
Top input ports                                    173         13.0
Clock crossings                                    365         28.6
Other register inputs    6            0.4          370         31.6
Tile ports (at the top)                            23          1.8
All                      1,798        145.0        1,950       156.3
=======================  ===========  ===========  ==========  ==========

Their power is 0.030 mW in the tile and 0.005 mW at the top.

In the tile, 231 of the input-port buffers sit on the map response
(``map_rsp_data`` into ``u_map.response_data``). At the top, the crossings
are mostly ``axi_clk`` registers into ``u_regs.sampled_wdata`` (266) and
``sampled_address`` (78). The other register inputs are mostly the AXI
slave's registers behind logic (``axi_rdata`` 117, ``write_data`` 61,
``write_address`` 29 and ``read_address`` 28), and 146 input-port buffers
sit on the side input before ``u_side_input.hold_data``.

Tile area by unit at synthesis
==============================

The tile RTL is the same in releases 1.2 and 1.3. What changed for
synthesis is the period and the port budgets (550 ps in 1.2, 540 ps in 1.3).
We synthesized the tile from a checkout of ``e9b18e1`` at 909 ps, and again
with ``core_period 1000`` in ``constraints/clocks.tcl``, and took release
1.2's synthesis from its rebuild. Areas are LEF areas of the cells and SRAMs,
as ``scripts/tile_outline.py`` measures them, so the totals are the project's
8,479.5 and 8,557.9 um2. Unit areas of unnamed cells are estimates, split as
for power. A second synthesis at 909 ps gave an identical netlist.

==================  ============  ============  =============  ======
Unit (um2)          1.2, 1.0 ns   1.3, 1.0 ns   1.3, 909 ps    Change
==================  ============  ============  =============  ======
u_feature           3,177.5       3,178.0       3,174.6        -2.9
u_luma              1,591.4       1,591.2       1,590.5        -0.9
u_mac               2,242.9       2,258.5       2,323.6        +80.7
u_config            676.3         674.1         674.4          -1.9
u_requant           321.7         322.2         320.9          -0.8
u_map               181.1         179.9         180.2          -0.9
u_receiver          113.0         114.0         112.7          -0.3
u_sender            111.0         112.9         115.8          +4.8
u_sequencer         64.6          64.6          65.3           +0.7
Total               8,479.5       8,495.2       8,557.9        +78.4
Cells               27,703        27,991        27,981
==================  ============  ============  =============  ======

Within ``u_mac`` the columns (``u_mac.g_column``) grew by 57.1 um2, the
neuron sums (``g_neuron``) by 12.8 and the final sums (``sum``) by 10.8.
The 78.4 um2 split into 15.7 um2 for the tighter port budgets at 1.0 ns and
62.7 um2 for the shorter period. By cell family, full adders, majority and
XOR cells grew by 29.3 um2 and other logic by 77.8 um2, while buffers and
inverters shrank by 29.1 um2 and flops stayed at 1,923 um2. Synthesis at
909 ps spent its area in the MAC and nowhere else to speak of.

Release 1.2 against 1.3
=======================

Release 1.2's sign-off reports are gone, so we rebuilt its tile and released
top at ``40403a3`` (``make final-tile views-tile``, ``make gds-top`` and
``make eco-sources eco-top``) and ran ``signoff run ... --only power`` on
each. The tile gave 30.639 mW, and the top's own logic with its allowance
56.366 mW. With four tiles at 30.639 mW the top comes to 178.92 mW. Both
equal the figures of ``runs/signoff.csv`` at ``40403a3`` (30.6394 and
178.924 mW), so the rebuild reproduced release 1.2's layouts. Its power ran
at the 1.0 ns period. The scaled columns multiply the internal and
switching parts by 1000/909 and keep leakage and the allowance as they are,
which is an estimate of release 1.2 at 909 ps.

=====================  =============  ====================  ============  ======
Tile (mW)              1.2 at 1.0 ns  1.2 scaled to 909 ps  1.3 (R14)     Change
=====================  =============  ====================  ============  ======
Clock network          2.811          3.092                 3.000         -0.092
Sequential             6.370          7.007                 7.057         +0.050
Combinational          2.167          2.379                 2.393         +0.014
SRAM macro model       11.292         12.370                12.370        0.000
SRAM allowance         8.000          8.000                 8.000         0.000
Total                  30.639         32.849                32.821        -0.028
Internal               18.595         20.457                20.414        -0.043
Switching              3.478          3.826                 3.843         +0.017
Leakage                0.566          0.566                 0.565         -0.001
=====================  =============  ====================  ============  ======

=====================  =============  ====================  ============  ======
Top (mW)               1.2 at 1.0 ns  1.2 scaled to 909 ps  1.3 (R15)     Change
=====================  =============  ====================  ============  ======
Clock network          4.355          4.791                 5.109         +0.318
Sequential             9.143          10.058                10.076        +0.018
Combinational          0.314          0.343                 0.298         -0.046
SRAM macro model       22.554         24.709                24.713        +0.004
SRAM allowance         20.000         20.000                20.000        0.000
Tiles                  122.558        131.396               131.284       -0.112
Total                  178.924        191.298               191.479       +0.182
Internal               32.090         35.303                35.553        +0.250
Switching              3.219          3.541                 3.580         +0.039
Leakage                1.057          1.057                 1.062         +0.005
=====================  =============  ====================  ============  ======

The tile's clock tree is smaller in 1.3 (276 cells and 66.0 um2 against 343
and 81.6 um2 in 1.2). The top's leaf level is larger in 1.3 (363 buffers of
80.7 um2 against 362 of 68.3 um2), which accounts for most of its clock
network's 0.32 mW.

What stands out
===============

Release 1.3's power rise over 1.2 (30.64 to 32.82 mW a tile, 178.9 to 191.5
mW in all) is the frequency. Scaled to 909 ps, release 1.2 lands within
0.03 mW of 1.3 in the tile and 0.18 mW at the top, so the 1.1 GHz closure
cost area but no power worth naming.

In the tile, the SRAMs carry 62% of ``power_mw``, with 12.37 mW of macro
model and the fixed 8 mW allowance. The model's part is the clock pin's energy,
paid in every cycle while the SRAMs are enabled in 3% to 5% of cycles. A
clock gate in front of each SRAM, opened by ``ce_in``, would remove most of
it from sign-off's figure. Whether a real memory saves as much is not known
from this view, so that saving is an estimate. The same holds at the top,
where the eight banks draw 24.7 mW and are enabled in 0.44% of cycles.

Among standard cells, the flops lead with 7.06 mW in the tile and 10.08 mW
at the top, almost all of it internal power (6.67 and 10.06 mW) in flops
whose clock never stops. Only the configuration registers sit behind clock
gates (1,688 of 6,609 tile flops and 1,024 of 9,049 top flops). Most other
registers hold their value nearly all the time. At the top, the distributor FIFOs and the
crossbar (5,188 flops, 6.46 mW) change in about 0.1% of cycles, and in the
tile the map fetch, the line-buffer staging and the I/O queues change in
0.1% to 1.5%. These are the candidates for clock gating in 1.4. The MAC
column registers (1,908 flops, 3.15 mW) change in 13.9% of cycles on
average, and 893 of them never change in the workload. These are whole
columns rather than upper bits. In 19 of the 31 columns the weight register
never changes, and the product and most bits of the total stay constant
with it, so this share depends on the workload's weights.

The clock tree is the next item, 2.98 mW in the tile and 5.10 mW at the
top, most of it at the leaf level (2.01 and 4.19 mW). Gating whole
registers as above would also let the tree drop leaves.

For area, the hold buffers take 145.0 um2 of the tile (1,798 cells, as much
as 1.7% of the 8,557.9 um2 at synthesis), mostly at the SRAM inputs and on
the scan chains. The 78.4 um2 that 1.3 added at synthesis is all in the MAC.

Not checked
===========

The unit split of cells without a hierarchical name and every share of
cycles are estimates, as said above. The SRAM figures rest on the
``fakeram`` view. Release 1.2's layouts were checked for power only, not
signed off again, and its power runs used 5 cores where the release runs
used 8. Its figures equal the recorded ones, so this changed nothing that
we could see. Sign-off's ``--only power`` at the top did not add the tiles'
own power (no levels check ran), so we added four times the tile's 30.639
mW by hand and by ``--block``.
