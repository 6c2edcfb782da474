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
Interface alone, not the RTL. The partition is tested where it stands,
inside the top, so the same bench serves both levels. A second, smaller
testbench places the partition alone on the top's pool to check what only
its pins show (section 1.1). Assertions in the RTL cover the pool's
ordering rules, the turns at its banks and the calendar's invariants.
Sign-off and the project's scripts cover the rest.

Release 2.0 has two speed grades on one layout, 892.9 MHz (``clk`` at
1.12 ns) and the 1000 grade at 1.0 GHz (1.0 ns). Sign-off runs the same
locked testbench at each grade's period, and the project's own checks run
at the grade that they are given. The AGING interval floor of release 1.5
is folded into the RTL and the testbench (section 10).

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

The bench takes the period of ``clk`` as ``+period_ns``. Sign-off gives it
the period of the design description's clock, 1.12 ns in
``designs/egs_top.json`` and ``designs/egs_port.json`` and 1.0 ns in
``designs/egs_top_1000.json`` and ``designs/egs_port_1000.json``, and
checks that every run applied it. ``hclk`` and ``tck`` keep their periods
at both grades. Every bound of the bench is counted in ``clk`` cycles and
is the same at both grades, so throughput and latency in cycles are held
to the same figures. The runs are not the same cycle for cycle, because
register accesses and JTAG take the same time in ns at both grades. The
workload run, for example, takes 4,372 cycles at 892.9 MHz and 4,431 at
1.0 GHz (run 025).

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

The partition's sign-off configurations of both grades list the bench as
an extra bench, which runs at the grade's period. Its runs count for the
coverage and mutants checks of ``egs_port`` and ``egs_port_1000``, but
sign-off does not count them at a release, where only ``egs_tb`` with the
partition inside the top binds. The top's sign-off does not run it.

