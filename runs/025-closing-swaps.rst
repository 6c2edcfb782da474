.. ============================================================================
.. 025-closing-swaps.rst   Closing threshold swaps, release 2.0 layout
.. ============================================================================

=================================================
Run 025: Closing Swaps and the Release 2.0 Layout
=================================================

1 Change
========

The routed levels now end with a closing stage between fill and the final
report (``flow/scripts/eco_closure.tcl``, commit ``7b44032``). It extracts
the wires, swaps cells on paths with less than 10 ps of setup slack to a
faster threshold voltage, and fails if hold at the fast corner is then
negative. A swap keeps the cell's footprint and pins, so no wire changes.
Nothing else changed from run 024.

2 Results
=========

The stage's own reports read as below. It extracts the wires itself, so
its figures before the swaps differ from the flow's final report of run
024 by a few picoseconds.

========== ============ ============ ============ ============ ======
Level      Setup before TNS before   Setup after  Hold after   Swaps
========== ============ ============ ============ ============ ======
egs_port   +5.4 ps      0            +5.6 ps      +13.2 ps     3
egs_top    -4.8 ps      -15.2 ps     +14.0 ps     +14.0 ps     9
========== ============ ============ ============ ============ ======

The partition's worst path, from ``pool_nrsp_tag`` to the sub-list head
gates, had no cell left to swap. Both levels routed clean, the top with
751 tracks of global overflow. The flow's final reports then read +1.8 ps
(partition) and +16.9 ps (top) of setup at the slow corner, and +16.3 and
+12.0 ps of hold at the fast corner.

The sign-off runs of all four configurations on this layout are given in
section 4.

3 Placement of the top
======================

The routed floorplan check fails the top on one item: the cells that read
``u_pool.g_bank[2].u_desc_ram`` lie 0.4 um behind its pin edge on
average, since wire-driven placement puts the east queues that read it
further east than timing-driven placement did. The top placed
timing-driven on run 023's partition passed that item. Two layouts tried
to keep timing-driven placement and relieve the east corridor's mouth,
each to global routing on this commit's partition.

============================================ ============= ============ =============
Top placement                                Overflow      Tightest     Setup after
                                                                        the tree
============================================ ============= ============ =============
Wire-driven (this layout)                    751 tracks    111%         +7.2 ps
Timing-driven, placement density 0.55        13,774        139%         +3.0 ps
Timing-driven, corridor mouth held to 55%    9,080         133%         +5.4 ps
============================================ ============= ============ =============

Neither could route, so the top stays placed for wire, and the
orientation item stands in signoff/pending.
