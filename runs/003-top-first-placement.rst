.. ============================================================================
.. 003-top-first-placement.rst   First placements of the shared top
.. ============================================================================

==============================
Run 003: First Top Placements
==============================

1 Setup
=======

The top was placed with ``make place-top`` on two netlists of synthesis,
with the four partitions as blocks from the placed partition's abstract
(``make abstract-port``, one corner a session). The outline comes from
``flow/scripts/top_floorplan.tcl``: the smallest die in whole 48 um bump
pitches that holds the cross (partitions in the quadrants, a spine of at
least 86.9 um for the four bank columns, their channels and a 10.8 um
crossbar lane, a corridor of at least 43.2 um) at an aspect within 1.3.

2 Results
=========

The table below gives both runs. Figures are at the slow corner on estimated
wires, before the clock tree.

======================== ================== ==================
Figure                   29,089 cells       21,370 cells
======================== ================== ==================
Registers                7,472              4,976
Die (um)                 336 x 336          336 x 336
Spine, corridor (um)     109.2, 61.7        111.8, 66.0
Utilisation, placed      n/a                26.2%
WNS (ps)                 -67.6              -164.7
TNS (ps)                 -194               -927
Placement overflow       0.099              0.100
clk scan chains          4 x 1,819-1,820    4 x 1,195-1,196
hclk scan chain          125                125
Widest scan_en net       n/a                24 pins
======================== ================== ==================

3 Findings
==========

The cross sets the die, not the cell area. With partitions of 111 x 134 um
the smallest legal die is 336 um square, and the top's cells, taps and banks
fill 26.2% of the core outside the partitions against a target of 52%. At the
planned partition of 95 x 115 um the die would be 288 um and the figure
about 35%. The floorplan check fails on this until the target or the plan
changes.

The first netlist had 7,277 flops on ``clk``, which four chains can hold only
at 1,820 each, against the limit of 1,200. The second has 4,781, so the four
chains of ``egs_pkg`` hold 1,196 at most, 4 under the limit.

The failing paths of the second netlist by unit, from ``make paths-top``,
are listed below::

   from                 to             paths  worst_ps
   port rst_n           port deq3_valid    1    -164.7
   u_pool.g_bank[7]     u_port3            1     -79.2  pool_nrsp_next[4]
   u_port3              port scan_out      1     -68.8  scan_out[21]
   u_pool.g_bank[7]     u_port2            1     -49.2
   u_pool.g_bank[7]     u_port0            1     -45.1
   u_ctl_reset          port deq3_valid    1     -17.3

The reset input reaches ``deq*_valid`` through the reset synchroniser's
asynchronous clear and logic, a path that the RTL or the SDC must break. The
next-pointer data runs from the south-east bank to every partition within one
cycle. ``scan_out[21]`` leaves from the far end of the south-east copy to the
north edge at 40% of the functional clock.

4 Checks
========

``runs/egs_top-placed.png`` shows the second run, with the partitions
hatched, the bank columns in the spine and the bump straps on M8 and M9
(``make pictures``).

The placement gate passed. The floorplan check passed settings, keep-outs,
channels, pins, orientation, chains and layers, and failed utilisation. The
top was not routed, and hold was not looked at.
