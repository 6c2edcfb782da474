.. ============================================================================
.. power_plan.rst   Karst-EGS bumps, power grid and static drop
.. ============================================================================

=======================
Karst-EGS Power Plan
=======================

Karst-EGS has one supply, VDD at 0.70 V, and its ground VSS. Both enter
only at the package's bump array over the top, ``egs_top``, which is
320.112 x 250.560 um. The top carries the grid from the bumps down to the
rails of its own cells, to its 16 pool SRAMs and to the four copies of the
port partition, ``egs_port`` (117.504 x 112.320 um), whose own grid ends in
M6 supply pins. Each partition holds four counter SRAMs on its grid.

Release 2.2 has one layout of each level, built against the 1.0 GHz
constraints and signed off at both speed grades, 892.9 MHz and 1.0 GHz
(Karst-EGS Specification, section 6.1). The power, drop and grid figures
below are those of run 030, the release run of release 2.2, from the four
sign-off runs and from the project's own drop checks of both grades on
the same layouts. The grid scripts and the bump plan are those of release
1.2 (run 017), with the top's first M6 strap centred on the offset found
from the bank edges and its M8 and M9 pairs every 12 um.

The static drop is required to stay within 3% of the supply (21 mV) on
each net at every instance, at 1.25 times the peak workload's power, with
the SRAMs at 2.0 mW for a 256x64 and 1.2 mW for a 256x32. These SRAM
figures hold at 892.9 MHz. An SRAM's power grows with its access rate, so
at 1.0 GHz they are taken 1.12 times, 2.24 and 1.344 mW (Karst-EGS Design
Review, section 4, finding G2). The drops of the two levels add. How the
limit is shared between the levels is derived in Karst-EGS Specification,
section 9.2.


1 Bumps
=======

1.1 Bump map
------------

The bumps lie on a 48 um checkerboard whose first bump is 24 um from the
die's lower-left corner in x and in y, with a 16 um pad each. Counting
columns and rows from 0 at that corner, a bump is VDD where column plus
row is even and VSS where it is odd. The top's die holds seven columns and
five rows, 35 bumps, 18 on VDD and 17 on VSS. The table below gives each
bump by its centre in um and the block that lies under it.

=========== ================ ================ ================ ================ ================ ================ ================
y \\ x      24               72               120              168              216              264              312
=========== ================ ================ ================ ================ ================ ================ ================
216         VDD ``u_port0``  VSS ``u_port0``  VDD spine        VSS spine        VDD ``u_port1``  VSS ``u_port1``  VDD ``u_port1``
168         VSS ``u_port0``  VDD ``u_port0``  VSS spine        VDD spine        VSS ``u_port1``  VDD ``u_port1``  VSS ``u_port1``
120         VDD corridor     VSS corridor     VDD spine        VSS spine        VDD corridor     VSS corridor     VDD corridor
72          VSS ``u_port2``  VDD ``u_port2``  VSS spine        VDD spine        VSS ``u_port3``  VDD ``u_port3``  VSS ``u_port3``
24          VDD ``u_port2``  VSS ``u_port2``  VDD spine        VSS spine        VDD ``u_port3``  VSS ``u_port3``  VDD ``u_port3``
=========== ================ ================ ================ ================ ================ ================ ================

The west partitions (``u_port0``, ``u_port2``) lie under two bumps of each
net, and the east partitions under three. The pool's SRAMs stand in the
spine, which holds the bump columns at x = 120 and 168 um.

1.2 Die edges
-------------

A pad that the die's edge cuts feeds nothing, so the top's outline script
widens the core in steps of 0.432 um, or raises it in steps of 2.16 um,
until no edge falls inside a pad. The east column's pads end at
x = 320 um, 0.112 um inside the east edge, after the die was widened from
319.248 um for them (run 012). The next column (x = 360 um) and the next
row (y = 264 um) lie wholly off the die, the nearest of those pads 5.44 um
above the north edge.


2 Partition grid
================

2.1 Straps
----------

The partition's grid is built by ``flow/scripts/port_pdn.tcl``. The straps
and vias of sections 2 and 3 were counted on the routed layouts of run 030
(``make straps``), and equal the counts on release 1.2's layouts (run 017).
The straps are listed below as the routed DEF holds them. Positions are
the centres of the first strap of each net, from the partition's
lower-left corner. Each layer has one VSS and one VDD strap in every pitch.

