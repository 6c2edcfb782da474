<!--
============================================================================
README.md   Karst-EGS overview, targets and status
============================================================================
-->

# Karst-EGS

Karst-EGS is a four-port calendar-queue egress scheduler in ASAP7 at
892.9 MHz (1.12 ns). It schedules four 400GbE ports of a 25.6 Tb/s switch.
Each arriving packet's flow is hashed into 2,048 byte counters, the count
selects one of eight strict levels, and each level is a rotating calendar
of buckets from which the scheduler picks the next descriptor under
credit. One port partition (`egs_port`) is hardened once and placed four
times under a shared top (`egs_top`), which holds the pool of 2,048
descriptors, the crossbar to its 16 SRAM banks, AHB-Lite registers, memory
BIST and a JTAG port. The RTL is SystemVerilog, the layout is built with
OpenROAD-flow-scripts and the project's Tcl hooks, and the `signoff`
command judges both levels.

![Top by unit, run 017](runs/egs_top-units.png)

The routed top of releases 1.2 to 1.4 (320.112 x 250.560 um), drawn by
`make unit-pictures` with the power straps and layout buffers left out.
The four partitions are hatched and named at the corners and the 16 pool
SRAM banks are outlined in the spine. The top's own cells are coloured by
unit: crossbar green, request queues purple, arbiters, free lists and
allocator dark green, west slices cyan, east queues and output registers
magenta, AHB-Lite slave, bridge and registers red, TAP yellow and BIST
blue.

![Partition by unit, run 017](runs/egs_port-units.png)

The routed partition `egs_port` (117.072 x 112.320 um), pins on its east
edge and its corridor end at the bottom, with the four counter banks in
teal at the west edge. Calendar buckets are dark green with the level
heads and picker yellow, hash, counters and aging cyan, classifier
magenta, ingress and append queue blue, pool interface green, registers
and statistics red and BIST purple.

## Release 1.5

Release 1.5 is release 1.4 with the ECO `aging_floor`: a write of 1, 2, 3
or 4 to the AGING interval (bits 15:0) stores 5, so that every value of
the register leaves each port two enqueues in three cycles. Release 1.4
held that rate only at an interval of 0 or at least 5, and its bench
measured 477 and 614 per 1,000 cycles at 1 and 3. The ECO was made the way
a block owner changes a signed-off block: the release's RTL, testbench,
constraints and layout scripts are unchanged, and `make` still rebuilds
release 1.4's databases from them. The RTL and testbench changes are
patches in [eco/aging_floor](eco/aging_floor) that make applies to a copy
under `build/eco/aging_floor`, the patched RTL synthesized with the
release's settings is the equivalence reference, and `eco.tcl` adds 11
cells to the routed partition in fill sites next to the interval
registers and reroutes the 31 nets around them. Nothing is placed, clock
tree built or routed again from scratch. The top's own database is release
1.4's file and takes the ECO partition's GDS, LEF and Liberty, so the four
partitions stay identical. Both ECO levels have their own sign-off
configurations (`signoff/egs_port_aging_floor.toml`,
`signoff/egs_top_aging_floor.toml`) with the same locked limits, a
`[frozen]` table and the ECO's goals ([runs/020-eco-aging-floor.rst](runs/020-eco-aging-floor.rst)).

Release 1.5 is commit `b592c6a`. A clean clone of it, with the lock
folder beside it, ran `make signoff SIGNOFF_FLAGS="--release -j 12"` in
81 minutes: both levels of release 1.4 to GDS with their release sign-off
and own checks, then the ECO on the rebuilt databases, the release
sign-off of both ECO levels, the own checks on the ECO layouts and the
hand-off views. All four configurations gave SIGNOFF PASS under the
release bars, the lock check included, and every own check passed (the
one row of signoff/pending is the project's own item on the floorplan
checks of the routed layouts, listed below) ([run 021](runs/021-eco-top-gds-drc.rst),
section 4). The clone's netlists, DEF and GDS equal those of the
step-by-step build and of release 1.5's first build at commit `7a3ed45`
([run 020](runs/020-eco-aging-floor.rst), section 9) by sha256; commit
`b592c6a` adds the comparison of the ECO top's GDS with release 1.4's
and a search of the top's DRC windows for the ECO cells. Later commits
change documents and records, and the writer of the GDS comparison's
damaged case.

![Partition after the ECO, run 020](runs/egs_port-aging_floor.png)

The routed partition of release 1.5 with the 11 ECO cells in red and
their nets in yellow, near the interval registers at the east side
(`make eco-picture`, which also draws a 30 um detail).

Release 1.4 (commit `dcb88e7`, run 019) added the turn assertion of the
pool banks. Release 1.3 (`320f124`, run 018) extended five bench runs
for a second mutant draw, release 1.2 (`7e2ff48`, run 017) changed the
top's M8 and M9 bump straps, and release 1.0 is commit `7ef7306` (run
013). RTL freeze is declared at commit `2b8d961`. The RTL and testbench of
release 1.4 now stand in the lock, and later changes to the design are
made as ECOs.