In both partition runs of run 025, both runs of the bench passed on the
unmutated partition in the coverage and mutants checks, and the mutants
check counted mutant 28 (section 9.5) as caught by ``+test=rotation``.
It is the one mutant of the draw that ``egs_tb`` misses and the partition
testbench catches. Lines stay at 99.4% and branches at 99.1%, the figures
of ``egs_tb`` alone.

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
|                        | at a time: pop and append on a one-entry         | where the interface says so, and the sweep at    | R5, S1, S3 |
|                        | sub-list, in every level and bucket with the     | the stored interval.                             |            |
|                        | append from the cycle before the pop to two      |                                                  |            |
|                        | cycles after it, append in a rotation cycle at   |                                                  |            |
|                        | seven distances and offsets, aging decay (port 1 |                                                  |            |
|                        | writes interval 3, which is stored as 5) and     |                                                  |            |
|                        | threshold writes on a live flow, descriptors     |                                                  |            |
|                        | crowded on few banks, back-to-back packets of    |                                                  |            |
|                        | one flow.                                        |                                                  |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=registers``    | All registers of the top and of each port over   | Reset values, read and write, writes to          |            |
|                        | AHB-Lite, and each TAP instruction. Nine writes  | read-only registers ignored, ERROR for a wrong   |            |
|                        | of interval and decay shift to every port's      | size, a misaligned address or an address outside |            |
|                        | AGING (0, 1, 65,535, 2, 0xA5C3, 3, 5, 0 and 4),  | the map, zero-wait OKAY for IDLE and BUSY. Each  |            |
|                        | every other one with bits 31:21 set.             | AGING write reads back with its shift, 1, 2, 3   |            |
|                        |                                                  | and 4 as 5 and the others as written, bits 31:21 |            |
|                        |                                                  | as 0.                                            |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=counter_bank`` | All packets on different words of one counter    | At least 500 enqueues in 1,000 cycles and no     |            |
|                        | bank.                                            | packet lost.                                     |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=calendar``     | Every level and bucket filled, then rotations    | Scoreboard in full. Each level serves its        | R2, R5, S2 |
|                        | from every head. A count of 6,400 bytes on       | buckets in rotation order, every threshold edge  |            |
|                        | counter word 256 of each port, AGING written     | selects the level the interface gives, the probe |            |
|                        | with interval 3, and a probe packet of that flow | still finds its count whole (the sweep has not   |            |
|                        | 1,152 cycles later (256 words at the stored 5,   | reached its word), the credit count stays 0      |            |
|                        | less 128). Threshold writes on counts with low   | until CREDIT is written, and the slowest port    |            |
|                        | bits set, aging down to zero (interval 5, 5,600  | takes at least 666 per 1,000 cycles at written   |            |
|                        | cycles), written aging intervals of 1 and 3 and  | intervals 1 and 3, each in a window of 1,500     |            |
|                        | interval 5 under full load, a core reset with    | cycles, and at interval 5 under full load.       |            |
|                        | every bucket full, and credits returned before   |                                                  |            |
|                        | the first CREDIT write.                          |                                                  |            |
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
| ``+test=counter_bank``,| After the counter bank run, every port offered   | Scoreboard in full. Each port takes at least     |            |
| then the rate phase    | exactly two words in three cycles, with lengths  | 1,998 of the 2,000 words offered in each window, |            |
|                        | of 60 to 1,600 bytes, each packet on a new       | and no offer finds the source's eight places     |            |
|                        | counter word and the four counter banks in turn, | full. The runs of 16 have no rate bar.           |            |
|                        | at OCC_SCALE 7 and decay shift 3. Banks in runs  |                                                  |            |
|                        | of three at AGING interval 5, then in runs of    |                                                  |            |
|                        | four at interval 7, each measured over 3,000     |                                                  |            |
|                        | cycles after 1,500 of warm-up. Then runs of 16   |                                                  |            |
|                        | at interval 5 for 2,000 cycles, which fill the   |                                                  |            |
|                        | write buffer.                                    |                                                  |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=resets``, then | After the resets run, ``hresetn`` released, a    | ``ahb_hreadyout`` is high after every ``hclk``   | R8         |
| the ``hresetn`` phases | word write of 0x0009_93C0 to THRESHOLD2 of port  | edge that sees ``hresetn`` low. THRESHOLD2 then  |            |
|                        | 3 in the first cycle after the release, and      | reads its old value or the written one, and no   |            |
|                        | ``hresetn`` asserted again in its wait states    | other port register changes. AGING reads its old |            |
|                        | for 3, 4 and 5 cycles, with HREADY following the | value or the written one.                        |            |
|                        | slave in every cycle and random HWDATA from the  |                                                  |            |
|                        | reset on. Then a write of 0x0005_0400 to AGING   |                                                  |            |
|                        | of port 2, with ``hresetn`` asserted 1 to 10     |                                                  |            |
|                        | ``hclk`` edges after its address phase.          |                                                  |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+

Sign-off takes at most 12 runs, so these phases follow the checks of the
runs that they extend and leave those checks as they were. Each phase is
also a run of its own (``+test=rate_runs``, ``+test=hreset_write`` and
``+test=bridge_reset``), and ``+rate_run=N +rate_interval=K`` make the
rate phase measure bank runs of N at interval K alone.

The rate probe (``make probe-rates``) measures what the runs do not: other
orders of the counter banks in the rate phase (``+rate_pattern=NAME``) and
four backlogs of one bucket drained at once with nothing arriving
(``+test=drain_backlogs``). It applies ``tests/cases/rate_probe.patch`` to
a copy of the bench, runs the cases of ``tests/cases/rate_probe.cases``
eight at a time and prints the tables of Karst-EGS Specification, sections
5.3 and 5.4 (``tb/rate_probe.py``). It holds no bar and is run neither by
sign-off nor by CI. It fails when a case's log is missing, ends without the
bench's verdict or lacks a port's figure, and a drain case must also pass
the bench's own checks.

3 Figures
=========

