.. ============================================================================
.. 013-release-signoff.rst   Both levels signed off with the release bars
.. ============================================================================

==================================================
Run 013: Both Levels Signed Off with Release Bars
==================================================

1 Setup
=======

The layout is the second floorplan of run 012, variant (c), with the top's
M6 straps placed clear of the bank edges (commit ``69f7140``). A clean
clone of commit ``e4c3b23`` ran ``make signoff``, which synthesized both
levels, laid them out to GDS and stopped at the first sign-off run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was then written in runs of its own in that clone: the
partition's whole run with ``--record`` (SIGNOFF PASS, 29 checks) and the
top's run of the checks that give recorded figures (``--only design,bench,
size,placement,routing,power,corners,slack,constrained,exceptions,sdc``).
The renewed runs/signoff.csv was committed as ``7ef7306``, the clone was
brought to that commit, and ``make signoff SIGNOFF_FLAGS="--release -j 12"``
ran again. Its layouts were current, so it ran the whole release sign-off
of the partition and then the top, the own checks (``make own-checks``),
the hand-off views and their failing case, in 31 minutes. The netlists,
DEF and GDS of this clone equal those of the step-by-step build byte for
byte (run 014, section 5).

2 Sign-off
==========

Both levels gave SIGNOFF PASS under the release bars, with no pending row.

============================== ======================= =======================
Figure                         ``egs_port``            ``egs_top``
============================== ======================= =======================
Verdict                        PASS, 30 checks         PASS, 31 checks
Die                            117.072 x 112.320 um    320.112 x 250.560 um
Die area (goal)                13,150 um2 (13,230)     80,207 um2 (80,550)
Utilization, floorplan check   54.3%                   52.4%
Setup, slow corner             +32.7 ps                +62.7 ps
Hold, fast corner              +17.4 ps                +13.1 ps
Static drop, VDD and VSS       0.24%, 0.15% (0.5%)     1.67%, 1.80% (1.9%)
Power on the workload          14.6 mW                 110.0 mW
Lines and branches covered     99.4%, 99.1%            97.1%, 93.9%
Mutants, all and control       29/30, 18/20            27/30, 17/20
Faults caught                  3 of 3                  2 of 2
Gate-level runs                20 of 20                22 of 22
DRC windows run                36 of 144               172 of 858
Clock insertion, slow          241 ps                  417 ps
============================== ======================= =======================

The top's worst VSS node lies in ``u_port2`` at (59.8, 58.6) um, 12.6 mV,
and its worst VDD node at next bank 7, 11.7 mV. The top's mutant
survivors are 9, 17, 21, 91, 100 and 112, and the partition's 28, 102
and 104; Karst-EGS Verification Plan, section 9, gives each its reason.

3 Own checks
============

Every target of ``make own-checks`` passed on the same layouts, each
failing case included.

============================== ===============================================
Check                          Result
============================== ===============================================
Floorplan, both levels         9 of 9 items, cases of both levels fail
Flat timing across levels      setup +32.0 ps slow, hold +11.9 ps fast
Clock arrival across levels    worst port flop +51.7 ps from the mean (56 ps)
Scan shift, routed netlists    34 chains, 27,966 flops, at most 1,066 a chain
Reset, routed netlists         no control output unknown from any start
Memory BIST, routed netlists   5 engines, 32 banks, March C-, 2,566 to
                               2,570 cycles, over JTAG
Drop at 1.25 x, SRAM figures   top 1.59% (VSS, bank 5), partition 0.40%,
                               1.99% summed against 3%
SLVT share                     0% at both levels and flat
Hand-off views                 24 files, check passes, damaged case fails
============================== ===============================================

4 Against run 010
=================

================================ ==================== ====================
Figure                           Run 010              Run 013
================================ ==================== ====================
Top die area                     82,771 um2           80,207 um2
Top utilization                  48.0%                52.4%
Top setup, hold                  +22.1, +21.8 ps      +62.7, +13.1 ps
Partition setup, hold            +12.5, +13.2 ps      +32.7, +17.4 ps
Top drop, VDD and VSS            1.60%, 1.75%         1.67%, 1.80%
Flat setup, hold                 +12.1, +16.9 ps      +32.0, +11.9 ps
Clock arrival, worst port flop   38.3 ps              51.7 ps
Top control mutants              16/20                17/20
Release bars                     not applied          passed
================================ ==================== ====================

5 Not checked
=============

Sign-off's DRC deck ran on the windows it drew (36 of 144 in the
partition, 172 of 858 in the top). A second draw on the same layouts,
``signoff run --only drc --seed 2``, passed too (526 s and 820 s at 3 and
12 cores); how far the two draws overlap was not read, and the remaining
windows were not run. The top's VSS drop leaves 0.7 mV
to its 1.9% share. Every timing figure that touches an SRAM rests on the
macros' typical-only views and is an estimate. The first ``make signoff``
stopped at its sign-off step, so the release figures come from its second
call in the same clone, whose layouts it did not redo.