## Targets and results

Figures come from run 020 (release 1.5, first built at commit `7a3ed45`
and rebuilt byte for byte at `b592c6a` in run 021): the whole
sign-off runs of both ECO levels
(`build/signoff/NAME_aging_floor/report.json`), `make own-checks-eco` on
the ECO layouts and the patched testbench that sign-off runs. The
hand-off views of release 1.5 are made from the ECO partition and from
the top's release 1.4 database with the ECO partition's views
(`make views-eco`). Figures of the top's own layout equal those of run
017, and the second mutant draw comes from run 018 (release 1.3).

| Target                                  | Specification               | Measured (run 020)                         |
|-----------------------------------------|-----------------------------|--------------------------------------------|
| Sign-off, `egs_port_aging_floor`        | SIGNOFF PASS                | SIGNOFF PASS, 30 checks                    |
| Sign-off, `egs_top_aging_floor`         | SIGNOFF PASS                | SIGNOFF PASS, 31 checks                    |
| Sign-off, release 1.4 levels            | SIGNOFF PASS                | SIGNOFF PASS, 30 and 31 checks             |
| ECO cells added, cells moved            | at most 40, none            | 11 and 0 (partition), 0 (top)              |
| Enqueue rate at AGING intervals 1 and 3 | at least 666 per 1,000      | 666 and 666 (477 and 614 in release 1.4)   |
| Setup, every mode, slow corner          | not negative                | +32.7 ps partition, +42.2 ps top           |
| Hold, every mode, fast corner           | not negative                | +17.4 ps partition, +24.9 ps top           |
| Flat timing across the hierarchy        | not negative                | setup +32.0 ps, hold +17.5 ps (`make check-flat`) |
| Clock arrival across levels             | within 56 ps of the mean    | 31.4 ps at most (`make check-clock-levels`) |
| Enqueue and dequeue rate, slowest port  | at least 666 per 1,000      | 666 and 666 (`+test=workload`)             |
| Dequeue rate, two and three stalled     | at least 666 per 1,000      | 666 and 666 (`+test=stalls`)               |
| Empty-port latency                      | at most 14 cycles           | 10 (`+test=latency`)                       |
| Credit to dequeue, stalled port         | at most 5 cycles (Interface 3.4) | 5 (`+test=latency`)                   |
| Coverage, lines and branches            | at least 90%                | 99.4% and 99.1% partition, 97.3% and 94.1% top |
| Mutants caught, all and control         | 85% and 70%                 | 28/30 and 18/20 partition, 29/30 and 19/20 top |
| Mutants of a second draw (`--seed 2`)   | 85% and 70%                 | 29/30 and 17/20 partition, 29/30 and 19/20 top (run 018) |
| Planted faults caught                   | every `[[fault]]`           | 1 of 1 at each ECO level; 3 of 3 at each release 1.4 level |
| Gate-level bench                        | passes on both netlists     | 24 of 24 runs at each level (`gatesim`)    |
| Memory BIST of the routed netlists      | every macro passes          | 5 engines, 32 banks, over JTAG (`make bist-final`) |
| Static drop, workload power             | 0.5% partition, 1.9% top    | 0.24% partition, 1.58% top                 |
| Static drop at 1.25 x, SRAM figures     | at most 3% summed           | 0.41% + 1.41% = 1.81% (`make ir-port ir-top`) |
| Scan chains, flops per chain            | at most 1,200               | 34 chains, 1,066 at most, all shift (`make check-scan-top-final`) |
| Control outputs after reset, `tck` stopped | never unknown            | none unknown from four starts (`make check-reset-final`) |
| SLVT share of cells                     | at most 28%                 | 0% (`make check-slvt`)                     |
| Cells, `egs_port`                       | 22,531 (specification, corrected from 22,000) | 22,531 (synthesis), 22,542 after the ECO |
| Cells, `egs_top` alone                  | 24,252 (corrected from 15,000), at most 30,000 | 24,252 (synthesis)      |
| Utilization, `egs_port`                 | 54%                         | 54.3% (`make check-floorplan`)             |
| Utilization, `egs_top`                  | 52%                         | 52.4% (`make check-floorplan-top`)         |
| Die area, `egs_port` and `egs_top`      | at most 13,230 and 80,550 um2 | 13,150 and 80,207 um2                    |
| Aspect                                  | 1.0 to 1.3                  | 1.04 partition, 1.28 top                   |
| Power on the workload                   | about 150 mW planned        | 14.6 mW a partition, 110.0 mW the block    |

## Status

Closed: the specification, interface, design review (with the review of
the second floorplan), verification plan, power plan and integration
notes, all brought to release 1.5; the full RTL of both levels with all
32 SRAMs; the self-checking bench (12 runs at each level) and the
partition testbench; both levels of release 1.4 signed off under the
release bars on the second floorplan, which meets the utilization and
die-area targets of both levels (runs 011 and 012 hold the attempts); the
ECO `aging_floor` as patches and a script on release 1.4's databases,
both ECO levels signed off with their `[frozen]` tables and goals, and
the project's checks of the routed levels passing on the ECO layouts
(run 020), the ECO top's GDS compared with release 1.4's on every layer
(run 021); the project's own checks, each with a case on which it fails;
the hand-off views of both levels, taken from the ECO layouts
(`make views-eco`); reproducible builds.