The bench prints the figures below as FIGURE lines. Sign-off records each
with the prefix ``bench_`` and holds some of them to the goals of the
top's limits, which differ between the grades. The limits of the 1000
grade also hold the enqueue rates at AGING intervals 1 and 3, which the
interval floor serves. At 892.9 MHz the calendar run checks those rates by
assertion.

============================================= =========== ============ ============
FIGURE line                                   Run         Goal,        Goal,
                                                          892.9 MHz    1.0 GHz
============================================= =========== ============ ============
``enq_rate_permille``                         workload    >= 666       >= 666
``deq_rate_permille``                         workload    >= 666       >= 666
``empty_latency_cycles``                      latency     <= 14        <= 14
``aging_interval_1_enq_rate_permille``        calendar    --           >= 666
``aging_interval_3_enq_rate_permille``        calendar    --           >= 666
============================================= =========== ============ ============

Sign-off takes a figure from the workload run, or else from the first run
that prints it. The latency figure is therefore printed by the latency run
alone, and the other runs check their rates by assertion.

The runs of run 030 on the RTL measured the figures below. Both levels
give the same figures at a grade, since they run the same bench on the
same RTL.

============================================= ================= =================
Figure                                        892.9 MHz         1.0 GHz
============================================= ================= =================
Enqueue and dequeue rate, slowest port        666 and 666       666 and 666
Dequeue rate, two and three ports stalled     666 and 666       666 and 666
Dequeue rate from one bucket                  747               762
Descriptors from one bucket, one port alone   64 in 64 cycles   63 in 64 cycles
Enqueue rate on one counter bank              506               506
Enqueue rate at aging intervals 1 and 3       666 and 666       666 and 666
Enqueue rate at aging interval 5, full load   774               777
Empty-port latency                            10 cycles         10 cycles
Latency after a returned credit               5 cycles          5 cycles
============================================= ================= =================

Rates are given per 1,000 cycles. Three figures differ between the
grades, each well within its bound. The runs are not the same cycle for
cycle at both grades (section 1), and the cause of each difference was
not traced further.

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

The bridge's assertion ``word_held`` holds its access word stable from the
rise of ``request_host`` until the acknowledge, and after a host reset
until the core side has echoed the clear (Karst-EGS Specification, section
6.4). On release 2.1, where the core read the slave's word directly, the
same assertion on that word fired in the ``hresetn`` phase of the resets
run (run 030).

5 Project scripts
=================

The project's scripts cover what sign-off does not measure. They are
listed below. Each must be seen to fail once on a bad input before its
pass counts, and a script that can not run fails. ``make own-checks`` runs
every check on the routed levels at the grade that ``GRADE`` gives (892 by
default, or 1000), counts a check whose target starts a row of
signoff/pending as open, and fails on any other failure
(``checks/own_checks.sh``). ``make signoff`` runs it at both grades.

