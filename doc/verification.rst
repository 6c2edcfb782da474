.. ============================================================================
.. verification.rst   Bench runs, project scripts and sign-off
.. ============================================================================

==============================
Karst-EGS Verification Plan
==============================

Karst-EGS is verified at the ports of ``egs_top``. One self-checking
testbench (``egs_tb``) drives the four enqueue streams, consumes the four
dequeue streams under credit, and acts as AHB-Lite master and JTAG
controller. Its reference model (``egs_model``) follows Karst-EGS
Interface alone, not the RTL.
The partition is tested where it stands, inside the top, so the same
bench serves both levels. A second, smaller testbench places the partition
alone on the top's pool to check what only its pins show (section 1.1).
Assertions in the RTL cover the pool's ordering
rules, the turns at its banks and the calendar's invariants. Sign-off and the project's
scripts cover the rest.

1 Testbench
===========

The bench compares each descriptor on ``deqP_data`` with the reference
model. The scoreboard checks the items below in all runs.

- Each enqueued handle leaves exactly once, on the port it entered, with
  its meta, length, flow hash and level.
- Packets of one flow leave in arrival order, except where Karst-EGS
  Interface, section 5.6 leaves the order free.
- A port's descriptors leave in the order of its picks.
- No descriptor leaves without a credit.
- The picked packet is one that the model allows for that cycle.

The bench ends with BENCH PASS or BENCH FAIL as its last line and has a
watchdog. It reaches nothing inside ``dut``, writes no files and
overrides no parameter. All runs together must finish within 40 seconds,
because sign-off repeats them for netlists and mutants.

1.1 Partition testbench
-----------------------

A second testbench, ``egs_port_tb``, places one ``egs_port`` as ``dut`` on
the top's pool (``egs_pool`` with its 16 banks), wired as port 0 is wired
in ``egs_top``. The pool's other three ports are held idle, with no
enqueue, request or credit, and the pool leaves reset in the cycle that the
partition does. The bench drives port 0 at the pool's west and east edges
and the partition's registers over ``cfg_*`` (Karst-EGS Interface,
section 10). BIST start and scan are held at 0. Unlike the top's bench, it
sees every pin of the partition. It takes the enqueue word, flow hash,
classification and calendar of the reference model and the random source
of the stimulus package.

The thresholds are 1,024 bytes apart and every level shifts by 7, which
gives each bucket 128 bytes of count. Each packet takes a counter that no
earlier packet used, and its count is then its length. A round gives each
level eight packets: one at a random offset from the head, three at offset
0 and four at a random step of 1 to 5 past them. The levels are
interleaved. The packets are appended with no credit in hand, and one
credit for each is then returned at the pool's east edge. Four packets in a
bucket put two in one sub-list, and the bucket's first pop therefore sends
a next-pointer read.

The bench follows the head bucket of each level from reset, where it is
bucket 0, by the rotation rule of Karst-EGS Specification, section 2.4. Its
checks are listed below.

- Every ``pool_nrd_tag`` that the pool takes holds the level and bucket
  that the rule gives for the pop of the packet whose ID is read.
- Every descriptor of port 0 at the pool's east edge is the next one in the
  order that the rule gives, with its level, flow hash, meta, length and
  handle.
- Each round sends 16 next-pointer reads and drains within 3,000 cycles.
- ``cfg_ack`` follows each ``cfg_req`` by two cycles, and STATUS reads
  ready within 300 cycles of reset.

The bench has a watchdog of 40,000 cycles and follows the rules of
section 1. Its runs are listed below.

============================ ======== ========= ======== ==========
Run                          Rounds   Packets   Cycles   Wall time
============================ ======== ========= ======== ==========
``+test=rotation``           24       1,536     4,438    0.6 s
``+test=rotation +seed=2``   24       1,536     4,438    0.6 s
============================ ======== ========= ======== ==========

The partition's sign-off configuration lists the bench as an extra bench.
Its runs count for the coverage and mutants checks of ``egs_port``, but
sign-off does not count them at a release, where only ``egs_tb`` with the
partition inside the top binds. The top's sign-off does not run it.

With the bench added, sign-off's design, bench and coverage checks of the
partition pass. Lines stay at 99.4% and branches at 99.1%, the figures of
``egs_tb`` alone. The partition's mutant bench was rebuilt with this
testbench from sign-off's mutated partition. Both runs pass on the
unmutated partition, also from random starts, and the first run fails on
mutant 28 (section 9.5) and on 32 more of the 50 drawn mutants. Among them
are mutants 1, 7, 18, 23, 25, 27, 95 and 96 in the calendar. The whole
mutants check was not run again.

2 Bench runs
============

The runs are listed below with what each covers. The last column names
the findings of Karst-EGS Design Review.