====== ========== ======== ======== ======== ================ ========== ==================================
Layer  Direction  Width    Gap      Pitch    First VSS, VDD   Per net    Use
====== ========== ======== ======== ======== ================ ========== ==================================
M1     horizontal 0.018    rows     0.540    1.080, 1.350     205, 204   cell rails
M2     horizontal 0.018    rows     0.540    1.080, 1.350     205, 204   over the M1 rails
M5     vertical   0.120    0.072    4.320    3.240, 3.432     27         rails to M6
M6     horizontal 0.288    0.096    8.640    3.240, 3.624     13         supply pins
====== ========== ======== ======== ======== ================ ========== ==================================

Widths, gaps and pitches are in um. The M5 straps are cut at the banks and
their halo. The 13 M6 straps of each net run the width of the core
(1.08 to 116.424 um) and are its VDD and VSS pins. The rails reach M5
through stacked V2 to V4 vias at every crossing (4,050 on VDD, 4,077 on
VSS), and M5 reaches M6 through 431 V5 arrays on each net.

2.2 Counter SRAMs
-----------------

The four ``fakeram_256x64`` banks (16.72 x 42 um) have their supply pins
on M4, 55 rails of each net that cross the macro, 0.096 um wide and
0.768 um apart on each net, VSS from y = 0 and VDD from y = 0.384 um. An
M5 grid of its own covers each bank, eight VDD and VSS pairs of 0.12 um
straps at 2.16 um, the first 1.08 um from the bank's edge, within a halo
of 1.08 um. These straps take every M4 rail with a V4 array (440 a net on
each bank) and meet the partition's M6 straps with V5.

In banks 1 and 3 the lowest VSS rail (y = 0 of the macro) has no V4 array,
so 54 of the 55 VSS rails of those banks meet the grid, with 432 V4 arrays
(``make straps``). The router's drop
analysis reports the same rail and takes it as joined inside the macro.
Sign-off's ``macros`` and ``grid`` checks pass, because the pin as a whole
reaches the grid. Whether the memory that replaces the SRAM joins its VSS
rails inside is not known, so the rail is listed in section 7.


3 Top grid
==========

3.1 Straps
----------

The top's grid is built by ``flow/scripts/top_pdn.tcl``. Its straps are
listed below as the routed DEF holds them (``make straps``),
with positions from the die's lower-left corner.

====== ========== ======== ======== ======== ================ ========== ===========================================
Layer  Direction  Width    Gap      Pitch    First VSS, VDD   Per net    Use
====== ========== ======== ======== ======== ================ ========== ===========================================
M1     horizontal 0.018    rows     0.540    1.080, 1.350     461, 460   cell rails
M2     horizontal 0.018    rows     0.540    1.080, 1.350     461, 460   over the M1 rails
M5     vertical   0.120    0.072    4.320    3.240, 3.432     74         rails to M6, spine and corridor
M6     horizontal 0.288    0.096    8.640    5.592, 5.976     29 + 1     to M7, spine and corridor
M7     vertical   0.544    0.128    5.400    2.160, 2.832     59         whole die, partitions included
M8     horizontal 2.000    4.000    12.000   27.000, 21.000   19, 20     bump straps
M9     vertical   2.000    4.000    12.000   27.000, 21.000   25         bump straps, feed points
====== ========== ======== ======== ======== ================ ========== ===========================================

The M6 offset is taken from the bank edges (section 3.2). One more M6
pair lies off the pitch, at y = 191.824 um (VDD) and 192.208 um (VSS), in
the 6 um channel between the rows of banks 0 and 2 and of banks 1 and 3,
which no strap of the pitch crosses. It is laid in two pieces that leave
x = 154.7 to 163.0 um open.

M8 and M9 carry power only. On each bump line a VDD strap runs 3.0 um
below (M8) or west of (M9) the bump centre and a VSS strap 3.0 um above or
east of it, both under the pad. Three more pairs run between neighbouring
bump lines, so a pair follows every 12 um, the least pitch that pdngen
takes for two 2.0 um straps 4.0 um apart. Release 1.1 had a pair every
16 um (3.2 um off the centre), and its top passed sign-off's drop check on
VSS by 0.7 mV (run 016). M7 meets M8 with 1,180 V7 arrays on VDD and 1,121 on VSS,
and M8 meets M9 at each crossing of the same net with an array of
17 x 18 cuts at 0.114 um (500 on VDD, 475 on VSS).

3.2 Pool SRAMs
--------------

