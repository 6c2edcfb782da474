.. ============================================================================
.. 029-partition-tree-slvt.rst   Partition clock tree in SLVT buffers
.. ============================================================================

=====================================
Run 029: Partition Clock Tree in SLVT
=====================================

1 Failure
=========

Karst-EGS Specification, section 6.1, holds the mean clock arrival at a
partition's port registers and at the top registers they exchange data
with to 30 ps at each corner. On release 2.1, rebuilt from a clean tree
and read flat across the hierarchy on sign-off's extraction (``make
check-clock-levels``, which measures that figure from this run on), the
partitions' port registers stood as below against the top's flops on the
same paths. ``u_port0`` and ``u_port1`` missed the bar at the fast corner,
while the slow corner was nearly balanced.

=============== ============== ============== ============== ==============
Port less top   ``u_port0``    ``u_port1``    ``u_port2``    ``u_port3``
=============== ============== ============== ============== ==============
Slow corner     -17.4 ps       -15.5 ps       -5.8 ps        -3.9 ps
Fast corner     -45.9 ps       -44.8 ps       -22.0 ps       -23.8 ps
=============== ============== ============== ============== ==============

Each mean is over 2,581 port registers of the partition and 2,249 flops
of the top.

2 Cause
=======

The top's tree builder balances the partitions' clock pins against the
insertion delay of the partition's slow view. The partition's own tree was
built of RVT buffers (504), the top's of SLVT (201), LVT (164) and RVT
(58) buffers. RVT slows more from the fast corner to the slow than SLVT
does. At the placement estimate the partition's tree took 146.7 ps at the
fast corner against 280.0 ps at the slow one (0.52), and the top's flops
245.8 against 382.2 ps (0.64), so a tree balanced at the slow corner left
the partitions early at the fast one.

Two trials changed only the clock tree, each from the placed databases of
release 2.1:

- The top's tree of RVT buffers alone tracked the partitions (offsets of
  -20 to -24 ps at the slow corner and -20 to 0 ps at the fast corner, at
  the tree's estimate), but its insertion rose from 382 to 477 ps at the
  slow corner. On the routed top the closing stage started from -27.6 ps
  of setup and -1.7 ps of hold at the fast corner, and stopped on the
  hold (FLW-0982).
- The partition's tree of SLVT buffers (``CTS_BUF_LIST``, 499 buffers)
  took 131.6 ps at the fast corner against 227.4 ps at the slow one
  (0.58). It was routed, its views written, and the top built on them.

3 Result
========

The second trial was kept (``flow/egs_port/config.mk``). Read flat on
the routed levels of the trial, on sign-off's extraction of each:

=============== ============== ============== ============== ==============
Port less top   ``u_port0``    ``u_port1``    ``u_port2``    ``u_port3``
=============== ============== ============== ============== ==============
Slow corner     -3.9 ps        -2.5 ps        +11.7 ps       +8.6 ps
Fast corner     -7.6 ps        -6.6 ps        +16.5 ps       +14.5 ps
=============== ============== ============== ============== ==============

The shorter partition tree also lowered the insertion that the top's tree
must match, and the figures of both levels moved as below.

============================================== ============ ============
Figure                                         RVT tree     SLVT tree
============================================== ============ ============
Partition setup before the closing swaps, SS   +5.4 ps      +20.1 ps
Partition hold, FF                             +13.2 ps     +14.7 ps
Top setup before and after the closing swaps   -4.7, +16.7  -0.7, +10.8
Top hold, FF                                   +12.5 ps     +22.5 ps
Flat setup at 1.12 ns, flat hold               +140.4, +8.7 +134.9, +16.3
Top flops' mean clock arrival, SS              357.3 ps     335.9 ps
Worst port flop against the mean of all, FF    41.1 ps      20.0 ps
============================================== ============ ============

Setup and hold are the closing stage's own reports (``6_eco_closure.txt``)
and the flat check (``make check-flat`` at 892.9 MHz). The trial kept
release 2.1's RTL, so the figures of release 2.2 are those of its own
run. No sign-off run was made on the trial, which was not kept as a
layout.
