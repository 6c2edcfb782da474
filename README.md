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

![Routed top, run 010](runs/egs_top-routed.png)

The routed top of run 010: four mirrored copies of the partition at the
corners, the pool's SRAM columns in the vertical spine, the corridor
across the middle, and the paired M8 and M9 power straps over all.

## Targets and results

Figures come from run 010 ([runs/010-first-whole-signoff.rst](runs/010-first-whole-signoff.rst))
on the layout of commit `7a64669`: the whole `signoff run` of each
level (`build/signoff/NAME/report.json`), the project's own checks of
`make own-checks`, and `make bench`. RTL freeze is declared at commit
`2b8d961`; since then an RTL change needs a reason from a report, a
review or a failing test. A clean-checkout `.ci/run` of commit `95ee809`
passed 18 of 18 steps in 12 min 7 s.

| Target                                  | Specification               | Measured (run 010)                         |
|-----------------------------------------|-----------------------------|--------------------------------------------|
| Sign-off, `egs_port`                    | SIGNOFF PASS                | SIGNOFF PASS, 28 checks passed             |
| Sign-off, `egs_top`                     | SIGNOFF PASS                | SIGNOFF PASS, 29 checks passed             |
| Setup, every mode, slow corner          | not negative                | +12.5 ps partition, +22.1 ps top           |
| Hold, every mode, fast corner           | not negative                | +13.2 ps partition, +21.8 ps top           |
| Flat timing across the hierarchy        | not negative                | setup +12.1 ps, hold +16.9 ps (`make check-flat`) |
| Clock arrival across levels             | within 56 ps of the mean    | 38.3 ps at most (`make check-clock-levels`) |
| Enqueue and dequeue rate, slowest port  | at least 666 per 1,000      | 666 and 666 (`+test=workload`)             |
| Dequeue rate, two and three stalled     | at least 666 per 1,000      | 666 and 666 (`+test=stalls`)               |
| Empty-port latency                      | at most 14 cycles           | 10 (`+test=latency`)                       |
| Coverage, lines and branches            | at least 90%                | 99.4% and 99.1% partition, 97.1% and 93.9% top |
| Mutants caught, all and control         | 85% and 70%                 | 29/30 and 18/20 partition, 27/30 and 16/20 top |
| Gate-level bench, memory BIST among it  | passes on both netlists     | 20 of 20 runs at each level (`gatesim`)    |
| Static drop, workload power             | 0.5% partition, 1.9% top    | 0.28% partition, 1.75% top                 |
| Static drop at 1.25 x, SRAM figures     | at most 3%                  | 1.62% top (`make ir-top`) with the partition's 0.34% on top |
| Scan chains, flops per chain            | at most 1,200               | 34 chains, 1,066 at most, all shift (`make check-scan-top-final`) |
| Control outputs after reset, `tck` stopped | never unknown            | none unknown from four starts (`make check-reset-final`) |
| SLVT share of cells                     | at most 28%                 | 0% (`make check-slvt`)                     |
| Cells, `egs_port`                       | 22,000 planned              | 22,531 (synthesis)                         |
| Cells, `egs_top` alone                  | 15,000 planned              | 24,252 (synthesis), open                   |
| Utilization, `egs_port`                 | 54%                         | 54.3% (`make check-floorplan`)             |
| Utilization, `egs_top`                  | 52%                         | 48.0% (`make check-floorplan-top`), open   |
| Die, `egs_port` and `egs_top`           | aspect 1.0 to 1.3           | 104.976 x 125.280 um (1.19), 299.376 x 276.480 um (1.08) |
| Power on the workload                   | about 150 mW planned        | 14.6 mW a partition, 110.0 mW the block    |

## Status

Closed: the specification, interface, design review and verification
plan; the full RTL of both levels with all 32 SRAMs; the self-checking
bench (10 runs); both levels synthesized, placed, clock-tree built,
routed and written to GDS; the whole `signoff run` of the partition with
SIGNOFF PASS; the project's own checks of flat timing, clock arrival
across levels, scan shift through every chain of the routed netlists,
the four-state reset of the routed netlists, the drop at 1.25 times the
workload with the specification's SRAM figures, and the SLVT share, each
with a case on which it fails.

Open:

- Top utilization is 48.0% against 52%, and `make check-floorplan-top`
  fails on it. The spine's SRAM columns alone take 21,802 um2 beside the
  partitions (run 009, section 6).
- Top cell count, 24,252 against the planned 15,000 (sign-off's ceiling
  is 30,000).
- `make check-floorplan-top` also reports four macros whose pins face
  away from the mean of the logic they connect to: `u_port0`, `u_port2`
  and the descriptor banks of pool banks 2 and 3. Their orientation is
  the one the floorplan of the specification gives; the check's rule and
  the floorplan disagree, and neither is changed yet.
- Sign-off's DRC deck runs on a sample of windows (36 of 143 in the
  partition, 168 of 840 in the top), as the command chooses; the other
  windows have not been run.
- The layout's GDS is not identical byte for byte from one build to the
  next, so any rebuild of the partition needs both sign-off runs again
  before the top's `levels` check passes.
- The checks on routed layouts (`make own-checks`) and both whole
  sign-off runs take over an hour and run outside CI.

## Use

`make ci` runs the checks of continuous integration. `make signoff`
builds both levels from a clean checkout to GDS, runs `signoff run` on
the partition and then the top, and then the project's own checks
(`make own-checks`), which read the sign-off runs' exports. On 8 cores
the layout of both levels takes about 5 minutes, the partition's
sign-off 18 and the top's 47. `make help` lists the other targets.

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