+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| Run                    | Stimulus                                         | Checks                                           | Covers     |
+========================+==================================================+==================================================+============+
| ``+test=workload``     | Each port is offered an enqueue in two of three  | Scoreboard in full. Prints the slowest port's    | R1, R3,    |
|                        | cycles, with minimum frames and flows that cross | enqueue and dequeue rates over a steady window.  | R5, S3     |
|                        | levels. Credits return promptly.                 | Its activity is the power workload.              |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=latency``      | One port receives isolated packets with credit   | Each isolated packet raises ``deqP_valid`` at    | R4, S4     |
|                        | in hand while the other three run the workload.  | most 14 cycles after its west transfer, and each |            |
|                        | At least 1,000 packets. Then each port in turn   | descriptor of the second part at most 5 cycles   |            |
|                        | takes 16 packets with its credit withheld and is | after its credit. Prints both maxima.            |            |
|                        | sent one credit at a time, with the other ports  |                                                  |            |
|                        | idle.                                            |                                                  |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=resets``       | Each reset alone in mid-traffic. ``hresetn``     | No transfer is taken while the logic behind the  | R8, S2     |
|                        | between bridge request and acknowledge,          | port is in reset or initialising. Accesses get   |            |
|                        | ``rst_n`` with an access pending, ``trst_n``     | ERROR during a core reset, and the first access  |            |
|                        | with ``tck`` stopped. An enqueue offer, an       | afterwards is answered normally. The credit      |            |
|                        | AHB-Lite access and a JTAG access in the first   | count is 0 with return disabled until CREDIT is  |            |
|                        | cycle after each reset ends.                     | written.                                         |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=bist``         | BIST started over JTAG in mid-traffic, then      | The ports close at once. Done is set within      | R7, S2, S6 |
|                        | cleared, CREDIT written again and traffic        | 2,600 cycles and fail stays clear. Traffic after |            |
|                        | resumed. A second run ended by ``trst_n`` with   | the run passes the scoreboard.                   |            |
|                        | ``tck`` held still.                              |                                                  |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=stalls``       | Full offered load with credits withheld on two   | The ports with credit keep at least 666          | R6, S3, S5 |
|                        | and then three ports, at OCC_SCALE 0 and above.  | descriptors in 1,000 cycles. Stalled ports stop  |            |
|                        | Credits offered while return is disabled, and    | near 2,048 / 5. The count saturates at 255 and   |            |
|                        | more than 255 credits. A stalled port is then    | drops credits while disabled. The port over its  |            |
|                        | put over its occupancy limit with its ingress    | limit takes exactly three words, two in the west |            |
|                        | empty and offered eight words.                   | slice and one at the ingress head.               |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=backlog``      | One backlogged bucket on each port, all ports in | Each port dequeues at least 666 descriptors in   | R1, S5     |
|                        | step. Then all four ports fill the whole pool at | 1,000 cycles. The fill settles within 2,000      |            |
|                        | OCC_SCALE 7 with credits withheld, and each port | cycles with POOL_FREE at 16 or less, so every    |            |
|                        | in turn drains its bucket with the other ports   | descriptor freed into a bank's list is handed    |            |
|                        | holding their credits.                           | out again. A port alone sends at least 56        |            |
|                        |                                                  | descriptors in the 64 cycles from its first.     |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=order``        | The cases of Karst-EGS Interface, section 8, one | Scoreboard in full, with the order left free     | R2, R3,    |
|                        | at a time: pop and append on a one-entry         | where the interface says so.                     | R5, S1, S3 |
|                        | sub-list, in every level and bucket with the     |                                                  |            |
|                        | append from the cycle before the pop to two      |                                                  |            |
|                        | cycles after it, append in a rotation cycle at   |                                                  |            |
|                        | seven distances and offsets, aging decay and     |                                                  |            |
|                        | threshold writes on a live flow, descriptors     |                                                  |            |
|                        | crowded on few banks, back-to-back packets of    |                                                  |            |
|                        | one flow.                                        |                                                  |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=registers``    | All registers of the top and of each port over   | Reset values, read and write, writes to          |            |
|                        | AHB-Lite, and each TAP instruction.              | read-only registers ignored, ERROR for a wrong   |            |
|                        |                                                  | size, a misaligned address or an address outside |            |
|                        |                                                  | the map, zero-wait OKAY for IDLE and BUSY.       |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=counter_bank`` | All packets on different words of one counter    | At least 500 enqueues in 1,000 cycles and no     |            |
|                        | bank.                                            | packet lost.                                     |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=calendar``     | Every level and bucket filled, then rotations    | Scoreboard in full. Each level serves its        | R2, R5, S2 |
|                        | from every head. A count of 6,400 bytes on       | buckets in rotation order, every threshold edge  |            |
|                        | counter word 256 of each port, AGING at interval | selects the level the interface gives, the probe |            |
|                        | 3, and a probe packet of that flow 640 cycles    | still finds its count whole (the sweep has not   |            |
|                        | later. Threshold writes on counts with low bits  | reached its word), the credit count stays 0      |            |
|                        | set, aging down to zero, aging intervals of 1, 3 | until CREDIT is written, and the slowest port    |            |
|                        | and 5, a core reset with every bucket full, and  | takes at least 666 per 1,000 cycles at interval  |            |
|                        | credits returned before the first CREDIT write.  | 5 under full load.                               |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=contention``   | Sixteen rounds with bench seed 2, each port in   | Scoreboard in full, the strict priority of level |            |
|                        | turn the victim. The other three ports build a   | 0 over level 7 among its checks, and every port  |            |
|                        | backlog of 300 packets of one flow in level 7    | drains after each round.                         |            |
|                        | and then send it at full rate. The victim takes  |                                                  |            |
|                        | frames at full rate, half of them of its own     |                                                  |            |
|                        | backlog flow and half short frames of new flows  |                                                  |            |
|                        | in level 0, and gets one credit for each short   |                                                  |            |
|                        | frame taken, eight frames behind.                |                                                  |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=bist_length``  | Six BIST runs in a row over JTAG with the ports  | Every read finds the done bits of the four port  |            |
|                        | closed. Each run reads BIST_STATUS over AHB-Lite | engines all clear or all set. No engine is done  |            |
|                        | back to back from cycle 2,520 after the start,   | before 2,560 cycles, the ten accesses of March   |            |
|                        | three cycles later than the run before.          | C- to each of 256 words. All five engines are    |            |
|                        |                                                  | done within 2,600 cycles, with 40 more for the   |            |
|                        |                                                  | last read, and fail stays clear.                 |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+