The eight ``fakeram_256x64`` and eight ``fakeram7_256x32`` (8.36 x 42 um)
of the pool have the same M4 rails and the same M5 grid as the counter
banks, with eight strap pairs on a 256x64 and four on a 256x32. Every one
of their 55 rails of each net has its V4 arrays.

A bank edge inside an M6 strap had left M6 bends at the V5 arrays of the
bank grid in run 010. ``flow/scripts/top_pdn.tcl`` therefore searches the
M6 offset on a 0.024 um step for the largest clearance from every bank's
lower and upper edge, and stops below 0.3 um. The offset places the centre
of a pair's first strap, so the pair spans 0.144 um below it to 0.528 um
above it. On this floorplan the search chose 4.512 um from the core's
lower edge and logs a clearance of 0.500 um (FLW-0950). The routed DEF
gives the clearances below (``make straps``).

================ ================================ ======================
Bank edge, y     Banks                            Nearest M6 strap edge
================ ================================ ======================
3.028 um         5 and 7, lower                   2.420 um
45.028 um        5 and 7, upper                   3.620 um
51.028 um        4 and 6, lower                   1.708 um
93.028 um        4 and 6, upper                   0.508 um
147.028 um       0 and 2, lower                   2.668 um
189.028 um       0 and 2, upper                   1.468 um
195.028 um       1 and 3, lower                   0.500 um
237.028 um       1 and 3, upper                   1.700 um
================ ================================ ======================

No bank edge falls inside a strap, and the nearest, the lower edge of
banks 1 and 3, lies 0.500 um below a VSS strap, as logged. Release 1.0
took the offset as a pair's lower edge and placed the pairs 0.144 um lower
(offset 4.368 um), which left that edge 0.356 um from the strap where the
script logged 0.500 um. Five VSS and five VDD straps of M6 cross every
bank, which reaches M6 through 40 V5 arrays on each net (20 on a 256x32).

3.3 Partitions
--------------

The top's grid stops at M6 around each partition. Its M7 straps run over
the partitions and join the partition's M6 pins with V6 arrays of 4 x 7
cuts at 0.078 um, one at each crossing of a strap and a pin of the same
net. The table below counts them from the routed DEF of the top
(``make straps``).

=========== ============ ============== ============== ===============
Partition   Orientation  M7 straps      V6 on VDD      V6 on VSS
                         per net
=========== ============ ============== ============== ===============
``u_port0`` N            22             286            286
``u_port1`` FN           22             286            273
``u_port2`` FS           22             286            286
``u_port3`` S            22             286            273
=========== ============ ============== ============== ===============

On one net of each partition, the M7 strap at the partition's edge covers
the pins' ends by only 0.056 or 0.080 um and takes a single column of
four cuts there. On ``u_port1`` and ``u_port3`` the westmost VSS strap
passes beyond the pins' ends, so 21 VSS straps meet them.


4 Feed points
=============

Sign-off and the project's own drop runs feed the two levels at the
points below.

=========== ======= ===================================================== ============
Level       Net     Feed                                                  Points
=========== ======= ===================================================== ============
egs_port    VDD     the 13 M6 pin straps, over their whole length          13 shapes
egs_port    VSS     the same on VSS                                        13 shapes
egs_top     VDD     M9 strap at x = bump - 3.0 um, at y = bump -6 to +6   90
                    um in 3 um steps, under each of the 18 VDD pads
egs_top     VSS     M9 strap at x = bump + 3.0 um, the same five points    85
                    under each of the 17 VSS pads
=========== ======= ===================================================== ============

The top's points are written by ``make sources-top``
(``flow/scripts/bump_sources.py``) from the routed die into
``signoff/egs_top_sources.toml``, which sign-off's ``[power]`` table
includes and ``make ir-top`` reads. The bump plan and the die are those of
release 1.2, and so are the points. A pad feeds only its own net's strap,
not whole straps, so the spread from each bump across M9 and M8 is part
of the top's drop.


5 Power
=======

The currents of every drop analysis come from sign-off's power table of
the workload (``+test=workload``, typical corner), one row for each
instance, in the sign-off run of the grade. The bench runs the workload at
the grade's period, 4,372 cycles in 4,896 ns at 892.9 MHz and 4,431
cycles in 4,431 ns at 1.0 GHz. The table below gives the loads of run 030
with the SRAMs at their Liberty's figure, as sign-off takes them, and at
the figures of the requirement for the grade. The Liberty figures of the
SRAMs rest on their typical-only models and are estimates.

