========================================
L1 to L6: clock gates for power and area
========================================

These runs took the RTL freeze of release 1.4 through both flows at 6
threads. Run H0 had shown that the SRAM models' clock pins draw 11.8 mW of
a tile's 24.8 mW of logic and 23.7 mW of the top's 40.2 mW, while the
macros are enabled in 0.44% to 4.5% of the workload's cycles. The freeze
puts a clock gate in each SRAM wrapper, enabled by the access, and one gate
on each group of line-buffer registers that loads once a step or less
(windows, history, gather and read-data registers), which also removes
their enable multiplexers.

L1: the gated RTL
=================

Synthesis of the tile gave 8,433.5 um2 of cells and SRAMs, 55.67% of
release 1.2's core, against 8,557.9 um2 (56.49%) at release 1.3's freeze.
The SRAM gates alone gave 8,551.5 um2, and the same at high synthesis
effort 8,493.4 um2 (56.07%, over the band, with a slack estimate of
-41.6 ps against -28.4 ps), so the line-buffer gates are what brings the
tile into the band. The locked bench passed unchanged (0.6615 pixels a
cycle).

The routed tile met timing, but the worst clock pin was an SRAM's::

    setup_worst_slow_ps 21.3
    hold_worst_fast_ps 8.1
    clock_slew_worst_ps 103.8 u_feature.g_memory[0].u_sram.u_macro/clk

The macros' clock pins sit at the north end of their west or east edge, and
the strips beside the macros hold no rows, so the nearest free site for the
pin's driver is at the macro's south end, 86 um away. Release 1.3's tile
had its leaf buffer there and read 110.2 ps at the same pin (run S10's
route summary), so this was not new. Sign-off's clock-slew item covers the
registers' clock pins at TT (31.6 ps in release 1.3).

L2 and L3: the SRAM gates ahead of the tree
===========================================

L2 made each SRAM's gate an ``ICGx4`` before the tree
(``flow/scripts/macro_clock_gates.tcl``), so that the gate drives the wire
itself instead of a tree buffer behind an ``ICGx1``. L3 also moves the gate
to its pin before legalizing, which in the tile lands it back at the macro's
south end (the legalizer's largest move was 86.7 um). At the top the same
script runs ahead of ``clock_root.tcl``. There the bank's gate, and no
longer the bank pin, is taken off the tree, and ``clock_macros.tcl`` hangs
the gate's clock pin on the bank's own driver. Without that change the bank
pins would have been wired around their gates.

::

    tile L3   setup_worst_slow_ps 19.7   hold_worst_fast_ps 11.2
              clock_slew_worst_ps 102.8 u_feature.g_memory[0].u_sram.u_macro/clk
    top  L3   func_slow_setup_wns_ps 30.95   func_fast_hold_wns_ps 7.42   hold_buffers 2970
    flat L3   setup +15.37 ps (SS), hold +10.95 ps (FF), 0 of 896 map stage checks failing

The gated groups deepen the tile's tree. The tree builder balances every
gated branch against the free clock at a 25 ps skew limit, and made 496
buffers over 5 to 7 levels (276 over 3 to 5 levels in release 1.3), with
the tile's insertion delay at 243.6 ps at SS against 199.9 ps. The top
delays its own registers by the tile's insertion, so their mean arrival rose
from 445.6 ps to 504.5 ps at SS in the flow's estimate. The bank drivers,
already the largest buffer, leave each bank pin about 52 ps after its leaf
registers, one gate later.

Sign-off's power item alone (``--only power``) on L3's layouts read:

============================  ==============  ==============
Figure                        1.3 (R14, R15)  1.4 (L3)
============================  ==============  ==============
tile ``power_mw``             32.82 mW        20.20 mW
tile SRAM macro model         12.37 mW        0.99 mW
tile flops                    7.06 mW         6.01 mW
tile clock-tree buffers       2.98 mW         2.82 mW
tile standard cells           12.45 mW        11.21 mW
top's own cells and banks     60.20 mW        36.70 mW
============================  ==============  ==============

The top's own figure holds its cells, the banks' model and their 20 mW
allowance, without the tiles, which an ``--only power`` run leaves out.

L4: a looser skew limit for the tree
====================================

Three variants of the tile's tree stage on L3's placement, judged by the
tree builder's report alone:

====================================  =======  ===========  ============  =========
Tree arguments                        Buffers  Levels       Latency (ps)  Skew (ps)
====================================  =======  ===========  ============  =========
``-max_skew 25`` (as built)           496      5 to 7       295 to 314    18.4
``-max_skew 25 -clone_clock_gates``   496      5 to 7       295 to 314    18.4
``-max_skew 25 -no_tree_balance``     496      5 to 7       295 to 314    18.4
``-max_skew 40``                      303      4 to 6       244 to 285    41.6
====================================  =======  ===========  ============  =========

A 40 ps limit saves 193 buffers, but the port budgets allow the top's port
registers 30 ps either side of the tile's mean arrival, and a tree with
41.6 ps of its own spread would take that window from the tile's own port
registers. We kept 25 ps.

L5: both levels from a clean build, and run R16
===============================================

L5 rebuilt both levels from the committed files of ``f9244f1`` with an empty
build, as the release run does, and gave L3's figures exactly. Run R16, the
tile's sign-off with ``--record`` on L5, passed 27 checks and failed one::

    ERROR rtl   0 of 1 items passed, 332 s
          error run: read_slang: these cells are in no Liberty file and no
          [[macro]]: $mem_v2

The gated ``gather`` and read-data registers were written by one process
per clock gate into one array each, which sign-off's RTL reader keeps as a
memory. With those registers moved into their own generate blocks, the
reader still found ``u_luma.carry[0]`` differing from the RTL (10 of 6,673
registers, ``--only rtl``). That register took the launch enable on the
free clock and read history registers behind the launch gate. It now sits
behind the launch gate too, as ``launched_center``, and the check passed
(7 of 7 items, 541 of 20,379 compare points on random cycles, as in release
1.3). The RTL freeze of release 1.4 is that commit, ``384bc1f``. Synthesis
gives the same 8,433.5 um2.

R16's mutant check ran on the first freeze and caught 28 of 30 mutants (19
of 20 in control logic), above the bars of 85% and 70%.

