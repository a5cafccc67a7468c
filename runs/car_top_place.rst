===================================================
car_top: scan and placement on the routed tile view
===================================================

Run P2 synthesized and placed the top again, with the files that commit
``d0053ad`` holds, once the tile's views had been written from its routed
database (``insertion.txt`` from ``6_final``). The
top now gets its own scan chains in the flow, and its flow SDC leaves
``scan_en`` and ``test_mode`` free. The die and column follow from the tile
abstract by ``flow/car_top/outline.tcl`` and ``macros.tcl``, with no typed
size.

========================================  ===================
Figure                                    Value
========================================  ===================
tile outline (abstract)                   101.628 x 154.440 um
die side, two tile heights and 10 um      318.870 um
central column, die less two tiles        115.614 um
middle band                               127.456 to 191.414 um (64.0 um)
bank pin channels                         20.367 um each
tile pin span facing the band             24.984 um
========================================  ===================

Synthesis gave 32,397 cells, 9,025 of them registers and 8 of them banks,
with the 4 tiles as instances. Without the tiles they take 15,857 um2, or
16,515 um2 once the flops are counted at the size of their scan twins. The scan swap took 9,021 flops
and left out the four flops of the two reset synchronizers. Stitching by
location after the first global placement gave these chains:

::

   scan_swap: 9021 flops swapped to scan flops, 4 left out
   scan_stitch: chain 16 on clk has 2958 flops and ends in BUFx2_ASAP7_75t_R
   scan_stitch: chain 17 on clk has 2958 flops and ends in BUFx2_ASAP7_75t_R
   scan_stitch: chain 18 on clk has 2958 flops and ends in BUFx2_ASAP7_75t_R
   scan_stitch: chain 19 on axi_clk has 147 flops and ends in INVx1_ASAP7_75t_R

The scan ports had a 500 ps budget in the functional SDC. The tile's
``scan_out`` pins pass straight through the top to ``scan_out[0:15]``, so
that budget left about 50 ps for the wire from the middle band to the south
edge after the tile's own 550 ps, and the stand-in placement already needed a
repair pass for it. In functional mode the scan ports carry nothing that the
SoC samples, so they now get 350 ps, the shortest functional budget that
sign-off holds every port to. Shift mode keeps 500 ps.

===============================  ===================  =================
Stage (ideal clocks, flow SDC)   Setup WNS / TNS      Hold, worst
===============================  ===================  =================
global placement                 -79.0 / -146.8 ps    not timed
after setup repair               0 / 0                not timed
placed, report                   0 / 0 (+51.0 ps)     -0.3 ps
===============================  ===================  =================

The worst ends after global placement were the first stages of the two reset
synchronizers, which ``rst_n`` and ``axi_rst_n`` reach from the south edge
over wire that was not yet buffered, against their 1 ns bound. Setup repair
buffered both, and also the ``scan_en`` net, which the flow SDC times at
1 GHz. Placed utilization over the die, tiles and banks
included, is 78.7%. The floorplan check passed 33 of 33 items, and there
were no congestion markers or open supply pins.

Not checked here: hold with a clock tree, which the route record covers.
