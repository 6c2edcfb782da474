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
port partition, ``egs_port`` (117.072 x 112.320 um), whose own grid ends in
M6 supply pins. Each partition holds four counter SRAMs on its grid.

Every figure below is taken from the layouts of commit ``7e2ff48``
(release 1.2, run 017), the second floorplan of run 012 with the top's
first M6 strap centred on the offset found from the bank edges and its
M8 and M9 pairs every 12 um. The partition's layout is that of release 1.0
byte for byte. The project's build and the clean build of run 017 hold the
same GDS of both levels, as two builds of one commit did in run 014
(section 5). The
static drop is required to stay within 3% of the supply (21 mV) on each
net at every instance, at 1.25 times the peak workload's power and with
the SRAMs at 2.0 mW for a 256x64 and 1.2 mW for a 256x32. The drops of the two levels add. How that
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
are listed below as the routed DEF holds them (``make straps``). Positions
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
their halo. The 13 M6 straps of each net run the partition's width
(1.08 to 115.992 um) and are its VDD and VSS pins. The rails reach M5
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
listed below as the routed DEF holds them (``make straps``), with
positions from the die's lower-left corner.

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
16 um (3.2 um off the centre), and its top passed on VSS by 0.7 mV
(section 6.5). M7 meets M8 with 1,180 V7 arrays on VDD and 1,121 on VSS,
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
lower edge and logs a clearance of 0.500 um (FLW-0950). The routed DEF of
run 017 gives the clearances below (``make straps``).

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
includes and ``make ir-top`` reads. A pad feeds only its own net's strap,
not whole straps, so the spread from each bump across M9 and M8 is part
of the top's drop.


5 Power
=======

The currents of both drop analyses come from sign-off's power table of the
workload (``+test=workload``, typical corner), one row for each instance.
The table below gives the loads with the SRAMs at their Liberty's figure,
as sign-off takes them, and at the figures of the requirement. The Liberty
figures of the SRAMs rest on their typical-only models and are estimates.

================================ ================= ================= =================
Load                             Workload,         Workload,         1.25 x,
                                 Liberty SRAMs     2.0 and 1.2 mW    2.0 and 1.2 mW
================================ ================= ================= =================
Partition cells                  4.42 mW           4.42 mW           5.53 mW
Counter SRAM, each               2.55 mW           2.00 mW           2.50 mW
Partition, each                  14.63 mW          12.42 mW          15.53 mW
Top cells                        10.74 mW          10.74 mW          13.42 mW
Pool 256x64, each                2.56 mW           2.00 mW           2.50 mW
Pool 256x32, each                2.53 mW           1.20 mW           1.50 mW
Whole block                      110.0 mW          86.0 mW           107.5 mW
Current at 0.70 V                157 mA            123 mA            154 mA
================================ ================= ================= =================

The Liberty figures are the power tables of the whole sign-off runs of
both levels in run 017. The top's cells draw 0.11 mW less than on the
layout of release 1.1, and the partition's power is unchanged. The two
right columns are the totals that ``make ir-top-workload``
and ``make ir-top`` print, and ``make ir-port`` for the partition. The
Liberty gives a 256x32 twice the requirement's figure, so the banks' share
of the sign-off analysis is the larger one.


6 Static drop
=============

6.1 Analyses
------------

Three analyses give the figures of this section.

========================== =================================================================
Analysis                   What it does
========================== =================================================================
``make ir-port``           ``flow/scripts/port_ir.tcl`` on the routed partition, at 1.00
                           and 1.25 times. Cells take their power from the partition's
                           sign-off table, the four banks 2.0 mW each, and each net is fed
                           over its M6 pins. It fails when a net's worst node is over the
                           partition's share (0.5% at 1.00 times, 0.625% at 1.25 times),
                           and ``make ir-port-cases`` sees it fail at 5.0 times. Both are
                           own checks of ``make signoff``.
``make ir-top``,           ``flow/scripts/top_ir.tcl`` on the routed top, at 1.25 and 1.00
``make ir-top-workload``   times, fed at the points of section 4. Cells take the top's
                           sign-off table, banks 2.0 and 1.2 mW, and each partition its own
                           cells' power and four banks at 2.0 mW, drawn at one node.
Sign-off ``ir``            Sign-off's own check at the workload, with the SRAMs at their
                           Liberty's power and the kit's resistances, fed at the same
                           points. Its limits are 0.5% for the partition and 1.9% for the
                           top.
========================== =================================================================

The figures of ``make ir-port`` and ``make ir-top`` below are those of
the own checks of run 017. The other analyses were run afterwards on the
same layouts and power tables, together with ``make ir-port`` and
``make ir-top`` once more, which gave the same worst nodes to the last
digit of their logs.

