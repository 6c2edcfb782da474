.. ============================================================================
.. 010-first-whole-signoff.rst   Both levels through the whole sign-off
.. ============================================================================

================================================
Run 010: Both Levels Through the Whole Sign-off
================================================

1 Setup
=======

Both levels were rebuilt from an empty build folder at commit ``a0bde97``
with ``make final-port abstract-port final-top FLOW_CORES=8``, and each
was then taken through ``signoff run`` whole, the partition first, with
``-j 4``. Every fix below was made in a commit of its own and both levels
were rebuilt after it. The figures come from each run's ``report.json``
and from the flow's ``6_corners.txt``.

2 Top synthesis depended on the build order
===========================================

The rebuilt top missed setup by 96.7 ps, where run 009 had met it by
9.1 ps from the same sources. The top's synthesis read the partition's
slow view whenever it existed, and in run 009 it had not yet been
written. With the view, synthesis produced 23,741 cells and mapped the
pool's east queues for a slack of -155 ps before layout; without it,
24,252 cells and -64.8 ps. Synthesis now never reads the view (commit
``09cff68``), and the routed top is again +9.1 ps.

3 Partition
===========

The first whole run of ``egs_port`` failed two checks:

- ``gatesim``, on every run from random and all-ones starts, first on
  ``held_transfer_waits`` at the first ``hclk`` edge, which had no reset
  term, and then on ``a_queue_bound``, whose reset term is itself
  registered and still low at the first edge. Five assertions got the
  reset term of their domain, and the bench holds the design's
  assertions off until every reset has been asserted for 24 cycles.
- ``ir``, at 0.80% on VDD and 0.52% on VSS against 0.5%::

     fail drop/VDD: 0.80486 % (at most 0.5), 5.63 mV at clkbuf_sram_0 (41.337, 42.93)

  All 18 nodes over the limit lay within 5 um of the SRAM clock buffers
  at the banks' pin edge, 5.4 um of rail from the nearest M5 strap. M5
  straps at 4.32 um put one beside that edge.

The table below compares the partition before and after.

================================ ================ ================
Figure                           First run        Whole run, PASS
================================ ================ ================
Drop, VDD and VSS                0.80%, 0.52%     0.28%, 0.19%
Setup slack, worst mode/corner   +30.4 ps         +12.5 ps
Hold slack, worst mode/corner    +12.6 ps         +13.2 ps
Power on the workload            14.6 mW          14.6 mW
Lines and branches covered       99.4%, 99.1%     99.4%, 99.1%
gatesim                          0 of 20          20 of 20
Verdict                          FAIL             SIGNOFF PASS
================================ ================ ================

4 Top
=====

4.1 Dequeue outputs
-------------------

With the partition's new grid, the routed top missed setup by 131.4 ps
on the dequeue outputs. The placer had spread their 260 registers from
the spine to the east edge, up to 150 um from their pins, while the
output budget leaves 390 ps inside the top. An exclusive 16 um region
at the corridor's east end now holds them, which moves the long wire
into the full-cycle path from the banks: +41.1 ps setup, +7.5 ps hold.

4.2 Scan constraints
--------------------

The top's own placement check found ``scan_out[33]`` unconstrained. The
three top SDCs still named chains 0 to 31 on ``clk`` and 32 on ``hclk``,
from a chain count of an earlier bucket setting, so chain 32 was timed
against the wrong clock and chain 33 not at all. The chain on ``hclk``
is now the last port.

4.3 First whole run
-------------------

The first whole run of ``egs_top`` took 47 minutes and ended::

   SIGNOFF FAIL egs_top (not signed off): 25 passed; failed: structure, ir, drc, electrical

================ ==============================================================
Check            Finding
================ ==============================================================
structure        ``ahb_htrans[0]`` unread. The slave takes SEQ as NONSEQ and
                 BUSY as IDLE, so it reads HTRANS[1] alone: listed under
                 ``[[allow]]`` with that reason.