+------------------------+----------------------------------------------------------------+----------------+
| Script                 | Checks                                                         | Runs in        |
+========================+================================================================+================+
| Floorplan and scan     | Run by ``make check-floorplan`` and ``make                     | CI             |
| check                  | check-floorplan-top`` on the placed levels and the flow's      | (partition),   |
|                        | settings. Utilization, keep-outs and channels, pin sides,      | own checks     |
|                        | macro orientation, routing layers and scan chains (count,      |                |
|                        | length, one clock each, all flops chained, no chain ending on  |                |
|                        | a synchroniser's first stage), against Karst-EGS               |                |
|                        | Specification, sections 7.1 and 8.                             |                |
+------------------------+----------------------------------------------------------------+----------------+
| Routed floorplan check | ``make check-floorplan-routed`` runs the same checks on both   | own checks     |
|                        | routed levels. Utilization is judged on the placed database,   |                |
|                        | and its growth to the routed stage is reported.                |                |
+------------------------+----------------------------------------------------------------+----------------+
| Shift simulation       | Shifts a pattern through each of the 34 chains of the routed   | own checks     |
|                        | netlists with ``scan_en`` and ``test_mode`` high, and compares |                |
|                        | it at ``scan_out`` allowing for one inversion a flop. Shift    |                |
|                        | runs at 10 ns at both grades.                                  |                |
+------------------------+----------------------------------------------------------------+----------------+
| Reset simulation       | A short four-state simulation with ``tck`` stopped and ``clk`` | CI, own checks |
|                        | at the grade's period. After each reset, no control output     |                |
|                        | (``enqP_ready``, ``deqP_valid``, ``ahb_hreadyout``,            |                |
|                        | ``ahb_hresp``) is unknown. Runs on the RTL in CI and on the    |                |
|                        | routed netlists in the own checks.                             |                |
+------------------------+----------------------------------------------------------------+----------------+
| Memory BIST of the     | Section 5.2, with ``clk`` at the grade's period.               | own checks     |
| routed netlists        |                                                                |                |
+------------------------+----------------------------------------------------------------+----------------+
| Flat timing            | Both levels' final netlists with the parasitics of the grade's | own checks     |
|                        | sign-off runs in one timing session, read with the grade's SDC |                |
|                        | of each mode. Setup and hold slack are not negative in any     |                |
|                        | mode at SS and FF.                                             |                |
+------------------------+----------------------------------------------------------------+----------------+
| Clock skew across      | For each partition instance, the mean clock arrival at its     | own checks     |
| levels                 | flops on register paths through its pins and the mean at the   |                |
|                        | top's flops at the other end of those paths, at the grade's    |                |
|                        | sign-off runs. The two means differ by at most 30 ps at SS and |                |
|                        | FF at both grades. Each flop on a path through a chip port or  |                |
|                        | a partition pin also lies within 5% of the period (56 ps at    |                |
|                        | 892.9 MHz, 50 ps at 1.0 GHz) of the mean of all flops. Records |                |
|                        | the insertion delay of each level.                             |                |
+------------------------+----------------------------------------------------------------+----------------+
| IR at specification    | Static drop of each level at 1.25 times the workload's power   | own checks     |
| figures                | of the grade's sign-off runs, with the SRAM figures of         |                |
|                        | Karst-EGS Specification, section 9.3, taken 1.12 times at 1.0  |                |
|                        | GHz, against the shares of section 9.2 (Karst-EGS Power Plan,  |                |
|                        | section 6).                                                    |                |
+------------------------+----------------------------------------------------------------+----------------+
| SLVT share             | SLVT cells are at most 28% of the cells of each level and of   | own checks     |
|                        | the block. Both grades share the netlists, so the check takes  |                |
|                        | no grade.                                                      |                |
+------------------------+----------------------------------------------------------------+----------------+
| Cell count             | Cells of each synthesis against the estimates of 22,000 and    | CI, each       |
|                        | 15,000, written to the runs table.                             | synthesis      |
+------------------------+----------------------------------------------------------------+----------------+

signoff/pending is empty. Up to release 2.0 it held the rows
``check-floorplan-top`` and ``check-floorplan-routed``: the readers of
``u_pool.g_bank[2].u_desc_ram`` lay behind its pin edge on the top of run
025. With the east descriptor banks beside the lane both checks pass on
both levels (run 027).

5.1 Speed grades
----------------

Each check that reads a grade's inputs writes its results to folders of
that grade (``build/checks/flat_1000``, for example), and refuses the
inputs of the other grade before it judges anything. A flat session
refuses a sign-off run whose report names the other configuration and an
SDC whose ``clk`` period, or one-period bound in the shift mode, is not
the grade's. A drop run refuses a power table of the other grade's run,
and a BIST or reset run fails if ``clk`` ran at another period. Each
grade's failing cases run the check of the other grade on this grade's
inputs and expect its refusal with every line of
``tests/cases/NAME_inputs_892.expected`` or
``tests/cases/NAME_inputs_1000.expected``, as listed below.

================== ================================ ============================================
Case               Target                           Lines expected of the other grade's check
================== ================================ ============================================
``flat_inputs``    ``make check-flat-cases``        both sign-off runs refused, each mode's SDC
                                                    refused, FLAT TIMING FAIL
``clock_inputs``   ``make check-flat-cases``        both sign-off runs refused, the ``func`` SDC
                                                    refused, CLOCK LEVELS FAIL
``ir_port_inputs`` ``make ir-port-cases``           the partition's power table refused
``ir_top_inputs``  ``make ir-top-cases``            the power tables of both levels refused
``bist_inputs``    ``make bist-final-cases``        ``clk`` at the other period, BIST FINAL FAIL
``reset_inputs``   ``make check-reset-cases-final`` ``clk`` at the other period, RESET SIM FAIL
================== ================================ ============================================

5.2 Memory BIST of the routed netlists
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
signoff/, the partition first. There are four configurations, one for
each level and grade, listed below. The two grades of a level read the
same layout, netlists and testbench, and differ in their limits, their
modes' SDC files and the period of ``clk`` in the design description.
The project writes no copy, wrapper or test of the command's checks.

================= ========= ========= ================================ =================
Configuration     Level     Grade     Design description               Partition run
                                                                       read by the top
================= ========= ========= ================================ =================
``egs_port``      partition 892.9 MHz ``designs/egs_port.json``        --
``egs_port_1000`` partition 1.0 GHz   ``designs/egs_port_1000.json``   --
``egs_top``       top       892.9 MHz ``designs/egs_top.json``         ``egs_port``
``egs_top_1000``  top       1.0 GHz   ``designs/egs_top_1000.json``    ``egs_port_1000``
================= ========= ========= ================================ =================

The top's configuration takes the partition's power and its levels
verdict from the partition's run of the same grade. The groups of checks
are listed below with what they cover in this design.

========== ==================================================================
Group      Covers here
========== ==================================================================
function   the bench runs on RTL, both netlists from three random starts and
           from all ones (memory BIST on the final netlist among them),
           coverage, mutants, planted faults, all at the grade's period
logic      size, equivalence with synthesis and with the RTL, structure,
           the crossings of Karst-EGS Specification, section 6.4
timing     setup, hold, port budgets, clocks, slew, capacitance and fanout
           in ``func``, ``bist`` and ``shift`` at the slow and fast corners,
           with extracted parasitics and 5% OCV, against the grade's SDC
layout     placement, macros, grid, routing, power of the workload and the
           static drop (0.5% partition, 1.9% top, at both grades)
decks      DRC and LVS of the GDS
project    lock, the goals of section 3, the partition's pass at the top,
           the runs table
========== ==================================================================

A level is signed off at a grade when a whole run of that grade's
configuration ends with SIGNOFF PASS. Each miss stands in signoff/pending
with its figure until it is fixed.

7 Continuous integration
========================

``make ci`` runs on each landing and aims at 20 minutes. It runs the
steps below (``.ci/steps``), counts a failing step whose target starts a
row of signoff/pending as open, and fails if any other step fails.

- Lint of the RTL of both levels.
- Sign-off of lock, design and bench for each level at both grades
  (``check-port``, ``check-top``, ``check-port-1000``,
  ``check-top-1000``), and the mutants of each level at 892.9 MHz.
- The partition's flow through global placement, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply.
- Equivalence checking of the placed partition's netlist against the RTL.
- The floorplan and scan checks of the placed partition and their cases.
- Early sign-off of the placed partition and of the top's synthesized
  netlist at both grades (``early-port``, ``early-port-1000``,
  ``early-top``, ``early-top-1000``), and the cell counts with their
  cases.
- The reset simulation of the RTL with its cases, and the failing case of
  the SLVT share.

CI runs no step of an ECO. ``make signoff`` rebuilds both levels from a
clean checkout to GDS, runs the four sign-off configurations, the own
checks of both grades (section 5) and the hand-off views. It runs outside
CI.

8 Status
========

The results of run 030, the release run of release 2.2 from a clean
clone, with the sign-off runs of all four configurations under the release
bars, are listed below. Where sign-off gives a release figure of the
partition, that of ``egs_tb`` alone, it is given in brackets; the
partition testbench runs only outside a release.

=============================================== ============= ============= ============= =============
Item                                            ``egs_port``  ``egs_port_   ``egs_top``   ``egs_top_
                                                              1000``                      1000``
=============================================== ============= ============= ============= =============
Bench runs on RTL                               12 of 12      12 of 12      12 of 12      12 of 12
Gate-level runs, both netlists, four starts     24 of 24      24 of 24      24 of 24      24 of 24
Coverage, lines                                 99.4%         99.4%         97.8%         97.8%
Coverage, branches                              99.1%         99.1%         94.6%         94.6%
Mutants, all                                    (28/30)       (28/30)       29/30         28/30
Mutants, control                                (18/20)       (18/20)       18/20         17/20
Planted faults                                  4 of 4        4 of 4        3 of 3        3 of 3
Worst setup slack, SS                           +80.5 ps      +20.5 ps      +138.3 ps     +18.4 ps
Worst hold slack                                +16.0 ps      +16.0 ps      +19.2 ps      +19.2 ps
Static drop, worst net                          0.281%        0.314%        1.561%        1.740%
Verdict                                         SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
=============================================== ============= ============= ============= =============

Each top run took the partition's PASS from the partition's run of its
grade. The project's own checks ran at both grades on the same layouts
after the sign-off runs, with the results below.

=============================================== ============================ ============================
Check                                           892.9 MHz                    1.0 GHz
=============================================== ============================ ============================
Floorplan, placed and routed, partition         pass                         pass
Floorplan, placed and routed, top               pass                         pass
Flat timing, worst setup at SS and hold at FF   +138.4 ps, +17.3 ps          +18.4 ps, +17.3 ps
Clock levels, port registers against the top    15.6 ps, bar 30 ps           15.6 ps, bar 30 ps
Clock levels, worst port flop, bar              +35.0 ps, 56 ps              +35.0 ps, 50 ps
Scan shift, routed netlists                     34 chains, 29,254 flops      34 chains, 29,254 flops
Reset simulation, routed netlists               pass from 4 starts           pass from 4 starts
Memory BIST, routed netlists                    5 engines within 2,570       5 engines within 2,570
                                                cycles                       cycles
Partition drop at 1.25 x                        0.423%                       0.473%
Top drop at 1.25 x                              1.41%                        1.58%
SLVT share, partition, top, flat                6.0%, 10.2%, 7.3%            one layout
=============================================== ============================ ============================

Every grade case of section 5.1 printed its refusal, each drop check
failed at 5.0 times, and the cases of the scan and reset checks failed on
their damaged netlists. The own checks ended 20 passed, 0 open and 0
failed at each grade, and the hand-off views passed their check. The runs
of the second draw (section 9.7) were not run on releases 2.0 to 2.2.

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
bench. The whole mutants check of both levels then ran in runs 016 and 017
with the bench of release 1.1, in run 018 with that of release 1.3, in the
release run of run 019, and in run 020 on the ECO's patched copy. In
run 025 it ran in all four configurations of release 2.0, with the folded RTL
and bench, each grade at its own period. Every configuration drew the same
mutants as the ECO's run of its level in run 020, at the lines that the
counter's split add moved. ``egs_port``, ``egs_port_1000`` and ``egs_top``
gave each the verdict of run 020. The survivors are the top's 17 and 91
and the partition's 24, 102 and 104, and the partition testbench caught 28
in both partition runs. ``egs_top_1000`` also left 21 and 100, which the
contention run catches at 892.9 MHz (section 9.5). The mutants check was
not run with ``--seed 2`` after run 018 (section 9.7).

Both levels run the same twelve runs of ``egs_tb``. Their run times add up
to between 28 and 41 s, as the load of the machine varies. In run 025 they
took 41.2 s at the partition and 40.5 s at the top at 892.9 MHz, and
35.1 s and 39.8 s at 1.0 GHz. Earlier figures were 31.7 s at the top and 40.6 s
at the partition in the release sign-off of run 019, 34.2 s and 34.8 s in
that of run 018, and 29.0 s for a bench check of release 1.2's bench at
the top alone on an idle machine. Sign-off advises 40 s at most, and the
runs at 892.9 MHz of run 025 went up to 1.2 s over.

Release 2.2's RTL moved the draw at the counter's and the top's new lines
(run 030). The mutants above keep their changes under new numbers: the
partition's 24, 28, 102 and 104 are its 2, 27, 103 and 105, and the top's
17 is its 18, while the top's 91 and 100 keep theirs. The table of section
9.3 gives the earlier numbers. One mutant of the new draw survived the
first bench of release 2.2: the top's 7 holds the counter's space flag of
``u_port2`` at 1, so that a lookup fires into a full write buffer, which
no run filled. The counter bank run's buffer fill catches it (section 2).
In the release run the top's 100 survived at both grades, since the
contention run no longer catches it at 892.9 MHz either, and at 1.0 GHz
the top also left 21 and 112, which the resets run and the contention run
catch at 1.12 ns. Mutant 112 of this draw leaves port 3's east queue
without its forward in the cycle of a pick. No test was added for 21, 100
or 112 in release 2.2, and the bars pass (top at 1.0 GHz 28 of 30 and 17
of 20).

9.2 Mutants proved equivalent
-----------------------------

Sign-off proved two control mutants of the top equivalent and drew others
in their place. The arguments are given below. It also set control mutant
106 of the top aside by its own rule, without proof, and drew another.
That mutant holds the chip enable of bank 1's next RAM at 1
(``u_pool.g_bank[1].u_next_ram.ce``), which the rule takes as a change of
a RAM's idle pins only. It was set aside in run 020 and in both top runs
of run 025.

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

The survivors of runs 010, 013 and 020 are listed below with the run that
now catches each one, or the section that gives the argument or the
reason for a miss. Every catch of the top was confirmed by the whole
mutants checks of runs 016 and 017, and the catch of 28 by the partition's
mutants runs without the release bars. Run 025 gave every mutant the same
verdict at 892.9 MHz.

========= ====== ======= ===================================================== ================================
Level     Number Draw    Change                                                Result
========= ====== ======= ===================================================== ================================
egs_port  24     all     a packet held behind a sweep visit no longer goes     miss, see below
                         ahead of the next visit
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
                         at its head and waits on it elsewhere                 with bench seed 2 at 892.9 MHz,
                                                                               missed at 1.0 GHz (section 9.5)
egs_top   91     control pop-turn sub-list of port 3, level 3, bucket 4        equivalent, section 9.4
                         always valid
egs_top   100    control port 3 free queue reads a count of 2 or 3 in entry    caught by ``+test=contention``
                         2 as 0 or 1                                           with bench seed 2 at 892.9 MHz,
                                                                               missed at 1.0 GHz (section 9.5)
egs_top   107    control port 2 BIST engine ends DRAIN after one cycle, so     caught by ``+test=bist_length``
                         done rises three cycles early                         (runs 3 and 4)
egs_top   112    control port 1 output queue never reads a bank in the cycle   caught by ``+test=latency``,
                         of the pick                                           section 9.6
========= ====== ======= ===================================================== ================================

On mutant 107, run 3 of ``+test=bist_length`` reports that one read of
BIST_STATUS finds the port engines done as 0100, with the port 2 engine
done and the others not.

Mutant 24 leaves ``lookup_after_aging`` at 0, so that a packet that waited
behind a sweep visit no longer goes ahead of the next visit (Karst-EGS
Interface, the table of section 8). Release 1.4 caught it at an interval
of 1, where a visit was due every cycle and starved the port. From a
stored interval of 5, the least since the interval floor, a second visit
is pending in the cycle after a visit only when a lookup hold ends just
before the next tick, and the waiting packet is then one lookup cycle
late. No bound of the interface limits that, so it is a miss, and the
partition's bars pass without it (run 020, and run 025 at both grades).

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
check fails. The delay behind it was not traced to a bank access. The
catch depends on the seed. With bench seeds 1 to 4 the run
fails on mutant 21 with seeds 2 and 3 and on mutant 100 with seeds 1 and
2, and it passes on each with the other two. The unmutated RTL passes the
run with seeds 1 to 4, and with seed 2 it also passes when the model's
allowance from the west transfer to the bucket is cut from 20 to 14
cycles. Mutant 21 also delays the free of IDs in the other entries, which
changes only timing.

The catch depends on the grade in the same way. In run 025 the run with
bench seed 2 failed on both mutants at 892.9 MHz, as above, and passed on
both at 1.0 GHz (``egs_top_1000``), where the bench's runs are not the
same cycle for cycle (section 1). That configuration therefore counts 21
and 100 as survivors, and still passes its bars with 28 of 30 and 18 of
20 (at least 85% and 70%). Other seeds at 1.0 GHz were not tried, and the
run was not extended for the grade.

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

10.1 Fold into the source
-------------------------

Release 1.5 was release 1.4 with the ECO ``aging_floor`` (run 020), which
stores a written AGING interval of 1 to 4 as 5 (Karst-EGS Interface,
section 3.1). Its RTL and testbench changes were patches in
``eco/aging_floor/``, applied to a copy of the source. Release 2.0 folds
them into ``rtl/egs_port_regs.sv`` and ``tb/`` (commit ``1d2e0a0``), so the
testbench is the locked testbench of release 1.5 and the ECO's changed
runs are those of section 2.

The fold was shown exact in two ways. The folded RTL, synthesized with
release 1.5's settings, gave a netlist equal by sha256 to the ECO's
reference netlist, which is the patched RTL synthesized by release 1.5's
script. Sign-off's lock, design and bench checks then passed on the folded
RTL at both levels. The ECO's planted fault, a written 4 kept as 4
(``aging_four_kept``), is now one of the partition's faults. In run 025
the register run caught it at both grades, with ``port 0 AGING written
with interval 4 at 0128 reads 001f0004, expected 001f0005``.

``eco/aging_floor/`` stays as the record of the ECO on release 1.4's
databases, and release 1.5 is rebuilt from its commit, ``b592c6a``.
``make signoff`` runs no ECO, and ``eco/eco.mk`` takes one only when
``ECO=NAME`` is given. The ECO's sign-off configurations and CI steps are
removed.

10.2 Sign-off of the ECO
------------------------

The ECO's configurations held the layout to release 1.4's with
``[frozen]`` and set the goals below, which run 020 met.

=============================================== ============== ===========
Goal                                            Bound          Run 020
=============================================== ============== ===========
Cells added to the partition                    at most 40     11
Cells of the partition moved                    0              0
Cells added to the top                          0              0
Enqueue rate at written interval 1, paced       at least 666   666
Enqueue rate at written interval 3, paced       at least 666   666
=============================================== ============== ===========

The top's layout items rested on two comparisons of the ECO top stage,
the DEF byte for byte with release 1.4's (run 020, section 5) and the GDS
cell by cell on every layer (``eco/top_gds.py``, run 021, section 2).

10.3 Status
-----------

Both ECO configurations ended SIGNOFF PASS in run 020, with 12 of 12
bench runs and 24 of 24 gate-level runs at each level, coverage of 99.4%
and 99.1% (partition) and 97.3% and 94.1% (top), and mutants at 28 of 30
and 18 of 20 (partition) and 29 of 30 and 19 of 20 (top) under the
release bars. The planted fault ``aging_four_kept`` was caught at both
levels. The partition's new survivor was mutant 24 (section 9.3).
