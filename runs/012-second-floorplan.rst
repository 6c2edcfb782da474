.. ============================================================================
.. 012-second-floorplan.rst   Second attempt at 52%: a lower partition
.. ============================================================================

==============================================
Run 012: Second Attempt at 52%, a Lower Partition
==============================================

1 Setup
=======

Run 011 showed that the spine cannot lose width where the crossbar crowds.
The area that run 010 wasted lay in the spine's height: the spine runs the
full height of two partitions, and its north end held almost no cells. A
lower, wider partition shortens it. At the partition's area, with both
levels' aspects within 1.3, about 117 x 112 um is the best shape.

Attempt 2 changed three things from run 010:

- The partition's aspect (height over width in the outline script) from
  1.2 to 0.957, which gives a die of 117.072 x 112.320 um. Content, the
  2 x 2 group of counter banks and the pin regions stay as they were.
- The top's side channels from 6.48 to 4.32 um, which took the top from
  51.0% to 52.9%.
- The west slices held in a region of 24 x 23.8 um where the corridor
  meets the spine, as the specification's floorplan plans, because run 010
  had left three of them near the west pins behind the pin edges of
  ``u_port0`` and ``u_port2``.

It was placed and globally routed from a clean partition build, then
routed to the end, and its layout was reviewed (Karst-EGS Design Review,
section 3). The review's findings changed the attempt twice before sign-off.

2 Variants
==========

Variant (a) is attempt 2 as first built. Variant (b) moved the west slices
to the end of the west arm, as the review proposed (F1), and widened the
die by 0.864 um so that its east edge clears the pads of the bump column
at x = 312 um (F5). Variant (c) kept the wider die and left the west
slices to the placer. Each was built through ``make grt-top`` at 8
threads.

============================ ============== ============== ============== ==============
Figure                       Run 010        (a)            (b)            (c)
============================ ============== ============== ============== ==============
Top die                      299.376 x      319.248 x      320.112 x      320.112 x
                             276.480 um     250.560 um     250.560 um     250.560 um
Die area (goal 80,550 um2)   82,771 um2     79,991 um2     80,207 um2     80,207 um2
Utilization, floorplan check 48.0%          52.9%          52.8%          52.4%
Congestion total (GRT-0096)  2,876          2,917          27,501         1,114
Tightest area                113%           115%           361%           116%
Die above 100%               2.4%           2.0%           4.1%           1.2%
Worst setup, global route    -47.7 ps       -22.5 ps       failed         -26.0 ps
Routed, slow setup (flow)    +17.1 ps       +28.7 ps       not routed     +25.1 ps
Routed, fast hold (flow)     +21.2 ps       +19.7 ps       not routed     +20.1 ps
============================ ============== ============== ============== ==============

In (b) the region sat between ``u_port0`` and ``u_port2``, and the slices'
wires to the south partition's pins crowded over its top edge:

.. code-block:: text

   [INFO GRT-9011] Tightest area (90.1, 110.6) (92.3, 112.9) um: 361% of what
   detailed routing can fill; 4.1% of the die is above 100%.

In (a) the region inside the spine took 570 um2 of the rows between the
bank pairs and pushed other cells into the corridor's arms; 1,388 of the
2,917 congestion tracks fell in the last 10 um of the west arm (review
finding F1). Left free in (c), the slices of ports 0, 1 and 2 sit in the
west arm and that of port 3 near the spine, and the floorplan check's
orientation item passes with its partition rule, under which a partition
must face the logic of most of its nets. Variant (c) was taken to
sign-off.

3 Partition
===========

The lower partition placed and routed without overflow. Sign-off's
layout checks of it (``--only placement,macros,grid,routing,ir,drc,lvs,
corners,slack,clocks,electrical``) passed on the first build:

========================= ===================== =====================
Figure                    Run 010               Attempt 2
========================= ===================== =====================
Die                       104.976 x 125.280 um  117.072 x 112.320 um
Die area (goal 13,230)    13,151 um2            13,150 um2
Utilization, check        54.3%                 54.3%
Setup, slow, sign-off     +12.5 ps              +32.7 ps
Hold, fast, sign-off      +13.2 ps              +17.4 ps
Static drop, VDD          0.28%                 0.24%
Global route tightest     99%                   94%
========================= ===================== =====================

4 Changes that followed
=======================

The floorplan check was changed in three places, each with a failing case
(``make check-cases``, ``make check-cases-top``). A gap between two blocks
is split wherever a third block stands in it, and every open stretch is
measured (review finding F3). A partition is judged net by net. The die's
long side over its short one is held to 1.3 (F6). The outline script
widens the top until no die edge cuts a bump pad (F5), and its utilization
estimate, which counts synthesized cells before placement's repairs, is
reported as an estimate (F7). The read-selection region and the
environment switches of run 011 were removed before the layout of
commit ``b7a7319`` was built (F4).

5 Not checked here
==================

Sign-off of the top is recorded with the whole runs (run 013). The side
channels of 4.128 um hold no rows (F2): the partitions' pins are buffered
in the corridor and the lane, and the routed top shows no violation
there; no change was made.