Static drop is linear in the currents, so each figure at 1.25 times is the
one at 1.00 times scaled by 1.25, to the rounding of the solver. An SRAM
or a partition draws its whole current at one node in all three
analyses, which overstates the drop at that load.

The project's analyses take the flow's layer and via resistances, with M8
and M9 at the extraction rules' figures, and sign-off takes the kit's.
The table below sets them side by side on the same powers, the SRAMs at
their Liberty figure (``make ir-port-liberty``, ``make ir-top-liberty``
with the banks at 2.556 and 2.532 mW, against a mean Liberty power of
2.558 and 2.532 mW in run 017) and the partitions at 14.63 mW in sign-off
(section 6.5).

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

The project's figures lie above sign-off's at the partition's cells and
at the SRAMs, but well below them at the partitions' nodes of the top.
They are therefore no bound on the drop of a partition's cells, and
section 6.4 bounds the requirement's case with sign-off's own figures as
well.

6.2 Partition
-------------

The partition's worst nodes are listed below. The requirement's bank
figures change nothing at the worst node, because the M6 pins are ideal
sources in this analysis and the banks' current leaves through their own
M5 straps. The run at the banks' Liberty power gives the same 2.27 and
1.21 mV.

============== ============================ ============================ ===========================
Net            Workload, 2.0 mW banks       1.25 x, 2.0 mW banks         Sign-off, workload,
               (``make ir-port``)           (``make ir-port``)           Liberty SRAMs (estimate)
============== ============================ ============================ ===========================
VDD            2.27 mV, 0.324%              2.83 mV, 0.405%              1.70 mV, 0.243%
VSS            1.21 mV, 0.172%              1.51 mV, 0.215%              1.04 mV, 0.149%
Limit          0.5%                         0.625%                       0.5%
============== ============================ ============================ ===========================

Every one of these worst nodes is an SRAM clock buffer, ``clkbuf_sram_0``
(VDD) and ``clkbuf_sram_2`` (VSS) at (41.47, 42.93) um and (41.47, 43.20)
um. They stand beside the banks' pin edge, in the row between the lower
and the upper banks.

6.3 Top
-------

The top's worst node of each kind of load is listed below. A partition's
figure is the drop at its node, where its current is drawn. Against
release 1.0, the top's worst cell on VSS moves to the upper edge of banks
0 and 2 and loses 0.26 mV at 1.25 times, the SRAMs and the cells on VDD
change by at most 0.02 mV, and the partitions' nodes are unchanged.

======= ============ ================= ================= ==========================================
Net     Load         Workload          1.25 x            Worst node at 1.25 x
======= ============ ================= ================= ==========================================
VDD     cells        6.40 mV, 0.91%    8.00 mV, 1.14%    row end cap at (166.0, 236.8) um
VDD     SRAMs        6.74 mV, 0.96%    8.43 mV, 1.20%    ``u_pool.g_bank[7].u_next_ram``
VDD     partitions   4.40 mV, 0.63%    5.50 mV, 0.79%    ``u_port2``
VSS     cells        5.95 mV, 0.85%    7.44 mV, 1.06%    ``clkbuf_sram_13`` at (165.2, 92.9) um
VSS     SRAMs        7.90 mV, 1.13%    9.88 mV, 1.41%    ``u_pool.g_bank[5].u_desc_ram``
VSS     partitions   6.56 mV, 0.94%    8.20 mV, 1.17%    ``u_port2``
Limit                1.9%              2.375%
======= ============ ================= ================= ==========================================

The worst SRAMs sit at the spine's south end, under the pads of the other
net's bumps. Bank 7's 256x32, with the VDD figure, lies under the VSS bump
at (168, 24) um, and its node is 43 um or more from a VDD bump. Bank 5's
256x64, with the VSS figure, lies beside the VDD bump at (120, 24) um, and
its node is 37 um or more from a VSS bump. The worst cells of the top lie
likewise about 20 um from a bump of the other net, at the spine's north
end (VDD) and at the upper edge of banks 4 and 6 (VSS).

6.4 Both levels
---------------

A cell of a partition sees the top's drop at that partition's node plus
the partition's own drop. The table below adds the worst of each, which
takes both worst nodes as coinciding, and sets the sum beside the top's
own worst load.

======= ============== ============== ============== ============== ============== ============
Net     Scale          Top at         Partition      Sum            Top's own      Limit
                       ``u_port2``                                  worst
