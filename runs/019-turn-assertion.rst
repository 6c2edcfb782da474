.. ============================================================================
.. 019-turn-assertion.rst   The turn rule of the pool banks as an assertion
.. ============================================================================

================================================
Run 019: The Turn Rule of the Pool Banks Checked
================================================

1 Cause
=======

Mutant 17 of the first draw at the top keeps port 3 first among the link
writes at next bank 6 after each grant of its own, and mutant 15 of the
second draw (``--seed 2``) never puts port 3 above the last read grant at
the same bank. Both survived every bench run since run 010.

.. code-block:: text

   survivor 17 (all): rtl/egs_pool_round_robin.sv:24:
     u_pool.g_bank[6].u_next_arbiter.u_write_arbiter.above_q[3] stuck at 1
   survivor 15 (all, --seed 2): rtl/egs_pool_round_robin.sv:28: bit 3 of
     '~(grant | (grant - WIDTH'(1)))' stuck at 0, in the logic of
     u_pool.g_bank[6].u_next_arbiter.u_read_arbiter.above_q

Each changes only which port a bank serves first, and so only the timing
of pool accesses. No pin shows the bank of an access, the allocator draws
the banks, and the interface bounds no wait at a bank, so the bench can
not see either (Karst-EGS Verification Plan, sections 9.5 and 9.7). The
rule that both break is stated in Karst-EGS Interface, section 8.1: ports
of one class take turns at a bank. No check read that rule.

2 Fix
=====

The round robin of the pool banks (``egs_pool_round_robin``, 40 instances
in the top, five at each bank) carries an assertion on each pair of
inputs, ``a_turn``: an input is not granted again while an input that
asked at its last grant still asks and has not been granted. It is
checked where the two grants lie up to four cycles apart, and it reads
only the arbiter's request and grant. The logic is unchanged: the top's
synthesized netlist has the same sha256 as before
(``b84e5a74...214eb1c9``), so both layouts are those of release 1.2.

A planted fault, ``next_bank_turn`` (``tests/cases/fault_top_turn.patch``),
applies the change of mutant 17 to next bank 6 alone through a parameter,
and the top's faults check requires ``+test=backlog`` to fail on it.

3 Runs
======

On a copy of the RTL outside the repository with each mutant applied to
its instance alone, the bench was built as sign-off builds it and all
twelve runs were run with bench seed 1.

============== ===================== =====================
Run            Mutant 17             Mutant 15
============== ===================== =====================
backlog        fails at 1,934 ns     fails at 2,183 ns
bist           passes                fails at 7,118 ns
calendar       fails at 1,739 ns     passes
contention     fails at 13,050 ns    fails at 2,779 ns
order          fails at 8,114 ns     fails at 8,480 ns
resets         fails at 4,381 ns     passes
stalls         passes                fails at 6,961 ns
other five     pass                  pass
============== ===================== =====================

Each failure is ``a_turn`` at that bank's arbiter. For mutant 17 the input
served again is port 3; for mutant 15 the input that waits is port 3. The
unmutated RTL passes all twelve runs.

The assertion costs bench time. The twelve runs took 42.9 s of CPU time
without it, 46.5 s with it and 49.1 s with a first form of four
properties a pair, each measured with three benches running side by side.
The single property was kept.

A whole top run on the layouts of release 1.2 with the first form passed
every check but ``levels``, which failed because the partition's report
predated the change of ``rtl/egs_pool_round_robin.sv``. Its faults check
passed 3 of 3 and its record check 44 of 44. The mutants check still
counts 17 as a survivor, since it builds its mutants from the RTL without
assertions.

4 Release 1.4
=============

A clean clone of commit ``dcb88e7`` ran ``make signoff SIGNOFF_FLAGS="--release
-j 12"`` in 38 minutes: synthesis and layout of both levels, the release
sign-off of the partition and then the top, ``make own-checks`` and
``make views``.

.. code-block:: text

   SIGNOFF PASS egs_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  faults       3 of 3 items passed, 94 s      (egs_top, next_bank_turn among them)
   PASS  record       44 of 44 items passed, 0 s     (egs_top)

Every own check passed, each with its failing case. The clone's
synthesized netlists and GDS equal those of release 1.3 by sha256 (top
GDS ``a5fc04eb...``, partition ``977a8822...``), so every layout figure is
that of runs 017 and 018, and the bench figures did not move. The first
mutant draw left the same survivors as in run 018 (top 17 and 91,
partition 28, 102 and 104), since the mutants check reads no assertion.
The bench's twelve runs took 31.7 s at the top and 40.6 s at the
partition, each with the other checks of its run sharing the machine
(walltime of the runs' logs, added up). Sign-off notes the partition's
figure as over the 40 s that it advises.
