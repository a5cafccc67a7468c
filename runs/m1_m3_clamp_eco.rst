==================================================
M1: the output clamp as a metal-only ECO (stopped)
==================================================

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

Two other cut points were studied on the netlist, and neither was routed:

========================  =======================  ===========================================
Cut                       Setup at SS (R17)        Why it was not taken
========================  =======================  ===========================================
``beat_data`` into the    full cycle               every bit enters the queue through 5 or 6
sender's queue                                     loads of both polarities, so each of the 28
                                                   changed bits needs both, for four clamps
``queue[0]`` into the     +437 to +561 ps          four clamps (one a pixel of the beat), and
port register                                      17 of the 40 bits enter the multiplexers
``pix_out_data``                                   only inverted: about 110 of the 280 spares,
                                                   from every group, 60 to 90 um away
========================  =======================  ===========================================

The second is the pattern of run E3, behind the register, and has the timing
room. It was set aside for its size, a third of the tile's spares for one
field, which would leave the groups near the pixel path empty for later
fixes.

Release 1.5 is therefore an all-layer change: the clamp in ``rtl/`` at the
point of the first attempt, the tile laid out again on release 1.2's outline
(8,445.4 um2 at synthesis, 55.75% of the core), and ``REVISION`` 0x01050105.
No spare cell of the tile has yet carried a change.