3 Figures
=========

The bench prints the figures below as FIGURE lines, and sign-off holds
them to the goals of the top's limits.

======================= =========== ============================== ========
FIGURE line             Run         Sign-off figure                Goal
======================= =========== ============================== ========
enq_rate_permille       workload    bench_enq_rate_permille        >= 666
deq_rate_permille       workload    bench_deq_rate_permille        >= 666
empty_latency_cycles    latency     bench_empty_latency_cycles     <= 14
======================= =========== ============================== ========

Sign-off takes a figure from the workload run, or else from the first run
that prints it. The latency figure is therefore printed by the latency run
alone, and the other runs check their rates by assertion.

4 Assertions
============

The RTL carries the assertions below. They are stripped for synthesis.

=========================== ================================================
Unit                        Assertion
=========================== ================================================
pool                        no cycle reads and writes one next entry
pool                        allocated equals queued plus in flight
pool                        no ID is handed out while a free-list access to
                            its next entry is pending
pool arbiters               inputs of one class take turns: an input is not
                            granted again, within four cycles of its last
                            grant, while an input that asked at that grant
                            still asks and has not been granted
calendar                    a sub-list is popped again no later than the
                            cycle after its response arrives
partition and top edges     no ready or valid while the logic behind the
                            port is in reset
bridge                      request and acknowledge alternate
=========================== ================================================

5 Project scripts
=================

The project's scripts cover what sign-off does not measure. They are
listed below. Each must be seen to fail once on a bad input before its
pass counts, and a script that can not run fails.

