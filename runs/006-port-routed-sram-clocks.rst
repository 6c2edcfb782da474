.. ============================================================================
.. 006-port-routed-sram-clocks.rst   Partition routed, SRAM clock pins
.. ============================================================================

===========================================
Run 006: Partition to GDS, SRAM Clock Pins
===========================================

1 Setup
=======

The partition netlist of 26,970 cells (``BUCKETS`` = 8) was taken from
synthesis to GDS with ``make final-port`` on eight threads, in about two
minutes. The tree is built with the SRAMs' clock pins taken off the clock
(``flow/scripts/cts_pre.tcl``), so that the builder does not give the four
counter banks a macro tree of their own. Timing is repaired after the tree
at the slow and fast corners at once, with a hold margin of 20 ps. The
final report reads the extracted parasitics for each corner and times the
functional SDC with ``scan_en`` held at 0 (``flow/scripts/final_corners.tcl``).
Figures below are from sign-off's timing, clock, electrical, routing and
placement checks on ``6_final.def`` (``--only``), all modes and corners.

2 Failure
=========

The first route hung each bank's clock pin on the nearest leaf net of the
register tree. Sign-off failed its clock checks::

   fail port_skew/func/SS/clk: 0.074027 ns (at most 0.056), u_mbist.expect_bit$_SDFFE_PP0P_/CLK
        at 0.3247, mean 0.2506; 8 of 3913 port registers over
   fail slew/func/TT: 155.18 ps (at most 60), u_mbist.expect_bit$_SDFFE_PP0P_/CLK; 34 of 6888 pins over

Banks 0 and 2 had both landed on ``clknet_leaf_83_clk``, a BUFx4 leaf that
also clocks ten flops, with bank 2 some 32 um from the buffer. The two
macro clock pins and their wire slowed that leaf's edge to 155 ps, and its
flops were clocked 74 ps after the mean arrival.

3 Fix
=====

``flow/scripts/cts_post.tcl`` now gives each bank a copy of its nearest
leaf buffer, fed from that buffer's own input net and placed at the bank's
pin edge. The bank is clocked at the leaf's level and adds no load to any
leaf. The table below compares the two routes.

========================== ================== ==================
Figure                     Bank on a leaf     Bank on a copy
========================== ================== ==================
Setup slack, SS (ps)       +12.9              +20.2
Hold slack, FF (ps)        +14.7              +15.3
Clock latency, SS (ps)     250.6              249.1
Clock skew (ps)            86.8               21.3
Clock slew, worst (ps)     155.2              31.1
Skew at port registers     74.0               12.1
Placed cells               32,692             32,504
Utilisation                56.6%              56.4%
Router violations          0                  0
Global route overflow      0                  0
Sign-off ``clocks``        fail               pass
========================== ================== ==================

The flow's own corner report of the second route agrees in sign::

   corner     setup_ps     tns_ps    hold_ps hold_tns_ps
   slow           11.0        0.0       38.4        0.0
   fast          194.6        0.0       14.5        0.0

The tree has 614 buffers over six levels, 266 to 286 ps of insertion at the
slow corner and 20 ps of skew as built. Repair added 3,626 buffers and
1,043 inverters. Global routing had 3,232 tracks of overflow on its first
pass and none after two extra passes, with the tightest spot at 96% of
what detailed routing can fill. Detailed routing ended with no violation
after ten passes. The kit has no antenna rules, so antenna repair found
nothing. Filler and decap cells were added and the GDS was merged.

4 Open
======

Slack on paths through the counter banks rests on the banks' typical-only
views with a 10% derate, so those figures are estimates. DRC, LVS, power,
drop, equivalence and gate-level simulation were not run on this layout,
and the netlist was superseded by the RTL before any of them could be.
The partition views (slow, fast and typical) were written from
``6_final`` one corner a session.
