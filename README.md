<!--
============================================================================
README.md   Karst-EGS overview, targets and status
============================================================================
-->

# Karst-EGS

Karst-EGS is a four-port calendar-queue egress scheduler in ASAP7 at the
specification's 892.9 MHz (1.12 ns), with a second speed grade at
1.0 GHz (1.0 ns) on the same layout. It schedules four 400GbE ports of a
25.6 Tb/s switch. Each arriving packet's flow is hashed into 2,048 byte
counters, the count selects one of eight strict levels, and each level is
a rotating calendar of buckets from which the scheduler picks the next
descriptor under credit. One port partition (`egs_port`) is hardened once
and placed four times under a shared top (`egs_top`), which holds the pool
of 2,048 descriptors, the crossbar to its 16 SRAM banks, AHB-Lite
registers, memory BIST and a JTAG port. The RTL is SystemVerilog, the
layout is built with OpenROAD-flow-scripts and the project's Tcl hooks,
and the `signoff` command judges both levels at both grades.

![Top by unit, run 030](runs/egs_top-units.png)

The routed top of release 2.2 (320.112 x 250.560 um, run 030), drawn by
`make unit-pictures` with the power straps and layout buffers left out.
The four partitions are hatched and named at the corners and the 16 pool
SRAM banks are outlined in the spine, the wide 256x64 descriptor banks
outside on the west and beside the lane on the east. The top's own cells are coloured by
unit: crossbar green, request queues purple, arbiters, free lists and
allocator dark green, west slices cyan, east queues and output registers
magenta, AHB-Lite slave, bridge and registers red, TAP yellow and BIST
blue.

![Partition by unit, run 030](runs/egs_port-units.png)

The routed partition `egs_port` of release 2.2 (117.504 x 112.320 um),
pins on its east edge and its corridor end at the bottom, with the four
counter banks in teal at the west edge. Calendar buckets are dark green
with the level heads and picker yellow, hash, counters and aging cyan,
classifier magenta, ingress and append queue blue, pool interface green,
registers and statistics red and BIST purple.

## Release 2.2

Release 2.2 mends four faults of release 2.1 and is laid out anew at both
levels ([run 030](runs/030-release-2.2.rst)). Each mend has a test in the
testbench that fails on release 2.1's RTL and passes on this release.

- Enqueue rate under the aging sweep. The counter's write buffer holds
  eight words instead of four, and each port keeps two enqueues in three
  cycles for spread traffic at every AGING interval measured: hashed
  flows, or packets on new words that use the four counter banks equally
  with no more than eight consecutive packets on one bank (Karst-EGS
  Interface, section 3.1).
  Release 2.1 took 1,810 and 1,728 of 2,000 words for runs of three at
  interval 5 and runs of four at interval 7. The counter bank run now goes
  on with these cases and with runs of 16 that fill the buffer.
- A transfer held just after an `hresetn` release survived a new
  `hresetn`, with HREADYOUT low through it. The slave's hold flag and
  HREADYOUT are now reset at the `hresetn` pin. The resets run goes on
  with such a write, HREADY taken from HREADYOUT.
- The bridge's access word changed under a request that the core could
  still act on. The bridge keeps its own copy, loaded as the request rises
  and kept through a host reset, and its assertion `word_held` holds it.
  The resets run goes on with writes cut 1 to 10 `hclk` edges after their
  address. The TAP holds BIST fail a sample longer than done as they fall,
  so that no capture shows done without its fail.
- The clock levels check now measures the figure of Karst-EGS
  Specification, section 6.1 (a partition's port registers against the
  top registers on the same paths, at most 30 ps at each corner and
  grade), which release 2.1 missed by 15.9 ps at the fast corner. The
  partition's clock tree is built of SLVT buffers, which track the top's
  tree across corners ([run 029](runs/029-partition-tree-slvt.rst)).

The documents were corrected where they contradicted the design: the
append rule in a rotation cycle, the ready and ERROR bounds counted from
the pins, POOL_FREE, Test-Logic-Reset through TMS, and spread traffic,
now defined by equal use of the counter banks (Karst-EGS Interface,
section 3.1). The Integration Notes and the Power Plan give release 2.2's
figures (run 030), with the drop maps drawn from its runs.