=========================== ========== ========== ========== ========== ========== ==========
Load                        892.9 MHz  892.9 MHz  892.9 MHz  1.0 GHz    1.0 GHz    1.0 GHz
                            Liberty    2.0 and    1.25 x     Liberty    2.24 and   1.25 x
                            SRAMs      1.2 mW                SRAMs      1.344 mW
=========================== ========== ========== ========== ========== ========== ==========
Partition cells             4.52 mW    4.52 mW    5.65 mW    5.04 mW    5.04 mW    6.30 mW
Counter SRAM, each          2.55 mW    2.00 mW    2.50 mW    2.84 mW    2.24 mW    2.80 mW
Partition, each             14.73 mW   12.52 mW   15.65 mW   16.41 mW   14.00 mW   17.50 mW
Top cells                   10.51 mW   10.51 mW   13.13 mW   11.93 mW   11.93 mW   14.91 mW
Pool 256x64, each           2.57 mW    2.00 mW    2.50 mW    2.86 mW    2.24 mW    2.80 mW
Pool 256x32, each           2.53 mW    1.20 mW    1.50 mW    2.82 mW    1.34 mW    1.68 mW
Whole block                 110.2 mW   86.2 mW    107.7 mW   123.0 mW   96.6 mW    120.8 mW
Current at 0.70 V           157 mA     123 mA     154 mA     176 mA     138 mA     173 mA
=========================== ========== ========== ========== ========== ========== ==========

The Liberty columns are the power tables of the sign-off runs of both
levels at each grade, in which each partition counts in the top with the
power of its own run of the same grade. The other columns are the totals
that ``make ir-port`` and ``make ir-top`` print at each grade. The
workload's energy is nearly the same at both grades (72.1 and 72.7 nJ in
a partition, 539.6 and 545.0 nJ in the block), so its power grows with the
clock, by 11.4% in the partition and 11.6% in the block against the
clock's 12%. Leakage is 0.55 mW in a partition and 2.15 mW in the block at
both grades. The Liberty gives a 256x32
more than twice the requirement's figure at both grades, so the banks'
share of the sign-off analysis is the larger one.


6 Static drop
=============

6.1 Analyses
------------

Three analyses give the figures of this section, each at either grade.

========================== =================================================================
Analysis                   What it does
========================== =================================================================
Sign-off ``ir``            Sign-off's own check at the workload, with the SRAMs at their
                           Liberty's power and the kit's resistances, fed at the points of
                           section 4. Its limits are 0.5% for the partition and 1.9% for
                           the top at both grades.
``make ir-port``           ``flow/scripts/port_ir.tcl`` on the routed partition, at 1.00
                           and 1.25 times. Cells take their power from the partition's
                           sign-off table of the grade, the four banks the grade's figure,
                           and each net is fed over its M6 pins. It fails when a net's
                           worst node is over the partition's share (0.5% at 1.00 times,
                           0.625% at 1.25 times).
``make ir-top``            ``flow/scripts/top_ir.tcl`` on the routed top at 1.25 times,
                           fed at the points of section 4, against 2.375%. Cells take the
                           top's sign-off table of the grade, the banks the grade's
                           figures, and each partition its own cells' power and four banks,
                           drawn at one node. ``make ir-top-workload`` runs it at 1.00
                           times.
========================== =================================================================

The project's analyses take ``GRADE=892`` (the default) or ``GRADE=1000``,
and write their reports and logs to folders of the grade. Each refuses a
power table whose sign-off run is of the other grade before it loads the
layout. ``make ir-port-cases`` and ``make ir-top-cases`` see each check
fail at 5.0 times and see the check of the other grade refuse this
grade's tables. All four are own checks of ``make signoff``.

Static drop is linear in the currents, so each figure at 1.25 times is the
one at 1.00 times scaled by 1.25, to the rounding of the solver. An SRAM
or a partition draws its whole current at one node in the project's
analyses, which overstates the drop at that load. The project's analyses
take the flow's layer and via resistances, with M8 and M9 at the
extraction rules' figures, and sign-off takes the kit's.

6.2 Sign-off's drop
-------------------

Sign-off's ``ir`` check passed in all four runs of run 030, with the
figures below.

