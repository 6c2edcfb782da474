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

Release 2.1 has one layout of each level, built against the 1.0 GHz
constraints and signed off at both speed grades, 892.9 MHz and 1.0 GHz
(Karst-EGS Specification, section 6.1). Its partition is that of release
2.0 (run 025) byte for byte, and its top moves the east descriptor banks
beside the crossbar lane (run 027). The partition's power and drop
figures below are those of run 025 and the top's those of run 028, the
release run of release 2.1, each from the four sign-off runs of its run
and from the project's own drop checks of both grades. The grid scripts and
the bump plan are those of release 1.2 (run 017), with the top's first M6
strap centred on the offset found from the bank edges and its M8 and M9
pairs every 12 um. The partition is one site (0.432 um) wider than in
release 1.5, and the top's outline is unchanged.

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
and vias of sections 2 and 3 were counted on the routed layouts of run 017
(``make straps``). The grid scripts have not changed since, and the counts
were not taken again on the layouts of run 025, whose partition core is one
site wider. The straps are listed below as the routed DEF of run 017 holds
them. Positions
are the centres of the first strap of each net, from the partition's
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
(1.08 to 115.992 um in run 017) and are its VDD and VSS pins. The rails reach M5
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
listed below as the routed DEF of run 017 holds them (``make straps``),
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
lower edge and logs a clearance of 0.500 um (FLW-0950), in run 017 and
again in runs 025 and 028. The routed DEF of run 017 gives the clearances below
(``make straps``).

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
of run 017 (``make straps``).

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
cycles in 4,431 ns at 1.0 GHz. The table below gives the loads of run 028
with the SRAMs at their Liberty's figure, as sign-off takes them, and at
the figures of the requirement for the grade. The Liberty figures of the
SRAMs rest on their typical-only models and are estimates.

=========================== ========== ========== ========== ========== ========== ==========
Load                        892.9 MHz  892.9 MHz  892.9 MHz  1.0 GHz    1.0 GHz    1.0 GHz
                            Liberty    2.0 and    1.25 x     Liberty    2.24 and   1.25 x
                            SRAMs      1.2 mW                SRAMs      1.344 mW
=========================== ========== ========== ========== ========== ========== ==========
Partition cells             4.39 mW    4.39 mW    5.49 mW    4.86 mW    4.86 mW    6.08 mW
Counter SRAM, each          2.55 mW    2.00 mW    2.50 mW    2.84 mW    2.24 mW    2.80 mW
Partition, each             14.60 mW   12.39 mW   15.49 mW   16.24 mW   13.82 mW   17.28 mW
Top cells                   10.38 mW   10.38 mW   12.98 mW   11.82 mW   11.82 mW   14.78 mW
Pool 256x64, each           2.56 mW    2.00 mW    2.50 mW    2.85 mW    2.24 mW    2.80 mW
Pool 256x32, each           2.53 mW    1.20 mW    1.50 mW    2.82 mW    1.34 mW    1.68 mW
Whole block                 109.6 mW   85.5 mW    106.9 mW   122.2 mW   95.8 mW    119.7 mW
Current at 0.70 V           157 mA     122 mA     153 mA     175 mA     137 mA     171 mA
=========================== ========== ========== ========== ========== ========== ==========

The Liberty columns are the power tables of the sign-off runs of both
levels at each grade, in which each partition counts in the top with the
power of its own run of the same grade. The other columns are the totals
that ``make ir-port`` and ``make ir-top`` print at each grade. The
workload's energy is nearly the same at both grades (71.5 and 71.9 nJ in
a partition, 536.4 and 541.4 nJ in the block), so its power grows with the
clock, by 11.2% in the partition and 11.5% in the block against the
clock's 12%. Leakage is 0.55 mW in a partition and 2.16 mW in the block at
both grades. Against release 1.2 (run 017), the top's cells draw 0.36 mW
less at 892.9 MHz and a partition 0.03 mW less. The Liberty gives a 256x32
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

Sign-off's ``ir`` check passed in all four runs of run 025 and of run
028. The partition's figures below are run 025's and the top's run
028's.

=========== ===== ================== ================== ========== =============================================
Level       Net   892.9 MHz          1.0 GHz            Share      Worst node
=========== ===== ================== ================== ========== =============================================
egs_port    VDD   1.82 mV, 0.260%    2.04 mV, 0.291%    0.5%       ``clkbuf_sram_0`` at (41.34, 42.93) um
egs_port    VSS   1.39 mV, 0.199%    1.56 mV, 0.222%    0.5%       ``clkbuf_leaf_16_clk`` at (70.25, 28.62) um
egs_top     VDD   9.66 mV, 1.380%    10.74 mV, 1.535%   1.9%       ``u_port2``
egs_top     VSS   10.83 mV, 1.548%   12.05 mV, 1.721%   1.9%       ``u_port2``
=========== ===== ================== ================== ========== =============================================

Each level has the same worst nodes at both grades. At 1.0 GHz the top
passes on VSS by 1.25 mV (0.18% of the supply), at the node of a west
partition, which lies under two bumps of each net, and on VDD by 2.56 mV.
On release 2.0's top the worst VDD node was bank 7's 256x32 with 11.13 mV
at 1.0 GHz (run 025).
The partition passes by 1.46 mV on VDD. The drop grows with the power, by
about 12%, and the grid needed no change for the 1000 grade. It is the
grid of release 1.2, on which the top read 11.09 mV (1.58%) on VSS at the
workload of 892.9 MHz (run 017).

