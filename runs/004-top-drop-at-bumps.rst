.. ============================================================================
.. 004-top-drop-at-bumps.rst   First static drop of the top grid
.. ============================================================================

===============================
Run 004: Top Drop at the Bumps
===============================

1 Setup
=======

``make ir-top`` solved the static drop of the placed top of run 003 (21,370
cells). The grid has M1 and M2 rails, M5 and M6 straps at 8.64 um, M7 straps
of 0.544 um at 5.4 um over everything, and a pair of 1.6 um VDD and VSS straps
on M8 beside each bump row and on M9 beside each bump column, 3.2 um either
side of the bump centre. Bumps lie on a 48 um checkerboard from (24, 24) um,
VDD where column plus row is even. Each bump feeds five points 3 um apart on
its own net's M9 strap under its 16 um pad, 125 points for VDD and 120 for
VSS. The same points are written for sign-off's ``[power]`` table in
``build/egs_top/reports/asap7/egs_top/base/ir/power_sources.toml``.

The power is the plan's estimate at 0.70 V, not a workload. The table below
lists it.

==================== ================================================
Load                 Power
==================== ================================================
Whole block          150 mW
Each of 32 banks     2.4 mW, the Liberty figure at this clock
Logic                73.2 mW, spread by cell area
Each partition       24.2 mW (its logic share and four banks)
==================== ================================================

2 Results
=========

The table below gives the worst drop by kind of load, against the top's share
of 1.9% at the workload's power.

============== ================ ================ ================
Net            Top cells        Banks            Partitions
============== ================ ================ ================
VDD            11.3 mV, 1.62%   14.4 mV, 2.06%   13.6 mV, 1.95%
VSS            11.3 mV, 1.62%   14.0 mV, 2.01%   19.2 mV, 2.74%
============== ================ ================ ================

The analysis draws each bank's and each partition's whole current at one
node, which overstates the drop at those loads. A partition takes its
current over every M6 strap of its pins, and a bank over its M4 rails. The
cells of the top, whose currents are spread, stay under the share.

3 Open
======

The figures are estimates, on a placed and unrouted top, with lumped block
loads. The sign-off run with these feed points and the workload's power is
still to come. If it confirms the misses, the M8 and M9 straps can widen to
their 2.0 um limit, or a second pair can run beside each bump line.