Release 2.2 is commit `caf8f3b`. A clean clone of it, with the lock
folder beside it, ran `make signoff SIGNOFF_FLAGS="--release -j 12"` in
81 minutes: both levels to GDS, SIGNOFF PASS under the release bars for
`egs_port` (30 checks), `egs_top` (31), `egs_port_1000` (30) and
`egs_top_1000` (31), the own checks of both grades (20 passed, 0 open, 0
failed at each grade) and the hand-off views with both grades'
constraints, VIEWS CHECK PASS ([run 030](runs/030-release-2.2.rst)).
Later commits change documents and records, and add the rate probe
(`make probe-rates`, [run 031](runs/031-rate-probe.rst)), which measures
the rates of other counter bank orders and of four backlogs drained at
once on a patched copy of the bench, outside sign-off and CI. No input of
the bench or of either layout has changed since `caf8f3b`.

## Release 2.1

Release 2.1 (commit `76ed201`, [run 028](runs/028-release-2.1.rst)) was
release 2.0 with the top's east descriptor banks beside the crossbar lane,
which closed the floorplan check's orientation item, and the `scan_en`
tree split after the placement repair as well.

## Release 2.0

Release 2.0 builds one layout of each level against the 1.0 GHz
constraints and signs it off at both grades: against the specification's
892.9 MHz limits (`signoff/egs_port.toml`, `signoff/egs_top.toml`) and
against the 1000 grade's limits (`signoff/egs_port_1000.toml`,
`signoff/egs_top_1000.toml`). Function, throughput and latency in cycles,
the testbench and the top's outline are those of release 1.5. The
aging-interval floor of release 1.5's ECO is folded into the RTL and the
testbench; the folded RTL synthesized with release 1.5's settings equals
the ECO's reference netlist byte for byte. Each grade has its own
constraints by mode (`constraints/egs_*_1000_*.sdc` for the 1000 grade),
design descriptions (`designs/*.json`) and sign-off configurations, and
the project's own checks take the grade as `GRADE=892` or `GRADE=1000`.