6.3 Partition
-------------

The worst nodes of ``make ir-port`` in run 025 are listed below. The M6
pins are ideal sources in this analysis, and the banks' current leaves
through their own M5 straps.

======= ==================== ==================== ==================== ====================
Net     892.9 MHz, 1.00 x    892.9 MHz, 1.25 x    1.0 GHz, 1.00 x      1.0 GHz, 1.25 x
======= ==================== ==================== ==================== ====================
VDD     2.26 mV, 0.322%      2.82 mV, 0.403%      2.52 mV, 0.360%      3.15 mV, 0.451%
VSS     1.90 mV, 0.271%      2.37 mV, 0.339%      2.12 mV, 0.303%      2.65 mV, 0.379%
Limit   0.5%                 0.625%               0.5%                 0.625%
======= ==================== ==================== ==================== ====================

The worst node on VDD is the row end cap at (41.09, 42.93) um, beside the
SRAM clock buffer that is sign-off's worst node, in the row between the
lower and the upper banks at the banks' pin edge. On VSS it is
``clkbuf_leaf_0_clk`` at (65.72, 34.56) um. The analysis warns that the
VSS pins of two banks have metal that no wire or via joins to a source,
which is the rail of section 2.2.

6.4 Top
-------

The worst nodes of ``make ir-top`` at 1.25 times in run 028 are listed
below by kind of load. A partition's figure is the drop at its node, where
its current is drawn.

======= ============ ================== ================== ==========================================
Net     Load         892.9 MHz, 1.25 x  1.0 GHz, 1.25 x    Worst node
======= ============ ================== ================== ==========================================
VDD     cells        8.12 mV, 1.16%     9.06 mV, 1.29%     ``clkbuf_sram_6`` at (165.2, 236.8) um
VDD     SRAMs        8.47 mV, 1.21%     9.49 mV, 1.36%     ``u_pool.g_bank[7].u_desc_ram``
VDD     partitions   5.47 mV, 0.78%     6.11 mV, 0.87%     ``u_port2``
VSS     cells        7.69 mV, 1.10%     8.65 mV, 1.24%     ``clkbuf_leaf_5_clk`` at (160.5, 158.2) um
VSS     SRAMs        9.88 mV, 1.41%     11.06 mV, 1.58%    ``u_pool.g_bank[5].u_desc_ram``
VSS     partitions   8.13 mV, 1.16%     9.07 mV, 1.30%     ``u_port2``
Limit                2.375%             2.375%
======= ============ ================== ================== ==========================================

The worst SRAMs sit at the spine's south end, under the pads of the other
net's bumps, as in release 1.2. Bank 7's 256x64, which release 2.1
moved beside the lane, has the VDD figure and lies under the VSS bump at
(168, 24) um, and bank 5's 256x64, with the VSS figure, lies beside the
VDD bump at (120, 24) um. The worst cells are an SRAM clock buffer at the
spine's north end (VDD) and a clock leaf buffer in the lane beside banks
0 and 2 (VSS).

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
VDD     892.9 MHz  5.47 mV        2.82 mV        8.29 mV        8.47 mV        21.0 mV
VSS     892.9 MHz  8.13 mV        2.37 mV        10.50 mV       9.88 mV        21.0 mV
VDD     1.0 GHz    6.11 mV        3.15 mV        9.26 mV        9.49 mV        21.0 mV
VSS     1.0 GHz    9.07 mV        2.65 mV        11.72 mV       11.06 mV       21.0 mV
======= ========== ============== ============== ============== ============== ============

The project's analyses give the block's worst instance 11.72 mV (1.67%)
at 1.0 GHz and 10.50 mV (1.50%) at 892.9 MHz, both on VSS at the cells of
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
VDD     892.9 MHz  12.08 mV       2.28 mV        14.36 mV, 2.05%    6.64 mV
VSS     892.9 MHz  13.54 mV       1.74 mV        15.28 mV, 2.18%    5.72 mV
VDD     1.0 GHz    13.43 mV       2.55 mV        15.98 mV, 2.28%    5.02 mV
VSS     1.0 GHz    15.06 mV       1.95 mV        17.01 mV, 2.43%    3.99 mV
======= ========== ============== ============== ================== ==============

The worst case of the block stays 4.0 mV under 21 mV on VSS even at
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
folder instead. The maps below were drawn on the layouts of release 1.2
(run 017) at 892.9 MHz, and have not been drawn again on those of
runs 025 and 028.

.. figure:: ../runs/egs_port-drop.png

   Partition at 1.25 times, fed at its M6 pins (release 1.2, run 017).

.. figure:: ../runs/egs_top-drop.png

   Top at 1.25 times, fed under the bump pads (release 1.2, run 017).

6.7 Release 1.2's comparison of the analyses
--------------------------------------------

On the layouts of release 1.2 (run 017) the project's analyses were set
beside sign-off's on the same powers, with the SRAMs at their Liberty
figure (``make ir-port-liberty``, ``make ir-top-liberty``) and the
partitions at 14.63 mW in sign-off. The figures below are history. The
comparison has not been run on the layouts of runs 025 and 028.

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
  (section 2.2), and the partition's analysis of run 025 still warns of
  it.
- The strap and via counts of sections 2 and 3 and the drop maps are
  those of run 017's layouts and have not been taken again since.
