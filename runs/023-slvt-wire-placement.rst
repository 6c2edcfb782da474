.. ============================================================================
.. 023-slvt-wire-placement.rst   SLVT in repair and wire-driven top placement
.. ============================================================================

=================================================
Run 023: SLVT in Repair, Top Placed for Wire
=================================================

1 Changes
=========

Each class of run 022 was taken at its cause, and every change that the
paths and the congestion map justified went into one layout (commits
``7d8cb36``, ``fd6459c`` and ``fc998ac``).

============================== ================================================ =============
Change                         Cause in run 022                                 Area
============================== ================================================ =============
SLVT open to the repair after  Partition classes missed by 5 to 35 ps, each     none (swaps)
the tree at both levels        on a few cells
Synthesis derate of 5% on      Counter loop and classifier paths mapped just    +0.1%
paths between registers        in time, then lost to wires
Counter add split at the       The 32-bit add of a 14-bit length; the upper     +2.3 um2
length's 14 bits               18 bits are incremented beside the low add
Top placed for wire alone      7,829 tracks of overflow from timing-driven      none
(``GPL_TIMING_DRIVEN = 0``)    placement at the east corridor's mouth
Credit registers in the east   ``deq2_credit`` missed by 49.8 ps from the       none
output region                  spine
============================== ================================================ =============

The counter change is a combinational restructure. The new RTL was proved
equal to the netlist synthesized from the old RTL by the equivalence
checker (1,415 compare points, exit 0), and the testbench passed at both
grades on both levels. Top placement was tried both ways on the new
partition before the change: timing-driven, it overflowed by 6,769 tracks
and missed by 105.5 ps after the tree; placed for wire alone, it
overflowed by 240 tracks and missed by 63.0 ps after the tree, with RVT
and LVT only. SLVT then took the tree's figure to -53.0 ps on two paths.

2 Results
=========

Both levels routed clean. The flow's final reports read as below, against
run 022.

============================= ===================== =====================
Figure                        Run 022               Run 023
============================= ===================== =====================
Partition setup, SS           -27.4 ps              +8.0 ps
Partition hold, FF            +6.7 ps               +17.1 ps
Partition SLVT cells          0                     1,383 of 26,716
Top global route overflow     7,829 tracks          638 tracks
Top detailed route            42 violations         0
Top setup, SS                 not routed            -14.2 ps (TNS -28.0)
Top hold, FF                  not routed            +16.1 ps
============================= ===================== =====================

The partition's SLVT cells sit on the paths that missed: 830 in the
bucket lists behind the next-pointer response and the picker, 189 in the
counter loop, 146 buffers on scan paths and 50 in the classifier.

Four endpoints of the top missed.

.. code-block:: text

   scan_out[22] (output)                 917.54  931.75  -14.20 (VIOLATED)
   scan_out[15] (output)                 917.54  928.87  -11.32 (VIOLATED)
   u_pool.g_port[3].u_east.credit_q$_DFF_P_/D    1257.43 1258.85   -1.42 (VIOLATED)
   u_pool.g_port[2].u_east.credit_q$_DFF_P_/D    1257.42 1258.51   -1.09 (VIOLATED)

The scan outputs came from ``u_port3`` and ``u_port2``, whose timing view
gave 635.4 ps from the clock pin to ``scan_out[1]``. The partition met its
own budget of 40% with 395 ps from its last chain flop to the pin, and the
top's wire from a south partition to the north pins added 148 ps, which
the partition's budget had left no room for. The credit inputs lost three
hold buffers (75 ps) and a clock 62 ps earlier than the mean in the east
region.

3 What followed
===============

Run 024 gave the partition's scan ports 40% of the clock and 250 ps for
the top's wire. The credit inputs were left to the next layout's figures.
