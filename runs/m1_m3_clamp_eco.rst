=========================================================
M1 to M3: the output clamp as a metal-only ECO (stopped)
=========================================================

Run M1 wired ``SHIFT.CLAMP`` and the video-range clamp into release 1.4's
routed tile (run L6's layout, equal to S11's) from the spare cells, with the
stage script of commit ``543791f`` (``flow/car_tile/eco_clamp.tcl``, started
with ``ECO_STOP_AT_GLOBAL_ROUTE=1``). The script finds every object by query:
the pixel bus from the beat registers' multiplexers, the ``SHIFT`` load and
hold selects as the two nets that all twelve ``shift_word`` multiplexers
share, the clamp register's clock as the nearest leaf net with no port
register among its sinks, and its scan position after the nearest chained
register. It timed every new net at global route, both corners, with the
flow's SDC.

.. code-block:: text

   eco_clamp: pixel bus found, 4 loads a bit
   eco_clamp: SHIFT load _08495_, hold _08492_
   eco_clamp: clamp register spare_requant0_SDFHx1_31 clocked from clknet_leaf_109_clk,
              as u_map.word\[1\]\[27\]$_DFFE_PP_ at 9.6 um, 306 port registers kept off it
   eco_clamp: chain 1, after u_config.address\[3\]$_DFF_P_ and before u_config.cfg_rdata\[3\]$_SDFF_PP0_, 1.9 um away
   eco_clamp: 28 pixel loads moved to the clamp
   eco_clamp: global route eco_clamp_pixel_5     setup   -266.2 hold    137.2 ps
   eco_clamp: global route eco_clamp_pixel_6     setup   -215.5 hold    113.6 ps
   eco_clamp: global route eco_clamp_read_data   setup      0.5 hold     60.0 ps
   eco_clamp: global route eco_clamp_clamp_next  setup    227.3 hold     65.2 ps

The worst path ends at ``beat_data[35]``. The pixel arrives at 996.9 ps,
leaves its driver with a 101 ps slew on the way to the requantizer's group
36 um away, and passes five spare cells:

.. code-block:: text

   57.7 1058.9 ^ spare_requant0_OR2x2_13/Y (OR2x2_ASAP7_75t_R)
   59.5 1118.8 ^ spare_requant0_AND4x1_17/Y (AND4x1_ASAP7_75t_R)
   60.7 1179.8 ^ spare_requant0_AO22x1_29/Y (AO22x1_ASAP7_75t_R)
   54.6 1234.8 ^ spare_requant0_AND2x2_11/Y (AND2x2_ASAP7_75t_R)
   84.5 1319.8 ^ spare_requant0_AO21x1_25/Y (AO21x1_ASAP7_75t_R)
   65.4 1389.1 ^ _31576_/Y (AO32x1_ASAP7_75t_R)
       -268.2   slack (VIOLATED)

The clamp cannot decide "above 940" in fewer levels, since it needs all ten
bits, and each regular-Vt spare costs 55 to 85 ps at SS. Against the 115 ps
that the pixel bus had in the base (sign-off R17), no placement of the five
levels closes the gap, and a single level with the round trip to the group
would already use most of it. The run was stopped at global route.

Runs M2 and M3 moved the cut behind the register, the pattern of run E3.
The port register ``pix_out_data`` loads the head of the sender's queue
through a multiplexer with 437 to 561 ps of setup slack at SS (R17), so the
clamp goes between ``queue[0]`` and that multiplexer, once for each of the
four pixels of a beat. The patch moves the RTL clamp there to match. In the
base, 17 of the 40 multiplexers take their bit only inverted, through a gate
of their own on the queue register's ``QN``, so the stage makes the value
with an inverter where needed and gives those gates the inverted clamp
output. The stage script of both runs is commit ``6cae340``, which main
holds as the second parent of ``d524616``. The queue inputs of the sender,
where each bit enters through five or six loads of both polarities, were not
tried.

M2 took every cell from the nearest group that still had its kind. The four
clamps, 113 cells, spread over six groups, and the worst path crossed
three of them 60 to 90 um apart, with slews up to 589 ps:

.. code-block:: text

   177.2  609.2 ^ _31304_/Y (INVx1_ASAP7_75t_R)          23.4 fF to a far group
   135.3  763.6 v spare_mac1_NOR3x1_19/Y (NOR3x1_ASAP7_75t_R)
   100.6  866.0 v spare_mac0_AND2x2_11/Y (AND2x2_ASAP7_75t_R)
   278.1 1160.1 ^ spare_mac2_NAND2x1_6/Y (NAND2x1_ASAP7_75t_R)   37.1 fF
   201.1 1405.3 ^ spare_mac0_AO21x1_26/Y (AO21x1_ASAP7_75t_R)
          -366.4   slack (VIOLATED)       lane 3; -659.5 ps on lane 2

M3 gave each lane a home group, the nearest one left, with further cells
from the groups nearest to that home, and buffered the clamp bit to the
lanes. Worst setup at global route, SS:

==========  ============  =========  ===================================
Lane        Home group    Setup      Cells outside the home group
==========  ============  =========  ===================================
0           ``requant0``  +177.3 ps  none on the worst path
1           ``map0``      -346.6 ps  inverters from ``mac0``
2           ``mac1``      -29.7 ps   none on the worst path
3           ``mac0``      -365.7 ps  ``AND4`` from ``feature0``
clamp bit   ``requant0``  -202.3 ps  buffer into all four homes
==========  ============  =========  ===================================

Only the lane whose group sits by the sender meets timing. A lane needs
about 27 cells with its inverters, which no group holds beside the rest
of the mix, so every other lane reaches into a second group or lies 60 to 90
um from the sender, and each spare cell on such a path took 100 to 160 ps at
SS. Only two groups are near the sender, and their 70 cells cannot hold the
register, the read-back and four clamps.

Release 1.5 is therefore an all-layer change: the clamp in ``rtl/`` at the
point of the first attempt, the tile laid out again on release 1.2's outline
(8,445.4 um2 at synthesis, 55.75% of the core), and ``REVISION`` 0x01050105.
No spare cell of the tile has yet carried a change.
