.. ============================================================================
.. 018-second-mutant-draw.rst   Second mutant draw and the bench it asked for
.. ============================================================================

===================================================
Run 018: Second Mutant Draw and the Bench It Needed
===================================================

1 Cause
=======

Sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic at each level. To probe the bench beyond that draw, the
check was run at both levels with ``--seed 2`` on the bench of release
1.2. Both levels still passed the bars, but left thirteen survivors.

.. code-block:: text

   egs_top   survivors 15, 27 (all); 91, 97, 106 (control)
   egs_port  survivors 3, 7, 10, 17 (all); 90, 96, 101, 109 (control)
             83.3% and 80.0% by the design's own bench alone

Partition mutant 1 was caught only by the partition testbench. While the
new tests were written, ``+test=backlog +seed=3`` was also seen to fail on
the RTL, because its stall check read OCCUPANCY 700 cycles into the
backlog while port 0 was still taking words (391 against 401 packets
held, with eight allowed).

2 Fix
=====

Five runs were extended (Karst-EGS Verification Plan, sections 2 and 9.7).
The RTL is unchanged.

============== ================================================================ ==================
Run            Addition                                                          Catches
============== ================================================================ ==================
backlog        whole pool filled at OCC_SCALE 7, POOL_FREE at most 16 after it;  top 91, 97
               each port alone sends at least 56 descriptors in 64 cycles
backlog        stall check after no port has taken a word for 64 cycles           seed 3 passes
order          rotation case of distance 3 and offset 2; pop and append on        port 1, 7, 17
               one-entry sub-lists of every level and bucket
calendar       aging sweep timed from word 0 with a probe packet at interval 3    top 27
stalls         a port over its occupancy limit with an empty ingress takes        port 109
               exactly three words
bist_length    no engine done before the 2,560 accesses of March C-               port 10
============== ================================================================ ==================

Four survivors were argued in the verification plan, section 9.7: port 3
and 90 change no pin, port 96 needs a state that no run reaches, and port
101 shows only with a faulty macro. Top 15 and 106 stay misses, since they
change only the timing of pool accesses, which no bound of the interface
limits.

3 Runs
======

The same draw run again on the new bench (``signoff run ... --only mutants
--seed 2``) gave these results.

========= ========================= ===================== =====================
Level     Draw                      Bench of release 1.2  New bench
========= ========================= ===================== =====================
egs_top   all                       28 / 30               29 / 30
egs_top   control                   17 / 20               19 / 20
egs_port  all, own bench            25 / 30               29 / 30
egs_port  control, own bench        16 / 20               17 / 20
========= ========================= ===================== =====================

The unmutated bench passes ``+test=backlog`` with bench seeds 1 to 8.
Whole sign-off runs of the partition and then the top with ``--record``
renewed the bench figures in runs/signoff.csv. The layout figures did not
move, since the layouts are those of release 1.2. The new figure
``bench_lone_bucket_sent`` is 62 of 64. The partition's whole run gave
SIGNOFF PASS with its first draw unchanged (29 of 30 and 18 of 20 by the
bench alone, coverage 99.4% and 99.1%).

The bench's twelve runs add 2,502 cycles to the backlog run, 2,418 to the
order run, 737 to the calendar run and 134 to the stalls run. The
partition's whole run measured 32.7 s for all twelve together, with
another sign-off run sharing the machine.

Sign-off's DRC was also drawn again on the layouts of release 1.2 with
``--seed 3`` and ``--seed 4`` at the top (172 of 858 windows each) and
``--seed 4`` and ``--seed 5`` at the partition (36 of 144 each). All four
passed. The draw favours windows with more signal wires, so successive
draws overlap, and the windows that no draw took were not run.

4 Release 1.3
=============

A clean clone of commit ``320f124`` ran ``make signoff SIGNOFF_FLAGS="--release
-j 12"`` in 39 minutes: synthesis and layout of both levels, the release
sign-off of the partition and then the top, ``make own-checks`` and
``make views``.

.. code-block:: text

   SIGNOFF PASS egs_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check passed, each with its failing case. The clone's GDS of
both levels equals that of the step-by-step build by sha256. The first
mutant draw left the same survivors as in run 017 (top 17 and 91,
partition 28, 102 and 104). The bench's twelve runs took 34.2 s at the
top and 34.8 s at the partition, with the other checks of the run sharing
the machine.
