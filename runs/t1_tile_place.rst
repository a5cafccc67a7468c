=====================================
T1: tile synthesis and placement
=====================================

The first synthesis of the complete tile at ``COLUMNS`` 31 (the array that 32
columns also build) gave 27,703 cells, 6,593 of them flops, 55 clock gates and
four SRAMs, with 8,394 um2 of cell area (8,875 um2 with every flop at its scan
twin's size). That is within 1% of the estimate of 28,000 cells. The outline
followed from that area: 95.04 x 165.24 um, with the core at 56.0% and the
SRAM row along the north edge. Four scan chains of 1,648 and 1,649 flops were
stitched by location after the first global placement.

Placed at 1.0 GHz with ideal clocks, OCV and uncertainty:

===============================  =========================
Figure                           Value
===============================  =========================
setup WNS / TNS                  0 / 0 (worst +30.0 ps)
hold, worst (ideal clocks)       +34.6 ps
placed utilization               60.5%
global route overflow            0 (usage 19.2%, peak 86%)
SLVT share                       11.6% synthesized, 8.4% placed
equivalence with the RTL         equivalent
===============================  =========================

Without the setup repair after detailed placement the same netlist placed
at -43.6 ps. The worst paths after repair are the adder tree of layer 2
(``u_mac.g_neuron[4].group_sum[0][1]`` to ``u_mac.sum[118]``, 14 full adders
and 4 majority cells, +30 ps) and the 10x8 multiplier of a column
(``u_mac.g_column[6].u_column.weight_value[2]`` to ``product[16]``, +33.5 ps).
Both will bind after the clock tree and routing.

Not checked in this run: clock tree, hold with real clocks, routing.
The outline makes a central column of 150 um at the top, against the plan's
110 um, which run P1 showed; the next tile run takes a lower, wider outline.