+------------------------+----------------------------------------------------------------+----------------+
| Script                 | Checks                                                         | Runs in        |
+========================+================================================================+================+
| Floorplan and scan     | Run by ``make check-floorplan`` on the placed design and the   | CI             |
| check                  | flow's settings. Utilization, keep-outs and channels, pin      |                |
|                        | sides, macro orientation, routing layers and scan chains       |                |
|                        | (count, length, one clock each, all flops chained, no chain    |                |
|                        | ending on a synchroniser's first stage), against Karst-EGS     |                |
|                        | Specification, sections 7.1 and 8.                             |                |
+------------------------+----------------------------------------------------------------+----------------+
| Shift simulation       | Shifts a pattern through each of the 34 chains of the routed   | make signoff   |
|                        | netlists with ``scan_en`` and ``test_mode`` high, and compares |                |
|                        | it at ``scan_out`` allowing for one inversion a flop.          |                |
+------------------------+----------------------------------------------------------------+----------------+
| Reset simulation       | A short four-state simulation of the final netlist with        | make signoff   |
|                        | ``tck`` stopped. After each reset, no control output           |                |
|                        | (``enqP_ready``, ``deqP_valid``, ``ahb_hreadyout``,            |                |
|                        | ``ahb_hresp``) is unknown.                                     |                |
+------------------------+----------------------------------------------------------------+----------------+
| Flat timing            | Both levels' final netlists with their parasitics in one       | make signoff   |
|                        | timing session. Setup and hold slack are not negative in any   |                |
|                        | mode at SS and FF.                                             |                |
+------------------------+----------------------------------------------------------------+----------------+
| Clock skew across      | Compares the mean clock arrival at a partition's port          | make signoff   |
| levels                 | registers with that at the top registers they exchange data    |                |
|                        | with, against the bound of Karst-EGS Specification, section    |                |
|                        | 6.1. Records the insertion delay of each level.                |                |
+------------------------+----------------------------------------------------------------+----------------+
| IR at specification    | Static drop of each rail, both levels added, at 1.25 times the | make signoff   |
| figures                | workload's power with the SRAM figures of Karst-EGS            |                |
|                        | Specification, section 9.3, against the limit of section 9.2.  |                |
+------------------------+----------------------------------------------------------------+----------------+
| SLVT share             | SLVT cells are at most 28% of the cells of each level and of   | make signoff   |
|                        | the block.                                                     |                |
+------------------------+----------------------------------------------------------------+----------------+
| Cell count             | Cells of each synthesis against the estimates of 22,000 and    | each synthesis |
|                        | 15,000, written to the runs table.                             |                |
+------------------------+----------------------------------------------------------------+----------------+

5.1 Memory BIST of the routed netlists
--------------------------------------

``make bist-final`` runs memory BIST on the routed netlists in the
simulator, with the kit's cell models and the testbench's SRAM models.
The top netlist, with the partition netlist in its four instances, is
driven only at its pins. Start is set and BIST_STATUS is read over JTAG,
and each engine's done cycle is then found exactly by further runs that
read the status once. The partition netlist also runs alone, at its BIST
pins. A monitor on each macro's pins checks that every bank receives the
March elements listed in the engine's RTL, each over all 256 words. A run
fails if an engine reports a failure, is not done within 2,600 cycles or
gives an unknown status bit. ``make bist-final-cases`` must fail on
copies of the SRAM models with a stuck bit or an unknown read.

6 Sign-off
==========

The ``signoff`` command judges each level with its configuration in
signoff/, the partition first. The project writes no copy, wrapper or
test of its checks. The groups are listed below with what they cover in
this design.

========== ==================================================================
Group      Covers here
========== ==================================================================
function   the bench runs on RTL, both netlists from three random starts and
           from all ones (memory BIST on the final netlist among them),
           coverage from RTL freeze, mutants
logic      size, equivalence with synthesis and with the RTL, structure,
           the crossings of Karst-EGS Specification, section 6.4
timing     setup, hold, port budgets, clocks, slew, capacitance and fanout
           in ``func``, ``bist`` and ``shift`` at the slow and fast corners,
           with extracted parasitics and 5% OCV
layout     placement, macros, grid, routing, power of the workload and the
           static drop (0.5% partition, 1.9% top)
decks      DRC and LVS of the GDS
project    lock, the goals of section 3, the partition's pass at the top,
           the runs table
========== ==================================================================

A level is signed off when a whole run ends with SIGNOFF PASS. Each miss
stands in signoff/pending with its figure until it is fixed.

7 Continuous integration
========================

``make ci`` runs on each landing and aims at 20 minutes. It runs the
steps below and fails if any fails.

- Sign-off of lock, design and bench for each level, and mutants once the
  bench passes. Coverage joins at RTL freeze.
- The partition's flow through global placement, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply.
- Equivalence checking of the placed partition's netlist against the RTL.
- The floorplan and scan check.
- Early sign-off of the placed partition and of the top's synthesized
  netlist.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs
sign-off at each level and the scripts of section 5. It runs outside CI.

8 Status
========

The results of run 019, the release sign-off of commit ``dcb88e7``
(release 1.4), are listed below. Those of the ECO of release 1.5 stand in
section 10.3. The partition's mutants with its extra bench and the second
draw come from run 018, whose RTL differs only by the turn assertion,
which the mutants check does not read, and whose bench and layouts are
the same.

=============================================== ==============================
Item                                            Result (run 019)
=============================================== ==============================
Bench runs on RTL                               12 of 12 pass at each level
Partition testbench runs                        2 of 2 pass
Gate-level runs, both netlists, four starts     24 of 24 at each level
Coverage, lines and branches                    99.4%, 99.1% partition;
                                                97.3%, 94.1% top
Mutants, all and control, release bars          29/30, 18/20 partition;
                                                29/30, 19/20 top
Mutants of the partition with its extra bench   30/30, 18/20
Mutants of the second draw (``--seed 2``)       29/30, 17/20 partition;
                                                29/30, 19/20 top (9.7)
Planted faults (sign-off's faults check)        3 of 3 partition, 3 of 3 top
Project scripts, with their failing inputs      pass
Sign-off of ``egs_port``                        SIGNOFF PASS, release bars
Sign-off of ``egs_top``                         SIGNOFF PASS, release bars
=============================================== ==============================

9 Mutants
=========

9.1 Method
----------

Sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic at each level, and a mutant counts as caught when a bench
run fails or hangs. The partition is judged with the same bench, standing
inside the top, and outside a release also with the partition testbench
(section 1.1). The survivors of run 010 and run 013 were each applied by
hand to a copy of the RTL outside the repository, on the named instance
only, and the bench was built and run on that copy as sign-off builds it,
or the mutant was run on sign-off's mutant bench rebuilt with the new
bench. The whole mutants check of both levels then ran in runs 016 and
017 with the bench of release 1.1, and in run 018 with that of release
1.3, and in the release run of run 019. Each left the top's 17 and 91 and
the partition's 28, 102 and 104 at the release, and the partition's
whole runs without the release bars caught 28 with the partition testbench (runs 016 and 018). Both levels run
the same twelve runs of ``egs_tb``. Their run times add up to between 28
and 41 s, as the load of the machine varies: 31.7 s at the top and 40.6 s
at the partition in the release sign-off of run 019, with the turn
assertion of section 9.5, 34.2 s and 34.8 s in that of run 018, 28.6 s
and 32.7 s in run 018's whole runs with ``--record``, 30.1 s at the top in
the release sign-off of run 017 (bench of release 1.2), and 29.0 s for a
bench check of that bench at the top alone on an idle machine. Sign-off
advises 40 s at most, and the partition's release run of run 019 went
0.6 s over.

9.2 Mutants proved equivalent
-----------------------------

Sign-off proved two control mutants of the top equivalent and drew others
in their place. The arguments are given below.

Mutant 103 clears the write flag of the register bus of port 1
(``bus_we`` in the port registers) in every cycle without a request, where
the RTL holds it. The flag is read only together with the registered
request, to decide a write and to return zero read data on a write. The
registered request is high only in the cycle after a request, and in that
cycle the flag holds the value of ``cfg_we`` captured at the same edge, in
the mutant as in the RTL. Every register write, read and acknowledge is
therefore unchanged.

Mutant 104 forces the match of the RUN item in the update of
``drain_count`` in the BIST engine of port 1. In DRAIN both items then
match, and the DRAIN item still decides, because it is the outer
multiplexer of the update. In IDLE the load condition of the RUN item is
false (element 0), so the counter holds. In FINISHED the condition is true
(element 5 at address 255), and the counter is loaded with 3. The counter
is read only in DRAIN, and FINISHED is left only through the engine's
reset when start is cleared or ``rst_n`` is asserted, which clears the
counter first. Done, fail and every macro access keep their timing.

9.3 Survivors
-------------

The survivors of runs 010 and 013 are listed below with the run that now
catches each one, or the section that gives the argument or the reason for
a miss. Every catch of the top was confirmed by the whole mutants checks
of runs 016 and 017, and the catch of 28 by the partition's mutants run without the
release bars.

========= ====== ======= ===================================================== ================================
Level     Number Draw    Change                                                Result
========= ====== ======= ===================================================== ================================
egs_port  28     all     level 2 sees the bucket before the head as occupied   caught by ``egs_port_tb``,
                                                                               ``+test=rotation`` (section 9.5)
egs_port  102    control pop-turn sub-list of level 7, bucket 1 always valid   equivalent, section 9.4
egs_port  104    control head gate of level 0, bucket 4, sub-list 2 not        equivalent, section 9.4
                         opened by the scheduler reset
egs_top   9      all     port 2 read hold compares the skid link ID without    caught by ``+test=contention``
                         bit 0                                                 (section 9.5)
egs_top   17     all     next bank 6 keeps port 3 first among link writes      miss at the pins; caught by the
                                                                               turn assertion (section 9.5)
egs_top   21     all     port 3 free queue ignores the read count of entry 1   caught by ``+test=contention``
                         at its head and waits on it elsewhere                 with bench seed 2 (section 9.5)
egs_top   91     control pop-turn sub-list of port 3, level 3, bucket 4        equivalent, section 9.4
                         always valid
egs_top   100    control port 3 free queue reads a count of 2 or 3 in entry    caught by ``+test=contention``
                         2 as 0 or 1                                           with bench seed 2 (section 9.5)
egs_top   107    control port 2 BIST engine ends DRAIN after one cycle, so     caught by ``+test=bist_length``
                         done rises three cycles early                         (runs 3 and 4)
egs_top   112    control port 1 output queue never reads a bank in the cycle   caught by ``+test=latency``,
                         of the pick                                           section 9.6
========= ====== ======= ===================================================== ================================

On mutant 107, run 3 of ``+test=bist_length`` reports that one read of
BIST_STATUS finds the port engines done as 0100, with the port 2 engine
done and the others not.

9.4 Equivalent survivors
------------------------

Mutants 102 and 91 force the valid flag of a bucket's pop-turn sub-list.
Appends and pops take the three sub-lists of a bucket in the same turn, so
the oldest packet of a bucket that holds any is always in the sub-list of
its pop turn, and the flag is set exactly when the bucket holds a packet.
A bucket pops only when its level is the one served and the bucket is the
level's head, and the head of a level that holds packets is always a
bucket that holds packets. The forced flag can therefore only matter for an
empty head bucket of a served level, which never occurs. No output of the
partition or of the top can differ.

Mutant 104 leaves one sub-list's head register holding its old value
through the scheduler reset, where the RTL loads it with a value that is
not used either. The head register has no reset, and it is read only while
its sub-list is valid. The reset clears the valid flag, and the first
append afterwards writes head and tail together, so the value held over
the reset is never read. Note that the mutant breaks the rule of Karst-EGS
Specification, section 6.3, that every clock gate in front of scheduler
state has the scheduler reset in its enable, but no output can show it.

9.5 Misses and the contention run
---------------------------------

Mutant 28 moves the head of level 2 one bucket back when the level's last
packet leaves, where the RTL keeps it. The next packet appended to the
empty level sets the head to its own bucket, and the order of every later
pick is the same as on the RTL. Only the bucket in ``pool_nrd_tag``
changes, which the top returns unchanged in ``pool_nrsp_tag`` and never
shows at its ports. On a mutated copy the calendar run moved the head this
way 634 times, and the enqueue and dequeue traces of the calendar, order,
backlog and workload runs were the same cycle for cycle as on the RTL. The
mutant differs from the RTL only at the partition's pins, which
``egs_tb`` can't see from the top. The partition testbench (section 1.1)
sees them. On the mutant, ``+test=rotation`` reports in its second round
that a pop of level 2 carries bucket 5 where the rule gives bucket 0, and
ends with BENCH FAIL. ``+test=rotation +seed=2`` fails in the same round.

The read hold keeps the next-pointer read of X off the pins while the link
write next[X] waits in the second entry of the partition's link request
buffer. Mutant 9 compares the IDs there without bit 0. For an odd X the
read then leaves early and returns the old next word, and for an even X
the read of X + 1 is held for a write that never comes. The hold is
reached when a pop takes the oldest packet of a bucket just after a
fourth packet was appended behind it, while the pool's link-write lane of
the port is full. ``+test=contention`` builds this case on each port in
turn (section 2). The level 0 bucket of the victim port stays a few
packets deep, so pops meet appends, and the appends to its backlog keep
its link-write lanes full while the other ports keep the next banks busy.
In the top's bench check the run takes 5.8 s of CPU time, of 33.2 s for
all twelve runs, and in the partition's check 4.7 s of 23.9 s for eleven.

The events below were counted for mutants 9, 21 and 100 on a copy of the
RTL outside the repository, with counters added and no other change, in
the run as the run list gives it.

=================================================== ====== ====== ====== ======
Event in ``+test=contention``                       Port 0 Port 1 Port 2 Port 3
=================================================== ====== ====== ====== ======
pops with a next-pointer read                        3,940  3,940  3,975  3,911
pops whose read is held for a link write                24     20     23     21
held with the write in the second entry, X odd           6      4      2      5
X + 1 popped with the write of even X there              0      0      0      1
dequeue reads while the ID's read waits on a link       26     22     28     31
the same, into entry 1 of the free queue                 6      7      5      9
the same, into entry 2, two or more reads queued         2      1      0      1
=================================================== ====== ====== ====== ======

On the mutant the run fails at cycle 8,038 with
``port 2 cycle 8038: descriptor f0b815204000200c has a handle that is not
queued (lost, duplicate or foreign)``. With bench seeds 1, 4 and 5 it
fails as well, between cycles 3,582 and 12,270, and with seed 3 it passes.

Mutant 17 keeps port 3 first among the link writes at next bank 6 after
each grant of its own. It differs from the round robin only in a cycle
right after such a grant, when the next write in port 3's lane is again
for bank 6 and another port's link write waits there. That write is then
served a cycle or more later, which reaches the pins only if its lane fills
and holds back the partition's appends. The bank of a link write is that
of the tail descriptor's ID, which the allocator draws pseudo-randomly
(Karst-EGS Specification, section 3.1) and which no pin shows, so the
testbench can not aim a port's writes at one bank. On a copy of the RTL
that counts these cycles, the eleven runs together give 40 of them at
bank 6 for port 3, 21 in the backlog run against 482 link writes granted
at that bank. The other 31 pairs of bank and port give 16 to 45 each.

The interface bounds no wait of a link write. A promise on each port's
share under the same load was considered and measured on the backlog run,
in which every port is offered the same traffic. The RTL's ports send 742
to 762 descriptors in 1,000 cycles and the mutant's 727 to 760, with port 3
at 738. The same change applied by hand to the copy gives these figures
exactly at bank 6 for port 3, and 745 to 760 at bank 0 for port 0 and 737
to 762 at bank 3 for port 2. The spread of the RTL itself is
as large as the effect, so no bound that the design is built to keep
separates them, and the mutant stays a miss at the pins.

The rule that the mutant breaks is stated in Karst-EGS Interface, section
8.1: ports of one class take turns at a bank. The round robin
(``egs_pool_round_robin``) now carries an assertion of it on each pair of
inputs, ``a_turn``: an input is not granted again while an input that
asked at its last grant still asks and has not been granted, where the two
grants lie up to four cycles apart. It reads only the arbiter's request
and grant, so it holds in every one of the 40 arbiters whatever their
class logic. All twelve runs pass with it at the top, and the top's
synthesized netlist is the same file as without it. On a copy of the RTL
outside the repository with mutant 17 applied to its instance alone, the
assertion fails in five of the twelve runs: backlog at 1,934 ns (port 3
served again while port 0 waits), calendar at 1,739 ns, resets at
4,381 ns, order at 8,114 ns and contention at 13,050 ns. The same copy
with mutant 15 (section 9.7) fails it in backlog at 2,183 ns, contention
at 2,779 ns, stalls at 6,961 ns, bist at 7,118 ns and order at 8,480 ns,
each time with port 3 the input that waits. Sign-off's faults check holds
the case as ``next_bank_turn`` (``tests/cases/fault_top_turn.patch``, the
change of mutant 17 at next bank 6 alone), which must fail
``+test=backlog``, and it does (run 019).

Sign-off's mutants check builds its mutants from the RTL as Yosys reads
it, without assertions, so it still counts 17 and 15 as survivors: only
the bench's pins judge them there.

Mutants 21 and 100 let port 3 free a dequeued ID X before every
next-pointer read that the port had queued at its dequeue read is served.
This matters only when the read of next[X] still waits in the pool's read
queue for the port's own link write next[X] = W, which a full link-write
lane keeps from its head. X then finds the stash of its bank full and is
pushed on the bank's free list, and a later push writes next[X] for the
list. When the port's link write next[X] = W reaches the bank after that,
the list links to W, and a later pop of the list hands out descriptors
that are still queued. ``+test=contention`` reaches this window with the same
stimulus as for mutant 9, while the other ports fill the stashes. The
table above gives how often. Entry 1 of the free queue is the window of
mutant 21, and entry 2 with two reads or more queued that of mutant 100.
The free lists make 12,736 writes in the run.

On a copy with the change of mutant 21 on all four ports, an earlier form
of the run, which differs in the credits at the start of each round, made
the free list's own assertion fail with each of bench seeds 1 to 4,
between 3,520 and 16,704 ns, when a pop read a next word that names
another bank. Without assertions, seed 1 of that copy passed the bench and
seed 2 failed. The same change of mutant 100 made the assertion fail with
one of the four seeds.

On the mutants themselves the run as listed, with bench seed 2, fails on
both. Mutant 21 fails at cycle 15,633 with ``port 2 cycle 15633:
descriptor ee2db02040004340 has a handle that is not queued (lost,
duplicate or foreign)``. Mutant 100 fails at cycle 7,076 with ``port 1
cycle 7076: level 7 served while level 0 held handle 001e7a since cycle
7035``, which is the scoreboard's check of strict priority, and no other
check fails. The delay behind it was not traced to a bank access. The catch depends on the seed. With bench seeds 1 to 4 the run
fails on mutant 21 with seeds 2 and 3 and on mutant 100 with seeds 1 and
2, and it passes on each with the other two. The unmutated RTL passes the
run with seeds 1 to 4, and with seed 2 it also passes when the model's
allowance from the west transfer to the bucket is cut from 20 to 14
cycles. Mutant 21 also delays the free of IDs in the other entries, which
changes only timing.

9.6 Credit round trip
---------------------

The latency run ends with a credit round trip on each port in turn, which
checks the bound of Karst-EGS Interface, section 3.4. The port takes 16
packets with its credit withheld, and 16 cycles after the last one it is
sent one credit, then another in each cycle in which a descriptor leaves.
Every pick therefore meets an empty output queue and a descriptor already
in its bank, and is read from the bank in the cycle that the top takes it.
In the sign-off runs of both levels on the RTL, all 64 descriptors left
exactly 5 cycles after their credits, and the run prints the worst as
``FIGURE credit_latency_cycles 5``. The bound has no margin and needs none,
because with the other ports idle and no write of the port still queued,
nothing on the path can make the pick wait. The round trips add 543 cycles
to the 11,532 of the run.

Mutant 112 holds each of these picks of port 1 for a cycle in the output
queue, and the run fails on all 16 of its descriptors, the first with the
line below.

.. code-block:: text

   BENCH FAIL port 1 cycle 11728: descriptor left 6 cycles after its credit, limit 5

The same change applied by hand to a copy of the RTL on port 0, 2 or 3
failed the run in the same way on that port.

9.7 Second draw
---------------

Sign-off's mutants check was run at both levels with ``--seed 2``, which
draws another 50 mutants a level, to probe the bench (run 018). On the
bench of release 1.2 it left five survivors at the top and eight at the
partition, where mutant 1 was also caught only by the partition testbench.
Both levels still passed the bars (top 28 of 30 and 17 of 20, partition
26 of 30 and 16 of 20 with both benches). The runs of section 2 were
extended for them, and the same draw run again on the new bench gives the
results below.

========= ====== ======= ===================================================== ================================
Level     Number Draw    Change                                                Result
========= ====== ======= ===================================================== ================================
egs_top   15     all     next bank 6 never puts port 3 above the last read     miss at the pins; caught by the
                         grant                                                 turn assertion (section 9.5)
egs_top   27     all     port 2 takes an odd aging interval one cycle short    caught by ``+test=calendar``
egs_top   91     control the free list of bank 3 never becomes valid           caught by ``+test=backlog``
egs_top   97     control port 3 next-pointer reads never ask in the cycle      caught by ``+test=backlog``
                         they are taken
egs_top   106    control port 0 releases a held next-pointer read on any       miss, see below
                         link write taken
egs_port  1      all     level 3 never sees a one-entry head sub-list          caught by ``+test=order``
egs_port  3      all     the allocation queue writes its last entry on a take  equivalent, see below
                         without a push
egs_port  7      all     a head register of level 7 clocked on the falling     caught by ``+test=order``
                         edge
egs_port  10     all     BIST runs every March element downwards               caught by ``+test=bist_length``
egs_port  17     all     level 0 takes offsets from 1 as ahead of the target   caught by ``+test=order``
                         bucket in a rotation cycle, where the rule says 3
egs_port  90     control level 7 never targets offset 7                        equivalent, see below
egs_port  96     control a next-pointer read moved from the skid entry to      not reached, see below
                         the head stays held
egs_port  101    control BIST never sets fail on a mismatch                    miss, see below
egs_port  109    control the ingress takes a second word while blocked         caught by ``+test=stalls``
========= ====== ======= ===================================================== ================================

The failing lines are these. Mutant 27 fails at cycle 10,132 with a probe
of port 2 at level 3 where level 6 is expected, 91 with POOL_FREE at 207
after the whole-pool fill (limit 16), 97 with 48 descriptors of port 3 in
64 cycles (at least 56), 1 and 7 with descriptors that are not queued or
leave out of bucket order, 17 with a flow's second packet ahead of its
first, 10 with the port engines done 2,535 cycles after the start (not
before 2,560), and 109 with four words taken over the occupancy limit
where three are expected.

Mutant 3 writes the pin value ``pool_alloc_id`` into the entry at the
old count on a take without a push. After the take that entry lies outside
the queue, the shift reads an entry only below the count, and an entry
rejoins the queue only when a push writes it. Entry 0 with the count at 0
reaches only the lookup register, which takes a packet only with an ID
valid and is written again by the next packet. No pin can differ.

Mutant 90 removes offset 7 from the targets of level 7. The classifier
saturates every offset at 5 with six buckets (Karst-EGS Specification,
section 2.3), and every use of the target is gated by an append, so the
change is never reached.

Mutant 96 differs from the RTL only when a next-pointer read waits at the
partition's pins with ``pool_nrd_ready`` low and a second read stands in
the skid entry. That ready falls only when the pool's read queue of three
for the port is full, so a fourth unserved read must be at the pins and a
fifth in the skid. On a copy of the RTL with counters, outside the
repository, no run of the twelve (and the contention run with bench seeds
1 to 9) offered a read with that ready low. Where the state is reached,
the read waits for a link write that never comes and the port stops, which
the drain checks would show.

Mutant 101 cuts the mismatch term from the BIST fail flag. With the
fault-free memories of the bench, the engine never reads a value other
than the one written: element 0 writes every word before any read, and
the engine is the only user of the banks while it runs. The copy with
counters saw 1,280 compares per engine per run and no mismatch after
reset. Only a faulty macro shows this mutant, and the bench builds none.
Sign-off's faults check plants a stuck bit in the counter banks' model
(``tests/cases/fault_port_stuck_bit.patch``), and ``+test=bist`` then
fails with the fail bits of the four port engines set, so the fail path
itself is exercised there, though not by the mutants check.

Mutant 15 is of the kind of mutant 17 (section 9.5). Port 3 loses a
next-pointer read at bank 6 whenever another port at or below the last
grant asks in the same cycle. The copy with counters gave port 3 at most
4 cycles of wait at the bank, against 2 on the RTL, and 112 cycles of wait
in all in the contention run against 49. A port alone never meets it, and
with all ports in step the backlog rates of the RTL spread from 742 to 762
per 1,000 cycles, while the mutant's port 3 sends 746. The bank of a read
can't be aimed from the pins, so the mutant stays a miss at the pins. The
turn assertion of section 9.5 catches it on a copy of the RTL in five runs,
and sign-off's mutants check, which reads no assertion, counts it as a
survivor.

Mutant 106 releases port 0's read of ``next[X]`` when any link write is
taken. The read is held only while the link write to X stands in the
partition's link-write buffer, and it differs only when that write is the
second entry. Taking the head then moves the write to X to the head in the
same cycle, so the read and the write reach the pins together, never the
read first, and the pool's read queue takes the write's data as in
Karst-EGS Specification, section 3.2. Only timing changes: with bench seed
2 the traces of the contention run first differ at cycle 5,715, where port
0 sends a descriptor two cycles earlier. No bound of the interface limits
how early a descriptor may leave, so the mutant stays a miss.

10 ECO aging_floor
==================

Release 1.5 adds the ECO ``aging_floor`` to release 1.4: a written AGING
interval of 1 to 4 is stored as 5 (Karst-EGS Interface, section 3.1). The
release's RTL and testbench stay as they are, and the ECO's changes are
patches in ``eco/aging_floor/`` that make applies to a copy under
``build/eco/aging_floor``. The ECO's sign-off configurations read that
copy, so every check of section 6 runs on the patched RTL and bench.

10.1 Changed runs
-----------------

The patch changes the reference model and the runs below. The model
stores a written interval of 1 to 4 as 5 and times every sweep from the
stored interval.

+------------------------+--------------------------------------------------+--------------------------------------------------+
| Run                    | Change                                           | Check                                            |
+========================+==================================================+==================================================+
| ``+test=registers``    | Nine writes of interval and decay shift to every | Each reads back with its shift: 1, 2, 3 and 4 as |
|                        | port's AGING: 0, 1, 65,535, 2, 0xA5C3, 3, 5, 0   | 5, the others as written, bits 31:21 as 0. Each  |
|                        | and 4, every other one with bits 31:21 set.      | 1 to 4 follows a value other than 5.             |
+------------------------+--------------------------------------------------+--------------------------------------------------+
| ``+test=calendar``     | The probe packet is sent 1,152 cycles after the  | The probe still finds its count whole, and the   |
|                        | write of interval 3 (256 words at the stored 5,  | slowest port takes at least 666 per 1,000 cycles |
|                        | less 128). The decay to zero writes 5 and waits  | at written intervals 1 and 3, each in a window   |
|                        | 5,600 cycles. Intervals 1 and 3 are measured in  | of 1,500 cycles.                                 |
|                        | windows of 1,500 cycles.                         |                                                  |
+------------------------+--------------------------------------------------+--------------------------------------------------+
| ``+test=order``        | Port 1 still writes 3, which is stored as 5.     | The model expects the sweep at 5.                |
+------------------------+--------------------------------------------------+--------------------------------------------------+

On the RTL of release 1.4 with the patched bench, the register, calendar
and order runs fail. With a written 4 stored as 4 (``aging_four_kept``,
the faults check of both ECO configurations) the register run fails on
every port and the other runs pass.

10.2 Sign-off of the ECO
------------------------

``signoff/egs_port_aging_floor.toml`` and
``signoff/egs_top_aging_floor.toml`` include the locked limits of their
level and the common settings of the release's configurations. Their
reference netlist is the patched RTL synthesized with the release's
script. Beyond the checks of section 6 they hold the layout to release
1.4's with ``[frozen]`` and set the goals below.

=============================================== ============== ===========
Goal                                            Bound          Run 020
=============================================== ============== ===========
Cells added to the partition                    at most 40     11
Cells of the partition moved                    0              0
Cells added to the top                          0              0
Enqueue rate at written interval 1, paced       at least 666   666
Enqueue rate at written interval 3, paced       at least 666   666
=============================================== ============== ===========

The top's frozen start is the release's routed netlist, because sign-off
refuses a start DEF whose content equals the final one, and the top's DEF
is release 1.4's file. Its layout items rest on two comparisons of the ECO
top stage: the DEF byte for byte with release 1.4's (run 020, section 5),
and the GDS cell by cell on every layer with release 1.4's, with the
partition's cell against the ECO partition's GDS (``eco/top_gds.py``, run
021, section 2). ``make check-eco-top-gds-cases`` shows the GDS
comparison failing on a damaged copy of the ECO top's GDS.

10.3 Status
-----------

The results of run 020, the whole sign-off runs of both ECO
configurations on the patched copy, are listed below.

=============================================== ==============================
Item                                            Result (run 020)
=============================================== ==============================
Bench runs on RTL                               12 of 12 pass at each level
Partition testbench runs                        2 of 2 pass
Gate-level runs, both netlists, four starts     24 of 24 at each level
Coverage, lines and branches                    99.4%, 99.1% partition;
                                                97.3%, 94.1% top
Mutants, all and control, release bars          28/30, 18/20 partition;
                                                29/30, 19/20 top
Planted fault ``aging_four_kept``               caught at both levels
Sign-off of ``egs_port_aging_floor``            SIGNOFF PASS
Sign-off of ``egs_top_aging_floor``             SIGNOFF PASS
=============================================== ==============================

The partition's new survivor is mutant 24, which leaves
``lookup_after_aging`` at 0, so that a packet that waited behind a sweep
visit no longer goes ahead of the next visit (Karst-EGS Interface, the
table of section 8). Release 1.4 caught it at an interval of 1, where a
visit was due every cycle and starved the port. From a stored interval of
5 a second visit is pending in the cycle after a visit only when a
lookup hold ends just before the next tick, and the waiting packet is
then one lookup cycle late. No bound of the interface limits that, so it
is a miss, and the release bars pass without it. The other survivors are
those of release 1.4 (section 9).