electrical       39 scan-enable pins at 354 ps against 320 ps. Repair leaves
                 nets held by case analysis alone, because they carry no slew,
                 so the hold repair's single buffers drove up to 44 flops.
ir               2.00% and 2.05% against 1.9%, fed over whole M9 straps.
drc              Eight M6.AUX.3 bends where a bank edge fell inside an M6
                 strap, at the V5 arrays of the bank grid.
================ ==============================================================

The own flat timing of the same layouts missed hold by 1.4 ps into top
flops from a partition, which the top's own run saw as exactly 0.0 ps.

4.4 Fixes
---------

- ``scan_en`` is freed from case analysis while repair builds its tree
  after the clock tree, with a fifth of the slew limit kept for routing.
- The hold margin of the top's repair is 35 ps.
- Sign-off is fed at five points under each bump pad, on the pad's own
  net's M9 strap (``signoff/egs_top_sources.toml``). So fed, a second run
  read 1.97% and 2.13%, at the far banks of the spine. M8 and M9 straps
  are now 2.0 um wide, the deck's limit, with a pair every 16 um.
- M5 straps at 4.32 um, as in the partition, and M6 straps 1.3 um clear of
  every bank edge.
- The top's GDS merge had joined the partition's generated via cells with
  the top's cells of the same name, and the second run's LVS stopped on
  ``egs_port is not drawn as in its library``. The partition's GDS is now
  copied for the merge with its via cells renamed, and the partition
  inside the top's GDS equals its own on every layer.

4.5 Whole run after the fixes
-----------------------------

The third whole run of ``egs_top``, on the layout of commit ``7a64669``
and after a new whole run of the partition on the same GDS, took 47
minutes and ended::

   SIGNOFF PASS egs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below compares the first and the last run of the top.

================================ ================ ================
Figure                           First run        Last run
================================ ================ ================
Setup slack, worst mode/corner   +30.3 ps         +22.1 ps
Hold slack, worst mode/corner    +0.05 ps         +21.8 ps
Scan-enable slew, worst pin      354 ps           within 320 ps
Drop, VDD and VSS                2.00%, 2.05%     1.60%, 1.75%
Feed                             whole M9 straps  90 points a net
M6.AUX.3 markers                 8                0
Lines and branches covered       97.1%, 93.9%     97.1%, 93.9%
Power on the workload            109.7 mW         110.0 mW
Verdict                          FAIL             SIGNOFF PASS
================================ ================ ================

5 Own checks
============

The project's own checks ran on the same layouts and exports. Each has a
case on which it fails, run by the target named.

============================== ============================================ =======================
Check                          Result                                       Failing case
============================== ============================================ =======================
``check-flat``                 setup +12.1 ps (slow, inside a partition),   ``check-flat-cases``
                               hold +16.9 ps (fast), every mode
``check-clock-levels``         worst flop 38.3 ps from the mean (bar 56)    ``check-flat-cases``
``check-scan-top-final``       34 chains, 27,966 flops, 1,066 a chain at    ``check-scan-cases-final``
                               most, all shift
``check-reset-final``          no control output unknown, four starts       ``check-reset-cases-final``
``ir-top``                     1.62% at 1.25 x with 2.0 and 1.2 mW banks    ``ir-top-cases``
                               (limit 2.375%)
``check-slvt``                 0% SLVT                                      ``check-slvt-cases``
``check-floorplan``            partition utilization 54.3%, all rules pass  ``check-cases``
``check-floorplan-top``        FAIL: utilization 48.0% (target 52%), and    none run this time
                               four macros facing away from their logic
============================== ============================================ =======================

6 Open
======

- Top utilization (48.0%) and the orientation findings of the top's
  floorplan check, as listed in the README.
- Sign-off's DRC deck ran on 36 of 143 windows of the partition and 168
  of 840 of the top.
- The partition's GDS changes bytes on every rebuild, so each rebuild
  needs both whole runs again.
