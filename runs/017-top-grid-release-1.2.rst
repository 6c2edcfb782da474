.. ============================================================================
.. 017-top-grid-release-1.2.rst   Denser bump straps at the top, release 1.2
.. ============================================================================

===================================================
Run 017: Denser Bump Straps at the Top, Release 1.2
===================================================

1 Cause
=======

Release 1.1 (run 016) passed sign-off's ``ir`` at the top with 0.7 mV to
spare on VSS, at the node of ``u_port2``, against the top's 1.9% share of
the drop.

.. code-block:: text

   run 016  drop/VSS  1.7957 % (at most 1.9), 12.6 mV at u_port2 (59.808, 58.616)
            drop/VDD  1.6639 % (at most 1.9), 11.6 mV at u_pool.g_bank[7].u_next_ram.u_macro

The partition draws its 14.6 mW across its M6 pins, and the top carries
that current from the bumps over M9 and M8 straps of 2.0 um, the deck's
width limit, with a pair every 16 um. At 0.4 ohm a square that gives the
strap mesh about 3.2 ohm a square on each net, and a point feed of about
9 mA a bump into such a sheet loses some 15 mV over a bump's reach, the
order of the figure above. The mesh is therefore the part of the drop
that the top's grid sets. M8 and M9 carry power only, so straps there cost
no routing.

2 Fix
=====

``flow/scripts/top_pdn.tcl`` now runs a pair every 12 um on M8 and M9
(a quarter of the bump pitch in place of a third), which cuts the mesh's
sheet resistance by a quarter. pdngen takes a pitch of at least twice
width plus spacing, so the straps of a pair stand 3.0 um off each bump
centre in place of 3.2 um, 4.0 um apart, both still under the 16 um pad.
``flow/scripts/bump_sources.py`` moves the feed points with them
(``make sources-top``). The commits are ``61ea47e`` (grid and feeds) and
``41c535c``, which gives the top's five-times drop case its own report
folder: before it, ``make drop-maps`` after ``make own-checks`` drew that
case (33.7 mV on VDD) in place of the run at 1.25 times.

The top was laid out again from its floorplan. The partition is unchanged
byte for byte. ``make straps`` on the routed DEF counts 20 M8 straps on
VDD and 19 on VSS, 25 M9 straps on each, 1,180 and 1,121 V7 arrays and
500 and 475 V8 arrays (885, 826, 285 and 266 before).

3 Runs
======

A sign-off ``ir`` run alone on the new layout in a scratch clone read
9.88 mV on VDD and 11.09 mV on VSS. The top's whole sign-off with
``--record`` then passed every check (SIGNOFF PASS, 30 checks) and wrote
the top's layout figures into runs/signoff.csv, committed as ``7e2ff48``.
The bench is that of release 1.1, so its recorded figures stand. A clean
clone of ``7e2ff48`` ran ``make signoff SIGNOFF_FLAGS="--release -j 12"``
in 34 minutes: synthesis and layout of both levels, the release sign-off
of the partition and then the top, ``make own-checks`` and ``make views``.
Its GDS of both levels equals that of the step-by-step build by sha256
(``a5fc04eb...`` for the top, ``977a8822...`` for the partition, the
latter also equal to releases 1.0 and 1.1). Commit ``7e2ff48`` is release
1.2.

============================== ======================= =======================
Figure                         ``egs_port``            ``egs_top``
============================== ======================= =======================
Verdict                        PASS, 30 checks         PASS, 31 checks
Bench runs, sum of run times   12, 28.1 s              12, 30.1 s
Gate-level runs                24 of 24                24 of 24
Lines and branches covered     99.4%, 99.1%            97.1%, 93.9%
Mutants, all and control       29/30, 18/20            29/30, 19/20
Setup, slow corner             +32.7 ps                +42.2 ps
Hold, fast corner              +17.4 ps                +24.9 ps
Static drop, VDD and VSS       0.24%, 0.15% (0.5%)     1.41%, 1.58% (1.9%)
Power on the workload          14.6 mW                 110.0 mW
DRC windows run                36 of 144               172 of 858
============================== ======================= =======================

The top's worst setup path still runs from ``u_port2/pool_pick_id`` to
the write data of descriptor bank 6 and rests on the macros' typical-only
views. Its worst hold path is a scan shift between two payload registers
of port 0's write queue. The mutants' survivors are those of run 016.

Every target of ``make own-checks`` passed in the release clone, each
failing case included: flat timing setup +32.0 ps (slow) and hold
+17.5 ps (fast), clock arrival within 31.3 ps of the mean at every port
flop (bar 56 ps), scan shift through 34 chains of 27,966 flops, reset of
the routed netlists, memory BIST of 5 engines and 32 banks, drop at 1.25
times with the specification's SRAM figures 0.40% (partition) and 1.41%
(top, VSS at bank 5), and 0% SLVT.

Further draws of sign-off's DRC windows passed: ``--only drc --seed 2``
on the release 1.2 top (172 of 858 windows, 188,517 stock markers), and
``--seed 3`` at both levels on the layouts of release 1.1, whose partition
is that of release 1.2.

4 Before and after
==================

The table compares release 1.1 (run 016) with release 1.2.

================================ ==================== ====================
Figure                           Run 016              Run 017
================================ ==================== ====================
M8 and M9 pair pitch             16 um                12 um
Strap offset from bump centre    3.2 um               3.0 um
Top drop at workload, VDD        11.65 mV, 1.66%      9.88 mV, 1.41%
Top drop at workload, VSS        12.57 mV, 1.80%      11.09 mV, 1.58%
Margin to the 1.9% share, VSS    0.7 mV               2.2 mV
Sign-off bound at 1.25 x, VSS    17.01 mV, 2.43%      15.16 mV, 2.17%
Own drop at 1.25 x, worst node   11.13 mV, 1.59%      9.88 mV, 1.41%
Top setup, hold                  +40.8, +26.3 ps      +42.2, +24.9 ps
Top clock insertion, SS          420 ps               392 ps
Top cell area                    6,147 um2            6,187 um2
Top wire length                  572,401 um           561,195 um
Top cells after layout           48,029               48,141
Flat setup, hold                 +32.0, +17.5 ps      +32.0, +17.5 ps
Clock arrival, worst port flop   31.0 ps              31.3 ps
Stock DRC markers, top windows   173,346              191,587
================================ ==================== ====================

The drop fell by 12% on VSS and 15% on VDD, less than the quarter by which
the mesh's sheet resistance fell, so the rest of the drop lies in the
spread near the feed points and below M8. Placement, tree and routing ran
again, and timing moved by under 2 ps. The stock markers rose by 20,558 in
V7.M8.AUX.2 at the added V7 arrays, a rule that stock blocks break and
sign-off does not judge.

5 Not checked
=============

Sign-off's DRC deck ran on the windows that it drew, two draws on the
new top and three on the partition. How far the draws overlap was not
read, and the remaining windows were not run. The catches of mutants 21 and 100 depend on the contention run's
seed. Mutant 17 remains a miss (Karst-EGS Verification Plan, section 9).