Meeting 1.0 ns took, at each class of path's cause (Karst-EGS
Specification, section 5.8, runs 022 to 025): the counter's add split at
the length's 14 bits, synthesis with 5% of each period kept for wires,
SLVT open to the repair after the clock tree and to a closing stage that
swaps cells to a faster threshold voltage on the routed database, the top
placed for wire alone (timing-driven placement overflowed global routing
by 7,829 tracks at the east corridor's mouth), the credit registers held
beside the east pins, and partition scan budgets that carry the top's wire
to the north pins. The partition is one 0.432 um site wider than in
release 1.5 (13,198 um2, goal 13,230 um2); the top's outline is unchanged.

Release 2.0 is commit `5d1f18d`. A clean clone of it ran the same
command in 89 minutes with every configuration SIGNOFF PASS and the own
checks of both grades at 18 passed and 2 open: the two rows of
signoff/pending for the top's floorplan orientation item, which release
2.1 closes ([run 026](runs/026-release-2.0.rst)). Commit `53cbad4`
then added the SLVT libraries to CI's equivalence job of the placed
partition, which changes no build output.

Release 1.5 (commit `b592c6a`, runs 020 and 021) was release 1.4 with the
ECO `aging_floor` made on release 1.4's signed-off databases. Its patches,
layout script and records stay in [eco/aging_floor](eco/aging_floor),
which applies to release 1.4's databases only: release 1.5 is rebuilt from
its commit `b592c6a`, and `make signoff` no longer runs an ECO.
[eco/eco.mk](eco/eco.mk) takes an ECO on this release's databases when
`ECO=NAME` names one. Release 1.4 is commit `dcb88e7` (run 019), release
1.0 is commit `7ef7306` (run 013), and RTL freeze was declared at commit
`2b8d961`.

## Targets and results

Figures come from run 030, the release run of release 2.2 at commit
`caf8f3b`: the whole sign-off runs of the four configurations under the
release bars (`build/signoff/NAME/report.json`), and `make own-checks
GRADE=892` and `GRADE=1000` on the same layout. The 1000 grade's targets
are the specification's with the core clock at 1.0 ns and the per-flop
clock-arrival bar at 5% of it; every other target is the same at both
grades.

| Target                                  | Specification (892.9 MHz)   | Measured, 892.9 MHz             | Measured, 1000 grade            |
|-----------------------------------------|-----------------------------|---------------------------------|---------------------------------|
| Sign-off, `egs_port` and `egs_port_1000`| SIGNOFF PASS                | SIGNOFF PASS, 30 checks, release bars | SIGNOFF PASS, 30 checks, release bars |
| Sign-off, `egs_top` and `egs_top_1000`  | SIGNOFF PASS                | SIGNOFF PASS, 31 checks, release bars | SIGNOFF PASS, 31 checks, release bars |
| Setup, every mode, slow corner          | not negative                | +80.5 ps partition, +138.3 ps top | +20.5 ps partition, +18.4 ps top |
| Hold, every mode, fast corner           | not negative                | +16.0 ps partition, +19.2 ps top | the same                       |
| Flat timing across the hierarchy        | not negative                | setup +138.4 ps, hold +17.3 ps  | setup +18.4 ps, hold +17.3 ps (`make check-flat`) |
| Clock arrival between the levels        | port registers within 30 ps of the top registers on their paths (Specification 6.1) | 15.6 ps at most (SS), 11.4 ps (FF) | the same (`make check-clock-levels`) |
| Clock arrival at port flops             | within 5% of the period (56 and 50 ps) of the mean of all flops | 35.0 ps at most | 35.0 ps at most |
| Enqueue and dequeue rate, slowest port  | at least 666 per 1,000      | 666 and 666 (`+test=workload`)  | 666 and 666                     |
| Enqueue rate at AGING intervals 1 and 3 | at least 666 per 1,000      | 666 and 666                     | 666 and 666                     |
| Enqueue rate, bank runs of 3 and 4, AGING 5 and 7 | 2,000 of 2,000 words (Interface 3.1) | 2,000 of 2,000 on every port (`+test=counter_bank`) | the same |
| Empty-port latency                      | at most 14 cycles           | 10 (`+test=latency`)            | 10                              |
| Credit to dequeue, stalled port         | at most 5 cycles (Interface 3.4) | 5                          | 5                               |
| Coverage, lines and branches            | at least 90%                | 99.4% and 99.1% partition, 97.8% and 94.6% top | the same     |
| Mutants caught, all and control         | 85% and 70%                 | 93.3% and 90% partition, 96.7% and 90% top | 93.3% and 90% partition, 93.3% and 85% top |
| Planted faults caught                   | every `[[fault]]`           | 4 of 4 partition, 3 of 3 top    | the same                        |
| Gate-level bench                        | passes on both netlists     | 24 of 24 runs at each level (`gatesim`) | the same                |
| Memory BIST of the routed netlists      | every macro passes          | 5 engines, 32 banks, over JTAG (`make bist-final`) | the same at 1.0 ns |
| Static drop, workload power             | 0.5% partition, 1.9% top    | 0.28% partition, 1.56% top      | 0.31% partition, 1.74% top      |
| Static drop at 1.25 x, SRAM figures     | at most 3% summed           | 0.42% + 1.41% = 1.83%           | 0.47% + 1.58% = 2.05% (SRAMs at 1.12 x) |
| Scan chains, flops per chain            | at most 1,200               | 34 chains, all shift (`make check-scan-top-final`) | the same (10 ns shift) |
| Control outputs after reset, `tck` stopped | never unknown            | none unknown from four starts (`make check-reset-final`) | the same at 1.0 ns |
| SLVT share of cells                     | at most 28%                 | 6.0% partition, 10.2% top, 7.3% flat (`make check-slvt`) | one layout |
| Cells, `egs_port`                       | 22,531 (specification, corrected from 22,000) | 23,131 (synthesis), 27,267 placed | one layout |
| Cells, `egs_top` alone                  | 24,252 (corrected from 15,000), at most 30,000 | 25,114 (synthesis)  | one layout                      |
| Utilization at placement                | 54% and 52%, within 3 points | 55.6% partition, 50.8% top (57.4% and 54.8% routed) | one layout |
| Floorplan checks, placed and routed     | every item                  | every item at both levels (`make check-floorplan-routed`) | one layout |
| Die area, `egs_port` and `egs_top`      | at most 13,230 and 80,550 um2 | 13,198 and 80,207 um2         | one layout                      |
| Aspect                                  | 1.0 to 1.3                  | 1.05 partition, 1.28 top        | one layout                      |
| Power on the workload                   | about 150 mW planned        | 14.7 mW a partition, 110.2 mW the block | 16.4 mW and 123.0 mW    |

## Status

Closed: the specification, interface, design review, verification plan
and integration notes, corrected where they contradicted the design; the
full RTL of both levels with all 32 SRAMs; the self-checking bench (12
runs at each level, the counter bank and resets runs extended by the rate
and `hresetn` phases of release 2.2) and the partition testbench;
constraints, design descriptions and sign-off configurations for both
grades; one layout of each level built against the 1.0 GHz constraints
and signed off at both grades, every configuration SIGNOFF PASS; the
timing plan of every failing class of path and its fix (Karst-EGS
Specification, section 5.8); flat timing, clock levels with the
specification's 30 ps between the levels, static drop, scan, BIST, reset
and SLVT share passing at both grades, each own check refusing the other
grade's inputs; the floorplan checks passing every item on both levels,
placed and routed, with signoff/pending empty; the hand-off views of both
levels with both grades' constraints (`make views`); reproducible builds.

Open:

- Margins at 1.0 GHz stay small: +20.5 ps of setup in the partition,
  +18.4 ps in the top and +18.4 ps flat; hold +16.0 ps in the partition,
  +19.2 ps in the top and +17.3 ps flat. The top's drop at 1.0 GHz is
  1.74% against its 1.9% share (12.18 of 13.30 mV), and the grid is
  unchanged. The partitions' port registers lie within 15.6 ps of the top
  registers on their paths, against the specification's 30 ps.
- The orientation rule of the floorplan check passes, but its distances
  were not printed on this layout; on release 2.1's top they were 1.5 um
  (bank 2's descriptor macro) and 0.9 um (bank 0's next macro). The top is
  placed for wire alone since run 023, because timing-driven placement at
  1.0 ns overflowed global routing (runs 022 and 025).
- Mutant survivors of release 2.2's draw (numbers of that draw,
  Karst-EGS Verification Plan, section 9.1): at both grades the top's 18
  (a miss at the pins, caught by the turn assertion), 91 (argued
  equivalent) and 100 (port 3's free queue, which the contention run no
  longer catches at either grade), and the partition's 2 (a miss), 27
  (caught only by the partition testbench, which sign-off does not run at
  a release), 103 and 105 (argued equivalent). At the 1000 grade the top
  also leaves 21, which the resets run catches at 1.12 ns, and 112, port
  3's east queue without its forward in the cycle of a pick, which the
  contention run catches at 1.12 ns; no test was added for either in this
  release. Every configuration passes its bars (top at 1.0
  GHz 93.3% and 85%).
