===============================================
E1 to E3: the REVISION register as a metal ECO
===============================================

Runs E1 to E3 built the base layout with spare cells and wired the REVISION
register into it with ``make eco-top`` (``flow/car_top/eco_revision.tcl``),
each from the files of the working tree that became commit ``c8d99df``, and
timed the result with ``make report-route-eco``. Setup slack is ``func`` at
SS and hold ``func`` at FF, from the router's extraction.

E1 put one AO21 in front of the D pin of each of the 32 local read data
registers, with the spare group at the centroid of the register block. The
ECO routed clean, but the path from the lookup-table read mux into
``local_rdata`` lost 70 ps:

.. code-block:: text

   69.0 1092.0 ^ _35476_/Y (OA331x1_ASAP7_75t_R)
   ...
   75.9 1320.4 v _35489_/Y (OAI21x1_ASAP7_75t_R)
   95.4 1415.8 v spare_regs0_AO21x1_41/Y (AO21x1_ASAP7_75t_R)
    4.0 1419.8 v u_regs.local_rdata[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        -8.5   slack (VIOLATED)

The mux drives a long wire to the spare group and the AO21 drives another
back. E2 placed the register group at the centroid of the ``local_rdata``
registers instead, which changed the base layout: its own slack on that path
fell to +17.7 ps, and the ECO then missed by 58.9 ps. The group centroid
moved only 3 um, so the cause is the path itself, which has little slack in
any base that we built.

E3 therefore makes the change behind the register. The RTL patch ORs
REVISION into the local data where the read data register ``core_rdata``
loads it, and the ECO puts one OA21 on each ``local_rdata`` output. That path
has most of a cycle to spare. The register's output is inverted (QN), so the
OA21 computes ``QN & (select_n | ~bit)``, with the bit from the group's
tie-high or tie-low spare. Its first build failed sign-off's equiv check on
bits 0, 8 and 24, the ones that read 1: the ECO had moved every load of QN,
including the register's own hold path. The script now moves only the loads
whose logic cone reaches ``core_rdata``, and looks through a buffer that the
scan chain shares.

======  ==============================  ===============  ==============  ======
Run     Change                          Base setup (ps)  ECO setup (ps)  Hold
======  ==============================  ===============  ==============  ======
E1      AO21 before ``local_rdata``     +61.1            -8.5            +8.5
E2      same, group at ``local_rdata``  +17.7            -58.9           +8.5
E3      OA21 after ``local_rdata``      +49.5            +49.6           +8.7
======  ==============================  ===============  ==============  ======

E3 wired 40 spare cells of ``regs0`` and rerouted 110 nets with no router
marker. Sign-off's frozen, equiv, rtl and structure checks passed on it with
``--only`` (base layers, pins and outline unchanged, M8, V8 and M9
unchanged). The full sign-off of this layout is run S3.