L6: the final freeze from a clean build
=======================================

L6 rebuilt both levels from ``384bc1f`` with an empty build for the sign-off
runs R17 and R18, which passed at both levels (28 and 30 checks) with
``--record``. The new registers moved the placement, and the figures
came out a little better than L5's:

::

    tile  setup_worst_slow_ps 22.9   hold_worst_fast_ps 12.7   insertion 255.6 / 181.6 / 139.8 ps (SS/TT/FF)
          cells 31984   cell_area_um2 9389.5   slvt_pct 8.2
    top   func_slow_setup_wns_ps 36.52   func_fast_hold_wns_ps 7.46   hold_buffers 2766
    flat  setup +19.09 ps (SS), hold +11.36 ps (FF), SRAM inputs' least hold +28.95 ps (FF)
    map   0 of 896 stage checks failing; tightest setup +59.2 ps (stage 2), least hold +24.4 ps (stage 6, FF)
    SRAM  scaled by the logic's corner ratio: inputs +16.9 ps setup and +42.4 ps hold, outputs +359.3 and +127.6 ps
    ECO   40 spare cells wired, 121 nets rerouted, 0 wiring faults

The tightest map stage fell from +98.4 ps (release 1.3) to +59.2 ps, at
stage 2, which ends at the bank request registers. The worst SRAM input
setup fell from +64.7 ps to +16.9 ps in the scaled view (+40.8 ps in
sign-off's own view). Both stay positive, and we did not trace their paths
further for this release. The sensitivity figures are estimates, as every
SRAM figure is.

Sign-off of L6 (runs R17 and R18)
=================================

::

    SIGNOFF PASS car_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS car_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    car_tile     setup/func/SS +28.7 ps  u_mac.g_column[20].u_column.weight_value[1] to .product[16]
                 hold/func/FF  +12.1 ps  u_mac.g_column[2].u_column.product[1] to u_mac.g_column[1].u_column.product[8] (scan input)
                 power_mw 19.82, IR 0.24% (VDD and VSS)
    car_top_eco  setup/func/SS +41.7 ps  side_valid to u_side_input.ready
                 hold/func/FF  +6.4 ps   side_valid to u_side_input.hold_valid
                 power_mw 116.19, IR 1.13% (VDD), 1.11% (VSS)

=================================  ============  ============
Figure                             1.3           1.4 (L6)
=================================  ============  ============
tile ``power_mw``                  32.82 mW      19.82 mW
top ``power_mw``                   191.48 mW     116.19 mW
top's own logic (no allowance)     40.20 mW      16.93 mW
tile standard cells                12.45 mW      10.83 mW
top's own standard cells           15.48 mW      15.79 mW
tile clock-tree buffers            276           357
top clock-tree buffers             459           389
tile hold buffers                  1,798         1,998
top hold buffers                   1,950         2,766
=================================  ============  ============

The tables of ``scripts/power_breakdown.py`` on R17's and R18's folders give
the rest. The top's hold buffers rose by 816, and the worst ``clk`` to
``axi_clk`` path in flat timing runs through nine of them
(``u_regs.core_done`` into ``u_axi.axi_rdata[0]``, +43.8 ps of setup at SS),
which the 40 ps of extra hold margin on the crossing asks for. We did not
try to remove them for this release.