- Sign-off's DRC deck ran on the windows of its first draw only (36 of
  the partition's 144 and 172 of the top's 858 windows, run 030); the
  draws 2 to 5 of earlier releases were not repeated on this layout.
- The bench's twelve runs took 35 to 48 s in the sign-off runs of run
  030, against the 40 s that sign-off advises.
- Timing that touches an SRAM rests on the macros' typical-only views and
  is an estimate, as are the hand-off Liberty views.
- The comparison of the project's drop analyses with sign-off's on the
  same powers is that of release 1.2's layouts (run 017, Karst-EGS Power
  Plan, section 6.7) and has not been run on release 2.2.
- The routed-layout checks and whole sign-off runs take about 75 minutes
  with 12 cores for the four configurations and run outside CI.

Weaknesses known and not yet addressed:

- The bridge's access word is held by the RTL assertion `word_held`
  alone. Sign-off's mutant runs leave assertions out, and the resets run's
  own check, that AGING reads its old or new value, could not see the
  fault in zero delay.
- The two AHB-Lite slave flops reset at the `hresetn` pin are off the scan
  chains, and sign-off lists their crossing with its reason without
  verifying it.
- The clock levels check finds the paths through a partition's pins by a
  structural walk, so false and multicycle paths count, and the top's
  side is nearly the same 2,249 flops for every partition.
