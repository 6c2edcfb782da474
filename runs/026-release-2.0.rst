.. ============================================================================
.. 026-release-2.0.rst   Release 2.0 from a clean clone, DRC draws
.. ============================================================================

=================================================
Run 026: Release 2.0
=================================================

1 Release run
=============

A clean clone of commit ``5d1f18d``, with the lock folder beside it, ran
``make signoff SIGNOFF_FLAGS="--release -j 12"``. It synthesized and laid
out both levels against the 1.0 GHz constraints, ran the whole sign-off
of the four configurations under the release bars, the project's own
checks of both grades and the hand-off views. Its netlists, DEF and GDS
equal those of run 025 by sha256.

=============================== ============
File                            sha256
=============================== ============
``egs_port`` synthesized        ``54d1c78f``
``egs_port`` ``6_final.def``    ``47a2c989``
``egs_port`` ``6_final.gds``    ``5be9ce46``
``egs_top`` synthesized         ``57c593fa``
``egs_top`` ``6_final.def``     ``c1690aaa``
``egs_top`` ``6_final.gds``     ``d3a06ac3``
=============================== ============

The run took 89 minutes (5,328 s) and ended with exit 0. Every
configuration gave SIGNOFF PASS under the release bars, the lock and the
record of runs/signoff.csv included.

.. code-block:: text

   SIGNOFF PASS egs_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS egs_port_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top_1000: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS: 18 passed, 2 open, 0 failed
   OWN CHECKS: 18 passed, 2 open, 0 failed
   VIEWS CHECK PASS

The own checks of each grade passed every check but the two rows of
signoff/pending, the floorplan orientation item of one descriptor bank on
the placed and the routed top (run 025, section 3). Each check's failing
cases, the other grade's inputs among them, failed as expected.

The release run does not run CI's steps. CI's proof of the placed
partition (``make equiv-placed-port``) then stopped on an SLVT cell that
its job did not define; commit ``53cbad4`` adds the SLVT libraries to the
job, and the placed partition is proved equal to the RTL. No build output
changes with it.

2 DRC draws
===========

Sign-off's DRC deck runs on a draw of windows (36 of the partition's 144
and 172 of the top's 858). Besides draw 1 of the whole runs, draws 2 to 5
of the partition and 2 to 4 of the top ran on run 025's layout, which the
release run reproduced byte for byte (``signoff run ... --only drc --seed
N``). Every draw passed with no violation outside the rules that stock
blocks break too (16,770 markers in 10 rules in the partition, 194,292 in
17 rules in the top, not judged). The other windows were not run.
