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
Interface alone and is written by an engineer who did not write the RTL.
The partition is tested where it stands, inside the top, so the same
bench serves both levels. Assertions in the RTL cover the pool's ordering
rules and the calendar's invariants. Sign-off and the project's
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
| ``+test=latency``      | One port receives isolated packets with credit   | Each packet raises ``deqP_valid`` at most 14     | R4, S4     |
|                        | in hand while the other three run the workload.  | cycles after its west transfer. Prints the       |            |
|                        | At least 1,000 packets.                          | maximum.                                         |            |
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
|                        | more than 255 credits.                           | drops credits while disabled.                    |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=backlog``      | One backlogged bucket on each port, all ports in | Each port dequeues at least 666 descriptors in   | R1, S5     |
|                        | step.                                            | 1,000 cycles.                                    |            |
+------------------------+--------------------------------------------------+--------------------------------------------------+------------+
| ``+test=order``        | The cases of Karst-EGS Interface, section 8, one | Scoreboard in full, with the order left free     | R2, R3,    |
|                        | at a time: pop and append on a one-entry         | where the interface says so.                     | R5, S1, S3 |
|                        | sub-list, append in a rotation cycle, aging      |                                                  |            |
|                        | decay and threshold writes on a live flow,       |                                                  |            |
|                        | descriptors crowded on few banks, back-to-back   |                                                  |            |
|                        | packets of one flow.                             |                                                  |            |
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
|                        | from every head. Threshold writes on counts with | buckets in rotation order, every threshold edge  |            |
|                        | low bits set, aging down to zero, aging          | selects the level the interface gives, and the   |            |
|                        | intervals of 1 and 3, a core reset with every    | credit count stays 0 until CREDIT is written.    |            |
|                        | bucket full, and credits returned before the     |                                                  |            |
|                        | first CREDIT write.                              |                                                  |            |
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

The results so far are listed below.

=============================================== ==============================
Item                                            Result (run 010)
=============================================== ==============================
Bench runs on RTL                               10 of 10 pass
Project scripts, with their failing inputs      pass, but the top's floorplan
                                                check (utilization 48.0%,
                                                four macro orientations)
Sign-off of ``egs_port``                        SIGNOFF PASS
Sign-off of ``egs_top``                         SIGNOFF PASS
=============================================== ==============================
