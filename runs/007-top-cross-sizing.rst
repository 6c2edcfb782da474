.. ============================================================================
.. 007-top-cross-sizing.rst   Top outline by the utilisation rule
.. ============================================================================

=================================
Run 007: Top Sized by Utilisation
=================================

1 Setup
=======

The top was placed with ``make place-top`` on the netlists of the RTL as it
stood (top 23,071 cells, partition 26,989 cells with ``BUCKETS`` = 8), with
the partition's views from its routed layout. ``flow/scripts/top_floorplan.tcl``
no longer rounds the die to whole bump pitches. It takes the partition's
size from its abstract and derives the smallest cross from the data flow
and the macro sizes, then grows the cross only while the top would be
denser than 52%.

2 Smallest Cross
================

The spine holds, from each partition's pin edge inward, a side channel for
the partition's repeaters, the descriptor column, the routing channel of
its pins, the next column and its keep-out. The crossbar lane lies in the
middle. The corridor carries the widest arm's wires on half of the M4 and
M6 tracks. The derivation is given below.

.. code-block:: text

   spine     2 x (6.48 + 16.72 + 4.32 + 8.36 + 2.16) + 10.8     = 86.88 um
   west arm  4 x (96 + valid + ready)                            = 392 wires
   east arm  4 x (64 + valid + credit)                           = 264 wires
   tracks    (1 / 0.048 + 1 / 0.064) x 0.5                       = 18.2 per um
   corridor  392 / 18.2                                          = 21.50 um

With partitions of 111.02 x 133.92 um, the core comes to 309.31 x 291.60 um
on the site and row grids (a corridor of 23.38 um), and the die to
311.47 x 293.76 um, an aspect of 1.06. The banks are centred on the bump
rows at y = 216 and 264 um in the north half and 72 and 24 um in the south
half, 6 um apart in each column.

3 Utilisation
=============

The table below gives the area outside the partitions at the smallest
cross and the share that the top fills.

============================== =============== ===============
Figure                         Floorplan       Placed
============================== =============== ===============
Cells, taps and SRAMs (um2)    12,627          13,979
Core less partitions (um2)     30,722          30,722
Utilisation                    41.1%           45.5%
Area that 52% allows (um2)     24,282          26,883
Spine beside the partitions    23,303          23,303
============================== =============== ===============

52% can not be reached with the cross at this partition size. The spine
must run the full height of two partitions (268.2 um), and at its least
width of 86.88 um that strip alone is 23,303 um2, nearly all of what 52%
allows for the whole top. The corridor and the crossing add 7,419 um2.
With the corridor at its least, 52% would need a spine of 73.7 um, 13 um
narrower than the bank columns, their channels and the lane. The figure
follows the partition's height. At the plan's 95 x 115 um the same cross
gives 52.4%, and a partition of 120 um gives 50.4%.

4 Drop Estimate
===============

``make ir-top`` solved the static drop of the placed top with the plan's
150 mW, as in run 004. Only bumps whose 16 um pad lies inside the die are
fed, so the smaller die has 36 bumps where the 336 um die had 49, and the
strips beyond the last bump column (39 um at the east edge) and row (22 um
at the north edge) are fed from the side. The table below compares the
worst drop by kind of load, against the top's share of 1.9%.

=============== ==================== ====================
Load            336 x 336 um, VDD    311.5 x 293.8 um, VDD
                / VSS                / VSS
=============== ==================== ====================
Top cells       1.62% / 1.62%        2.82% / 2.44%
Banks           2.06% / 2.01%        2.60% / 2.60%
Partitions      1.95% / 2.74%        3.75% / 3.97%
=============== ==================== ====================

The worst top cell is a row end at the east end of the corridor. As in run
004 each bank and partition draws its whole current at one node, which
overstates their drop. A die of 320 x 296 um would put a bump column at
the east edge and a row at the north edge (49 bumps) and lower the
utilisation to 41.2%.

5 Placement
===========

Placement ended with an overflow of 0.099. The placement gate passed. The
floorplan check passed settings, keep-outs, channels, pins, orientation and
layers, and failed utilisation (45.5%) and chains. The orientation rule
was mended in the check itself: it took the normal of a macro's pin edge
from the pins' centroid, which a bank's pins, bunched at one end of its
edge, tilted away from the logic. The next bank of bank 4 failed on that
and passes now that the normal is taken from the nearest edge.

The top has 5,125 flops on ``clk``, so its four chains hold 1,282 each
against the limit of 1,200. Five chains would hold them.

With ideal clocks, every path into or out of a partition is short by the
partition's own insertion delay, so the failing paths at placement are
mostly of that kind::

   from               to                paths  worst_ps  worst endpoint
   u_pool.g_bank[7]   u_port3               8    -191.7  u_port3/pool_nrsp_next[7]
   u_pool.g_bank[7]   u_port2               9    -158.1  u_port2/pool_nrsp_next[7]
   port scan_in       u_port2               5    -118.2  u_port2/scan_in[1]
   u_port2            port scan_out         2     -52.8  scan_out[19]
   u_port1            u_pool.g_port[2]     73     -40.7  u_pool.g_port[2].u_east.wait_input_q[2]
   port deq2_credit   u_pool.g_port[2]      1     -34.5  u_pool.g_port[2].u_east.credit_q

Run 008 gives the same paths behind the tree. The top was not routed.
