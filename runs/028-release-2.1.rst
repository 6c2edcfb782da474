.. ============================================================================
.. 028-release-2.1.rst   Release 2.1 from a clean clone, DRC draws
.. ============================================================================

=================================================
Run 028: Release 2.1
=================================================

1 Release run
=============

A clean clone of commit ``76ed201``, with the lock folder beside it, ran
``make signoff SIGNOFF_FLAGS="--release -j 12"``. It synthesized and laid
out both levels against the 1.0 GHz constraints, ran the whole sign-off
of the four configurations under the release bars, the project's own
checks of both grades and the hand-off views. The netlists and the
partition's layout equal those of run 025 by sha256, and the top's layout
equals the step-by-step build of run 027.

=============================== ============
File                            sha256
=============================== ============
``egs_port`` synthesized        ``54d1c78f``
``egs_port`` ``6_final.def``    ``47a2c989``
``egs_port`` ``6_final.gds``    ``5be9ce46``
``egs_top`` synthesized         ``57c593fa``
``egs_top`` ``6_final.def``     ``8fd61cd8``
``egs_top`` ``6_final.gds``     ``abc74a2b``
=============================== ============

The run took 94 minutes and ended with exit 0. Every configuration gave
SIGNOFF PASS under the release bars, the lock and the record of
runs/signoff.csv (run 025's figures, within 2%) included, and the own
checks passed with signoff/pending empty.

.. code-block:: text

   SIGNOFF PASS egs_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS egs_port_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top_1000: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS: 20 passed, 0 open, 0 failed
   OWN CHECKS: 20 passed, 0 open, 0 failed
   VIEWS CHECK PASS

2 Figures against release 2.0
=============================

The partition's figures are run 025's at both grades. The top's moved as
below (sign-off and the own checks, run 025 against run 028).

=========================================== ================ ================
Top figure                                  Release 2.0      Release 2.1
=========================================== ================ ================
Setup, SS, 892.9 MHz and 1.0 GHz            +141.5, +21.5 ps +141.5, +21.5 ps
Hold, FF                                    +10.0 ps         +10.5 ps
Flat setup at 892.9 MHz and 1.0 GHz         +142.5, +22.5 ps +140.4, +20.4 ps
Flat hold                                   +9.9 ps          +8.7 ps
Clock arrival, worst port flop, SS and FF   24.6, 31.2 ps    33.7, 41.1 ps
Clock insertion, SS                         353 ps           357 ps
Power of the block, 892.9 MHz and 1.0 GHz   109.7, 122.3 mW  109.6, 122.2 mW
Drop, worst net, 892.9 MHz and 1.0 GHz      1.550%, 1.724%   1.548%, 1.721%
Own drop at 1.25 x, 892.9 MHz and 1.0 GHz   1.42%, 1.59%     1.41%, 1.58%
SLVT share, top and flat                    14.0%, 7.9%      11.2%, 7.1%
Cells after layout                          45,789           45,146
Wire length (sign-off)                      551,195 um       543,347 um
=========================================== ================ ================

The top's cells are 643 fewer and its SLVT cells 1,331 fewer, after the
repair and the closing swaps of the new placement; which paths gave them
up was not traced. The
clock arrival at the top's own flops moved later against the partitions'
(the top's flops 27.5 ps above the mean of all flops at the fast corner,
against 15.3 ps), so the worst port flop of the top now sits 41.1 ps from
the mean, 8.9 ps inside the 1000 grade's bar of 50 ps. Flat hold lost
1.2 ps and is +8.7 ps, on ``u_port1``'s descriptor write data into the
pool's write payload register.

3 DRC draws
===========

Sign-off's DRC deck runs on a draw of windows (172 of the top's 858).
Besides draw 1 of the whole runs, draws 2 to 4 of the top ran on the
same layout in the step-by-step build (``signoff run signoff/egs_top.toml
--only drc --seed N``). Every draw passed with no violation outside the
rules that stock blocks break too, which are not judged (195,947, 194,804,
194,878 and 197,115 markers in 17 rules for draws 1 to 4). The partition is
release 2.0's byte for byte, so its draws 1 to 5 of run 026 stand for it.
The other windows were not run.

4 Record
========

The release run's record check compared the top's figures with those of
run 025 in runs/signoff.csv, and every figure lay within 2%. The whole
sign-off runs of ``egs_top`` and ``egs_top_1000`` then ran again with
``--record`` on the same layout and renewed the top's rows of that file
(SIGNOFF PASS, 30 checks and the record renewed, at each grade). The
partition's rows are those of run 025, whose layout is the same.