Open:

- The floorplan checks, run on the routed ECO layouts, each fail one item
  that release 1.4's routed layouts fail in the same way: the partition's
  widest `scan_en` net drives 65 pins (bar 64) and the top's utilisation
  is 55.7% (52% within 3 points). Their targets are set for the placed
  database, where both levels pass (signoff/pending, run 020).
- The top's `[frozen]` table compares ports, netlist, clock tree and logic
  only: sign-off refuses a start DEF equal to the final one, the top's DEF
  is release 1.4's file, and sign-off cannot read the flow's databases
  (a newer schema). Two comparisons of the ECO top stage stand in for the
  layout items and layers: the DEF byte for byte with release 1.4's, and
  the GDS cell by cell on every layer with release 1.4's, the partition's
  cell with the ECO partition's GDS (`eco/top_gds.py`, with its failing
  case in `make own-checks-eco`, run 021).
- The enqueue-rate bound of 666 at written AGING intervals 1 and 3 has no
  margin: with other bench seeds one window of 1,500 cycles read 665, and
  windows of 3,000 cycles read 664 or 665 in three of twelve seeds.
- The ECO's DRC windows: draws 1 to 5 of the ECO partition passed and
  together hold all 11 new cells and every rerouted wire
  (`make eco-drc-windows`). Draws 1 to 11 of the ECO top passed and hold
  19 of the 44 new cells that the four partitions place (5 in `u_port0`,
  7 in `u_port1`, 7 in `u_port2`, none in `u_port3`) and 13,404 of 23,232
  points along the rerouted wiring (`make eco-drc-windows-top`, run 021);
  the other 25 cells were not run in the top's context.
- Mutant 24 of the partition survives with the ECO's bench: with the
  sweep at 5 or slower it delays one packet by one lookup cycle, which no
  bound of the interface limits (Karst-EGS Verification Plan, section
  10.3).
- Sign-off's DRC deck ran on the windows that it draws (36 of 144 in the
  partition, 172 of 858 in the top), which favour windows with more
  signal wires. Draws 1 to 4 of the top of release 1.2 and draws 1 to 5 of
  the partition, whose layout is unchanged since release 1.0, passed
  (runs 017 and 018). The other windows were not run.
- Mutant survivors at the release: the top's 17 (a miss at the pins:
  only a grant's timing at one bank changes, and no pin steers link
  writes to a bank; the turn assertion catches it on a copy of the RTL,
  but sign-off's mutants check reads the RTL without assertions, so it
  still counts as a survivor there) and 91 (argued equivalent), and the partition's 102 and 104 (argued
  equivalent) and 28, which only the partition testbench catches, and
  sign-off does not run that at a release (Karst-EGS Verification Plan,
  section 9).
- Survivors of the second draw (`--seed 2`, run 018): the top's 15 and 106
  (misses: only the timing of pool accesses changes, which no bound of
  the interface limits; the turn assertion catches 15 on a copy of the
  RTL, as for 17), and the partition's 3 and 90 (argued
  equivalent), 96 (needs four unserved next-pointer reads of one port,
  which no run reaches) and 101 (shows only with a faulty macro, which
  the bench never builds).
- The contention run catches mutants 21 and 100 with its seed 2; other
  seeds miss one or both.
- The bench's twelve runs add up to 28 to 41 s with the machine's load
  (31.7 s at the top and 40.6 s at the partition in the release run of
  run 019, 34.2 s and 34.8 s in that of run 018), against the 40 s that
  sign-off advises. The turn assertion added about 8% of CPU time. The
  runs extended in release 1.3 add 5,791 cycles to the 110,067 of the
  twelve.
- Two equivalents proved by sign-off and one mutant set aside by its rule
  are not counted above.
- Timing that touches an SRAM rests on the macros' typical-only views and
  is an estimate, as are the hand-off Liberty views. The top's worst
  setup path ends at a descriptor bank's write data.
- The routed-layout checks and whole sign-off runs take about 40 minutes
  with 12 cores and run outside CI. The second mutant draw is not part of
  sign-off and was run by hand (run 018).

Weaknesses known and not yet addressed:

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
builds both levels of release 1.4 from a clean checkout to GDS, runs
`signoff run` on the partition and then the top and the project's own
checks (`make own-checks`), then applies the ECO `aging_floor`
(`make eco-port eco-top`), runs `signoff run` on both ECO levels, the
own checks on the ECO layouts (`make own-checks-eco`) and builds the
hand-off views from them (`make views-eco`). `SIGNOFF_FLAGS=--release`
applies the release bars, which compare figures with runs/signoff.csv;
`--record` renews that file in a run of its own. Both levels lay out in
about 5 minutes, and the ECO stage takes half a minute. `make help` lists
the other targets.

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
