.. ============================================================================
.. 011-top-narrow-spine.rst   First attempt at 52%: a narrower spine
.. ============================================================================

==============================================
Run 011: First Attempt at 52%, a Narrower Spine
==============================================

1 Setup
=======

Run 010 met every sign-off check but left the top at 48.0% utilization
against 52%, with a die of 82,771 um2 against the goal of 80,550 um2. The
cells, taps and SRAMs of the top took 13,885 um2, so the area beside the
partitions had to shrink by about 2,200 um2. With the partition unchanged,
that is a spine about 8 um narrower.

The densities of run 010's placement, by 4.32 um strip of the spine, showed
where the width could come from. The crossbar lane held 39 to 62% cells
beside the banks and was the tightest place of global routing (113% at
(147, 149) um, the lane's mouth on the corridor). The side channels beside
the partitions held 6 to 23%. The spine's north end, 40 um above the
banks, held almost nothing outside the lane.

The attempt took the side channels from 6.48 to 2.16 um, a spine of
78.24 um and a die of 290.736 x 276.480 um. Two placement regions were
added at the same time. The west slices were held at the spine end of the
corridor, as the specification's floorplan plans. The cells that read the
descriptor banks' data (the crossbar's read selection, 1,024 cells) were
held in the corridor between the descriptor columns, so that descriptor
banks 2 and 3, which the floorplan check reported as facing away from
their logic, would face it.

Each variant was taken from the routed partition of run 010 through
``make grt-top`` in a scratch checkout, at 8 and 5 threads.

2 Results
=========

With both regions, global routing failed (``GRT-0116``):

.. code-block:: text

   Total          3886573       1316466           33.87%            21 / 20 / 26192
   [INFO GRT-9011] Tightest area (134.5, 159.6) (136.8, 164.2) um: 294% of what
   detailed routing can fill; 4.3% of the die is above 100%.
   [WARNING GRT-1285] 3533 nets must cross the edge of the area from (136.8, 150.5)
   to (153.3, 191.5) um, but at these settings the router counts 2106 tracks across it

The read selection, pulled into the corridor, drew the read data of all
eight descriptor banks down the lane between the next columns. With the
side channels at 6.48 um and only that region, routing failed again. With
neither region, the narrower spine routed.

============================ ============= ============== ============== ==============
Figure                       Run 010       Both regions   Read region    No region
============================ ============= ============== ============== ==============
Side channels                6.48 um       2.16 um        6.48 um        2.16 um
Die                          299.376 x     290.736 x      299.376 x      290.736 x
                             276.480 um    276.480 um     276.480 um     276.480 um
Utilization (floorplan       48.0%         not reached    not reached    52.2%
check)
Global route                 routed        failed         failed         routed
Congestion total (GRT-0096)  2,876         26,192         4,814          3,400
Tightest area                113%          294%           not read       114%
Worst setup slack at global  -47.7 ps      not reached    not reached    -72.7 ps
route, flow report
Worst by unit at global      -44.4 ps      not reached    not reached    -84.0 ps
route (``make paths-top``)
============================ ============= ============== ============== ==============

In the routed variant, the worst paths were the dequeue output of port 2
(-84.0 ps into ``u_east.deq_data_q``) and the next banks at the spine's
south end answering the north partitions (-73.2 ps from bank 5 to
``u_port0/pool_nrsp_next``), both well below run 010's at the same stage.
Its floorplan check still reported descriptor bank 2 as facing away from
its logic.

3 Outcome
=========

The attempt was not taken further. Narrowing the spine squeezes the lane,
where the crossbar already crowds, while the wasted area lies in the
spine's empty north end. Run 012 takes that height away instead. The
floorplan check's channel item reported eight 23.01 um channels between
each next bank and its partition; these are the descriptor column and two
narrow channels, and the check was corrected to split a gap at any block
inside it (run 012). Nothing of this attempt was detail-routed or signed
off.
