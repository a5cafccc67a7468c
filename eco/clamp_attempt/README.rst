Output clamp as a metal-only change
===================================

These are the scripts of the metal-only attempts at the output clamp on
release 1.4's routed tile (run record M1 to M3). Release 1.5 put the clamp
into the RTL instead, so nothing here is part of the build or of CI, and the
files are kept as they ran at commit ``6cae340`` (runs M2 and M3).

========================  ===================================================
File                      Place and job at that commit
========================  ===================================================
``eco_clamp.tcl``         ``flow/car_tile/eco_clamp.tcl``, the ECO stage
``clamp_rtl.patch``       ``eco/clamp_rtl.patch``, the RTL patch
``same_special_nets.py``  ``scripts/``, the supply wiring comparison
``tile_eco.mk``           a block of the ``Makefile``, the targets
========================  ===================================================

Run M1 used the first version of the stage and the patch, at commit
``543791f``, where the clamp sat ahead of the beat registers. To repeat a
run, check out its commit and run ``make eco-tile`` after ``make ci-tile``.
