.. ============================================================================
.. 022-first-layout-1000.rst   Release 1.5 laid out at 1.0 GHz
.. ============================================================================

=============================================
Run 022: Release 1.5 Laid Out at 1.0 GHz
=============================================

1 Purpose
=========

The run measures what the 1000 grade asks of the design before anything
is changed. Both levels were synthesized and laid out against the 1.0 GHz
constraints (``constraints/egs_*_1000_func.sdc``) with release 1.5's RTL
(the aging floor folded into the source, commit ``1d2e0a0``) and release
1.5's layout scripts and settings, at commit ``2a0e06f``. Its classes of
failing path are the timing plan of Karst-EGS Specification, section 5.8.

2 Partition
===========

The partition routed clean and missed 1.0 ns at the slow corner. The
flow's final report read as below.

.. code-block:: text

   corner     setup_ps     tns_ps    hold_ps hold_tns_ps
   slow          -27.4    -2507.1       36.0        0.0
   fast          138.4        0.0        6.7        0.0

The failing paths fall into the classes below, read with the flow's own
placement parasitics at placement, after the tree and on the routed
database (``make paths-port``). A dash means no failing path.

=========================================== ========== ========== ==========
Class (start to end)                        Placement  Tree       Routed
=========================================== ========== ========== ==========
``pool_nrsp_tag`` to the sub-list head      --         -36.9 ps   -34.8 ps
gates (next-pointer response)
Counter bank 3 into a write buffer entry    --         -24.2 ps   -19.1 ps
(counter loop)
Counter result to ``u_classify``            --         -34.5 ps   -8.3 ps
Classifier to an append slot's class        --         -23.1 ps   -16.1 ps
Calendar level to the link write's head     --         --         -17.4 ps
gate
Level lists to ``u_pick`` (picker over the  -8.7 ps    --         --
48 bucket lists)
Port registers to the counter's lookup      --         -18.4 ps   -5.3 ps
=========================================== ========== ========== ==========

Synthesis mapped each of these just in time for 1.0 ns: at synthesis the
counter loop had -4.7 ps, the classifier paths +23.2 and +14.7 ps, and the
layout then lost the time to its wires.

3 Top
=====

The top did not route. At placement its classes of failing path were
those below, and after the tree's repair only the two credit inputs were
left.

=========================================== ========== ==========
Class (start to end)                        Placement  Tree
=========================================== ========== ==========
Partition pool requests to the east queues  -73.7 ps   --
(``u_port2`` to ``g_port[3].u_east``)
Next bank to a partition's                  -68.0 ps   --
``pool_nrsp_next``
East credit input to ``credit_q``           -64.1 ps   -49.8 ps
(236 ps inside)
Partition pick to the descriptor banks'     -41.0 ps   --
address and write data (crossbar)
Partition to a dequeue output register      -47.2 ps   --
Partition ``scan_out`` to the top's pin     -95.1 ps   --
West edge inputs (461 ps inside)            --         --
=========================================== ========== ==========

Global routing overflowed by 7,829 tracks, against 559 for release 1.5,
with its tightest area at the mouth of the east corridor (200.6, 128.8 um),
137% of what detailed routing can fill. The congested nets there were the
crossbar's and their repair buffers. The top's cell counts by unit were
those of release 1.5 within 2%, so the cause is where timing-driven
placement put them, pulling the crossbar's critical nets into the corridor
mouth at 1.0 ns. Detailed routing stopped after 20 minutes with 42
violations (24 shorts) at that mouth, and extraction then refused the
layout (``RCX-0577``), so no routed timing, drop or sign-off exists for
this top.

4 What followed
===============

Run 023 opened SLVT to the repair after the tree at both levels, built
paths between registers 5% short of the period in synthesis, split the
counter's add at the length's 14 bits, placed the top for wire alone, and
held the credit registers in the east region beside their pins.