======= ============== ============== ============== ============== ============== ============
VDD     1.00           4.40 mV        2.27 mV        6.67 mV        6.74 mV        16.8 mV
VSS     1.00           6.56 mV        1.21 mV        7.77 mV        7.90 mV        16.8 mV
VDD     1.25           5.50 mV        2.83 mV        8.33 mV        8.43 mV        21.0 mV
VSS     1.25           8.20 mV        1.51 mV        9.71 mV        9.88 mV        21.0 mV
======= ============== ============== ============== ============== ============== ============

At 1.25 times the project's analyses give the block's worst instance
9.88 mV (1.41%) on VSS and 8.43 mV (1.20%) on VDD, against 21 mV (3%).
Each level also stays within its own share at 1.25 times, with 6.7 mV left
at the top (VSS) and 1.5 mV at the partition (VDD).

Sign-off's own figures bound the requirement's case from above. Every
load draws at least as much current with the SRAMs' Liberty power as with
the requirement's figures, and in a resistive grid fed at fixed points no
node's drop falls when a load current rises. The table below scales
sign-off's figures of section 6.5 by 1.25 and adds the two levels in the
same way.

======= ================== ================== ================== ==================
Net     Top at             Partition          Sum at 1.25 x      Top's own worst
        ``u_port2``                                              at 1.25 x
======= ================== ================== ================== ==================
VDD     12.27 mV           2.13 mV            14.40 mV, 2.06%    12.35 mV, 1.76%
VSS     13.86 mV           1.30 mV            15.16 mV, 2.17%    13.86 mV, 1.98%
======= ================== ================== ================== ==================

The worst case of the block stays 5.8 mV under 21 mV on VSS even so, at
the cells of ``u_port2``.

6.5 Sign-off's own figure
-------------------------

Sign-off's ``ir`` check passed in the whole runs of both levels on these
layouts (run 017), at the workload with the SRAMs' Liberty power. Each
partition counts in the top's run with the 14.63 mW of its own run,
110.0 mW in all. The figures are listed below.

=========== ===== ================= ================================= ==========
Level       Net   Drop              Worst node                        Limit
=========== ===== ================= ================================= ==========
egs_port    VDD   1.70 mV, 0.243%   ``clkbuf_sram_0``                 0.5%
egs_port    VSS   1.04 mV, 0.149%   ``clkbuf_sram_2``                 0.5%
egs_top     VDD   9.88 mV, 1.41%    ``u_pool.g_bank[7].u_next_ram``   1.9%
egs_top     VSS   11.09 mV, 1.58%   ``u_port2``                       1.9%
=========== ===== ================= ================================= ==========

The top passes on VSS by 2.2 mV, at the node of a west partition, which
lies under two bumps of each net. With M8 and M9 pairs every 16 um
(release 1.1) the same node read 12.57 mV (1.80%), 0.7 mV under the
share. Both levels added come to 12.13 mV (1.73%) on VSS at the workload,
against the 2.4% of Karst-EGS Specification, section 9.2. The figures are estimates, because the SRAMs'
power rests on their typical-only models. On the layout of release 1.0,
a run of the top's ``ir`` check with the partitions' power set by hand in
its ``[power]`` table gave the same figures as the whole run. The top's
run of release 1.2 also passed ``grid``, ``macros`` and ``drc``, whose
deck ran on 172 of the die's 858 windows.

6.6 Drop maps
-------------

The maps below are drawn by ``make drop-maps``
(``flow/scripts/drop_map.py``) from the voltage files of the project's
own runs at 1.25 times (``make ir-port`` and ``make ir-top``), so they
show the requirement's case. Each pixel takes the worst node of its bin,
two cell rows high. An SRAM or a partition is shaded by the drop at its
one node, a ring marks each net's worst node, and white dots mark the
top's feed points of that net. The top's map carries the project's
analysis, which reads the partitions low against sign-off (section 6.1).
``DROP_TOP_IR`` and ``DROP_TOP_TITLE`` draw a sign-off run's ``ir``
folder instead, in which the partitions carry the top's largest drop on VSS.
Both maps were drawn again on the layouts of run 017. The partition's
map came out byte for byte as before, because its layout and power are
unchanged.

.. figure:: ../runs/egs_port-drop.png

   Partition at 1.25 times, fed at its M6 pins.

.. figure:: ../runs/egs_top-drop.png

   Top at 1.25 times, fed under the bump pads.


7 Open items
============

- The project's analysis of the top reads the partitions' nodes 30 to 46%
  below sign-off on the same powers (section 6.1). Until that is
  resolved, the requirement's case rests on the bound of section 6.4.
- The lowest VSS rail of counter banks 1 and 3 meets no V4 array
  (section 2.2).