=========== ===== ================== ================== ========== =============================================
Level       Net   892.9 MHz          1.0 GHz            Share      Worst node
=========== ===== ================== ================== ========== =============================================
egs_port    VDD   1.97 mV, 0.281%    2.20 mV, 0.314%    0.5%       ``clkbuf_sram_0`` at (41.31, 42.93) um
egs_port    VSS   1.68 mV, 0.240%    1.88 mV, 0.269%    0.5%       ``clkbuf_leaf_0_clk`` at (84.19, 75.60) um
egs_top     VDD   9.73 mV, 1.391%    10.85 mV, 1.549%   1.9%       ``u_port2``
egs_top     VSS   10.93 mV, 1.561%   12.18 mV, 1.740%   1.9%       ``u_port2``
=========== ===== ================== ================== ========== =============================================

Each level has the same worst nodes at both grades. At 1.0 GHz the top
passes on VSS by 1.12 mV (0.16% of the supply), at the node of a west
partition, which lies under two bumps of each net, and on VDD by 2.45 mV.
The partition passes by 1.30 mV on VDD. The drop grows with the power, by
about 12%, and the grid needed no change for the 1000 grade.

6.3 Partition
-------------

The worst nodes of ``make ir-port`` in run 030 are listed below. The M6
pins are ideal sources in this analysis, and the banks' current leaves
through their own M5 straps.

======= ==================== ==================== ==================== ====================
Net     892.9 MHz, 1.00 x    892.9 MHz, 1.25 x    1.0 GHz, 1.00 x      1.0 GHz, 1.25 x
======= ==================== ==================== ==================== ====================
VDD     2.37 mV, 0.338%      2.96 mV, 0.423%      2.65 mV, 0.378%      3.31 mV, 0.473%
VSS     2.14 mV, 0.306%      2.68 mV, 0.382%      2.40 mV, 0.342%      2.99 mV, 0.428%
Limit   0.5%                 0.625%               0.5%                 0.625%
======= ==================== ==================== ==================== ====================

The worst node on VDD is the row end cap at (41.09, 42.93) um, beside the
SRAM clock buffer that is sign-off's worst node, in the row between the
lower and the upper banks at the banks' pin edge. On VSS it is
``clkbuf_leaf_2_clk`` at (82.57, 104.76) um, near the partition's north
edge. The analysis warns that the
VSS pins of two banks have metal that no wire or via joins to a source,
which is the rail of section 2.2.

6.4 Top
-------

The worst nodes of ``make ir-top`` at 1.25 times in run 030 are listed
below by kind of load. A partition's figure is the drop at its node, where
its current is drawn.

======= ============ ================== ================== ==========================================
Net     Load         892.9 MHz, 1.25 x  1.0 GHz, 1.25 x    Worst node
======= ============ ================== ================== ==========================================
VDD     cells        8.25 mV, 1.18%     9.22 mV, 1.32%     row end cap at (165.6, 236.8) um
VDD     SRAMs        8.47 mV, 1.21%     9.50 mV, 1.36%     ``u_pool.g_bank[7].u_desc_ram``
VDD     partitions   5.52 mV, 0.79%     6.18 mV, 0.88%     ``u_port2``
VSS     cells        7.29 mV, 1.04%     8.19 mV, 1.17%     ``clkbuf_sram_12`` at (164.7, 92.9) um
VSS     SRAMs        9.89 mV, 1.41%     11.08 mV, 1.58%    ``u_pool.g_bank[5].u_desc_ram``
VSS     partitions   8.22 mV, 1.17%     9.19 mV, 1.31%     ``u_port2``
Limit                2.375%             2.375%
======= ============ ================== ================== ==========================================

The worst SRAMs sit at the spine's south end, under the pads of the other
net's bumps. Bank 7's 256x64, beside the lane, has the VDD figure and lies
under the VSS bump at (168, 24) um, and bank 5's 256x64, with the VSS
figure, lies beside the VDD bump at (120, 24) um. The worst cells are a
row end cap at the spine's north end (VDD) and an SRAM clock buffer at the
upper edge of banks 4 and 6 (VSS).

6.5 Both levels
---------------

A cell of a partition sees the top's drop at that partition's node plus
the partition's own drop. The table below adds the worst of each at
1.25 times, which takes both worst nodes as coinciding, and sets the sum
beside the top's own worst load.

======= ========== ============== ============== ============== ============== ============
Net     Grade      Top at         Partition      Sum            Top's own      Limit
                   ``u_port2``                                  worst