- Traffic in which one counter bank takes half or more of the packets on
  new words, or more than eight of them in a row, can get fewer than two
  enqueues in three cycles even with the sweep off, and fewer still once
  it runs, as Karst-EGS Interface, section 3.1, states: eight packets on
  bank 0 and one elsewhere took 1,606 of 2,000 words with the sweep off
  and 1,350 at interval 5, runs of 16 in turn 1,845 and 1,513, every
  packet on one bank one enqueue in two cycles and 0.38 a cycle (runs 030
  and 031, Karst-EGS Specification, section 5.4.2). Only the probe's
  orders were measured, at 1.12 ns.
- Four ports that drain backlogs of one bucket each at once, with nothing
  arriving, pop 0.65 to 0.67 descriptors a cycle each, and a drain of 300
  took up to 481 cycles (0.62 a cycle), below the 2/3 of paced traffic
  (run 031, Karst-EGS Specification, section 5.3). Paced traffic and
  backlogs with arrivals keep their rates (666 and 747 per 1,000). The
  cause of the lower rate without arrivals was not traced.
- The rate phase allows two words outstanding at the end of each window
  (1,998 of 2,000) and up to eight words of backlog.

- The partition testbench repeats the top bench's clock generator and
  `egs_top`'s wiring of a port. The wait for taken offers stands in the
  calendar batches, the contention run and both sweeps of the order run
  alike, and the one-entry sub-list sweep of release 1.3 repeats the
  rotation sweep's frame, where one task could serve.
- The project's own drop analysis reads the partitions' nodes 30 to 46%
  below sign-off on the same powers, so sign-off's figures bound the 1.25 x
  case (Karst-EGS Power Plan, section 6).
- The turn assertion judges two grants of one input only where they lie
  up to four cycles apart; a longer break of the rule passes it.
- The credit round trip takes exactly the promised 5 cycles, and the bound
  holds only with the other ports idle. The S1 test of the order run
  depends on the present credit-to-pick timing. Mutant 100 is caught only
  by the scoreboard's strict-priority check.
- The partition testbench's two seeds change only the random offsets.

## Use

`make ci` runs the checks of continuous integration. `make signoff`
builds both levels from a clean checkout to GDS against the 1.0 GHz
constraints, runs `signoff run` on the partition and the top at 892.9 MHz
and at 1.0 GHz, then the project's own checks of both grades
(`make own-checks GRADE=892`, `GRADE=1000`) and the hand-off views
(`make views`). `SIGNOFF_FLAGS=--release` applies the release bars, which
compare figures with runs/signoff.csv; `--record` renews that file in a
run of its own. Both levels lay out in about 15 minutes. `GRADE=1000`
selects the 1000 grade for `make bench`, the CI checks and the own checks.
`make help` lists the other targets.

## Required tools

- the `signoff` command
- OpenROAD-flow-scripts with its ASAP7 platform, found through `FLOW_HOME`
- OpenROAD, Verilator and KLayout
- Python 3, GNU make and bash
- the team's synthesis, place-and-route, simulation and equivalence
  tools, listed with their versions and the step each runs in
  [tools/README.rst](tools/README.rst)

## Documents

- [Karst-EGS Specification](doc/spec.rst)
- [Karst-EGS Interface](doc/interface.rst)
- [Karst-EGS Design Review](doc/design_review.rst)
- [Karst-EGS Verification Plan](doc/verification.rst)
- [Karst-EGS Integration Notes](doc/integration.rst)
- [Karst-EGS Power Plan](doc/power_plan.rst)
- [Runs](runs/runs.csv), with a record of each decisive run in runs/
