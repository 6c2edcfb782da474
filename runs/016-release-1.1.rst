.. ============================================================================
.. 016-release-1.1.rst   Corrected M6 grid, new bench runs, release 1.1
.. ============================================================================

==============================================================
Run 016: Corrected M6 Grid, New Bench Checks and Release 1.1
==============================================================

1 Cause
=======

Release 1.0 (run 013) logged its top M6 straps 0.500 um from the nearest
pool bank edge, while the routed DEF gave 0.356 um at the lower edge of
banks 1 and 3. The offset search of ``flow/scripts/top_pdn.tcl`` took the
offset as the lower edge of a strap pair, but pdngen centres the first
strap on it, so every pair lay 0.144 um below the position that the search
assumed.

.. code-block:: text

   release 1.0  [INFO FLW-0950] M6 straps at offset 4.368 um, 0.500 um from the nearest bank edge
                make straps: u_pool.g_bank[1].u_desc_ram.u_macro ... M6 low 0.356

The search now places the pair from half a strap below the offset
(commit ``a55c7ca``). It chose 4.512 um, and ``make straps`` on the routed
DEF gives 0.500 um at banks 1 and 3 and 0.508 um at the upper edge of
banks 4 and 6, the two nearest edges. The partition is unchanged, byte for
byte. The top was laid out again from its floorplan.

The same release adds four bench checks for mutants that the whole
sign-off of run 013 left (Karst-EGS Verification Plan, section 9): the
credit round trip of ``+test=latency`` against a new promise of 5 cycles
(Karst-EGS Interface, section 3.4), the new run ``+test=contention
+seed=2`` at both levels, ``+test=bist_length`` in the partition's run
list, and the partition testbench ``egs_port_tb`` as the partition's extra
bench.

2 Runs
======

A whole sign-off of the new top layout in a scratch clone, with
``--record``, passed every check (SIGNOFF PASS, 30 checks) and wrote the
top's layout figures into runs/signoff.csv. The bench figures of both
levels were then recorded by ``--only design,bench --record`` runs with
the new bench, and the file was committed as ``9b5fbd5``. A clean clone of
that commit ran ``make signoff SIGNOFF_FLAGS="--release -j 12"`` in 40
minutes: synthesis and layout of both levels, the release sign-off of the
partition and then the top, ``make own-checks`` and ``make views``. Its
GDS of both levels equals that of the step-by-step build by sha256
(``5932da0e...`` for the top, ``977a8822...`` for the partition, the
latter also equal to release 1.0's). Commit ``9b5fbd5`` is release 1.1.

Both levels gave SIGNOFF PASS under the release bars with nothing
pending.

============================== ======================= =======================
Figure                         ``egs_port``            ``egs_top``
============================== ======================= =======================
Verdict                        PASS, 30 checks         PASS, 31 checks
Bench runs                     12                      12
Gate-level runs                24 of 24                24 of 24
Lines and branches covered     99.4%, 99.1%            97.1%, 93.9%
Mutants, all and control       29/30, 18/20            29/30, 19/20
Faults caught                  3 of 3                  2 of 2
Setup, slow corner             +32.7 ps                +40.8 ps
Hold, fast corner              +17.4 ps                +26.3 ps
Static drop, VDD and VSS       0.24%, 0.15% (0.5%)     1.66%, 1.80% (1.9%)
Power on the workload          14.6 mW                 110.1 mW
DRC windows run                36 of 144               172 of 858
============================== ======================= =======================

The top's worst setup path runs from ``u_port2/pool_pick_id[0]`` to the
write data of descriptor bank 6, so it touches an SRAM and rests on the
macros' typical-only views. The top's survivors are 17 (a miss) and 91
(argued equivalent), and the partition's 28, 102 and 104. At a release
sign-off does not run the partition's extra bench. A mutants run of the
partition without the release bars (``--only mutants``), which runs it,
caught 30 of 30 and 18 of 20 on the same draw, 28 by ``egs_port_tb``'s
``+test=rotation``.

Every target of ``make own-checks`` passed on the release build, each
failing case included: flat timing setup +32.0 ps (slow) and hold
+17.5 ps (fast), clock arrival within 31.0 ps of the mean at every port
flop (bar 56 ps), scan shift through 34 chains of 27,966 flops, reset of
the routed netlists, memory BIST of 5 engines and 32 banks, drop at 1.25
times with the specification's SRAM figures 0.40% (partition) and 1.59%
(top, VSS at bank 5), and 0% SLVT.

3 Before and after
==================

The table compares release 1.0 (run 013) with release 1.1.

================================ ==================== ====================
Figure                           Run 013              Run 016
================================ ==================== ====================
Top M6 offset                    4.368 um             4.512 um
Nearest bank edge to M6, routed  0.356 um             0.500 um
Top setup, hold                  +62.7, +13.1 ps      +40.8, +26.3 ps
Top cell area                    6,079 um2            6,147 um2
Top wire length                  569,644 um           572,401 um
Top drop, VDD and VSS            1.67%, 1.80%         1.66%, 1.80%
Flat setup, hold                 +32.0, +11.9 ps      +32.0, +17.5 ps
Clock arrival, worst port flop   51.7 ps              31.0 ps
Top mutants, all and control     27/30, 17/20         29/30, 19/20
Top bench, sum of run times      22.4 s, 11 runs      39.7 s, 12 runs
================================ ==================== ====================

The top's setup margin fell by 21.9 ps although the grid moved by only
0.144 um, because placement, tree and routing all ran again and the worst
path is another one. It still leaves 40.8 ps. The bench's runs took
39.7 s together at the top and 37.8 s at the partition in the release
sign-off, which ran 12 jobs at once, against the 40 s that the bench is
held to. The contention run took 6.2 s of it. Run 013's 22.4 s came from a bench check run
alone. The margin is thin on a loaded machine.

4 Not checked
=============

Sign-off's DRC deck ran on the windows that it drew. A second draw on the
same layouts, ``signoff run --only drc --seed 2`` at 8 jobs, passed at
both levels (36 of 144 and 172 of 858 windows); how far the draws overlap
was not read, and the remaining windows were not run. The top's VSS drop still leaves 0.7 mV to its 1.9%
share, at ``u_port2``. The catches of mutants 21 and 100 depend on the
contention run's seed, and seed 2 is the one of the four tried that
catches all three of its mutants.