======= ========== ============== ============== ============== ============== ============
VDD     892.9 MHz  5.52 mV        2.96 mV        8.48 mV        8.47 mV        21.0 mV
VSS     892.9 MHz  8.22 mV        2.68 mV        10.90 mV       9.89 mV        21.0 mV
VDD     1.0 GHz    6.18 mV        3.31 mV        9.49 mV        9.50 mV        21.0 mV
VSS     1.0 GHz    9.19 mV        2.99 mV        12.18 mV       11.08 mV       21.0 mV
======= ========== ============== ============== ============== ============== ============

The project's analyses give the block's worst instance 12.18 mV (1.74%)
at 1.0 GHz and 10.90 mV (1.56%) at 892.9 MHz, both on VSS at the cells of
``u_port2``, against 21 mV (3%). Each level also stays within its own
share at 1.25 times at both grades.

On release 1.2's layouts the project's analysis of the top read the
partitions' nodes 30 to 46% below sign-off on the same powers (section
6.7), so it is no bound on the drop of a partition's cells. Sign-off's own
figures bound the requirement's case from above. Every load draws at
least as much current with the SRAMs' Liberty power as with the
requirement's figures of the same grade, and in a resistive grid fed at
fixed points no node's drop falls when a load current rises. The table
below scales sign-off's figures of section 6.2 by 1.25 and adds the worst
of the two levels in the same way.

======= ========== ============== ============== ================== ==============
Net     Grade      Top's worst    Partition      Sum at 1.25 x      Left of 21 mV
======= ========== ============== ============== ================== ==============
VDD     892.9 MHz  12.17 mV       2.46 mV        14.63 mV, 2.09%    6.37 mV
VSS     892.9 MHz  13.66 mV       2.10 mV        15.76 mV, 2.25%    5.24 mV
VDD     1.0 GHz    13.56 mV       2.75 mV        16.31 mV, 2.33%    4.69 mV
VSS     1.0 GHz    15.22 mV       2.35 mV        17.57 mV, 2.51%    3.43 mV
======= ========== ============== ============== ================== ==============

The worst case of the block stays 3.4 mV under 21 mV on VSS even at
1.0 GHz, at the cells of ``u_port2``.

6.6 Drop maps
-------------

``make drop-maps`` (``flow/scripts/drop_map.py``) draws the voltage files
of the project's runs at 1.25 times of the grade, ``make ir-port`` and
``make ir-top``, and writes ``runs/egs_port-drop_1000.png`` and
``runs/egs_top-drop_1000.png`` at ``GRADE=1000``. Each pixel takes the
worst node of its bin, two cell rows high. An SRAM or a partition is
shaded by the drop at its one node, a ring marks each net's worst node,
and white dots mark the top's feed points of that net.
``DROP_TOP_IR`` and ``DROP_TOP_TITLE`` draw a sign-off run's ``ir``
folder instead. The maps below were drawn from the runs of run 030 at
892.9 MHz.

.. figure:: ../runs/egs_port-drop.png

   Partition at 1.25 times, fed at its M6 pins (release 2.2, run 030).

.. figure:: ../runs/egs_top-drop.png

   Top at 1.25 times, fed under the bump pads (release 2.2, run 030).

6.7 Release 1.2's comparison of the analyses
--------------------------------------------

On the layouts of release 1.2 (run 017) the project's analyses were set
beside sign-off's on the same powers, with the SRAMs at their Liberty
figure (``make ir-port-liberty``, ``make ir-top-liberty``) and the
partitions at 14.63 mW in sign-off. The comparison has not been run on
the layouts of release 2.2.

====================================== ============ ============ ==========
Node                                   Project's    Sign-off     Ratio
====================================== ============ ============ ==========
Partition, ``clkbuf_sram_0``, VDD      2.27 mV      1.70 mV      1.33
Top, ``u_pool.g_bank[7].u_next_ram``,  11.24 mV     9.88 mV      1.14
VDD
Top, ``u_pool.g_bank[5].u_next_ram``,  11.69 mV     9.79 mV      1.19
VSS
Top, ``u_port2``, VDD                  5.29 mV      9.82 mV      0.54
Top, ``u_port2``, VSS                  7.77 mV      11.09 mV     0.70
====================================== ============ ============ ==========

The project's figures lay above sign-off's at the partition's cells and at
the SRAMs, but well below them at the partitions' nodes of the top.


7 Open items
============

- The project's analysis of the top read the partitions' nodes 30 to 46%
  below sign-off on the same powers on release 1.2's layouts (section
  6.7), and the comparison has not been repeated since. Until that
  is resolved, the requirement's case rests on the bound of section 6.5.
- The lowest VSS rail of counter banks 1 and 3 meets no V4 array
  (section 2.2).
