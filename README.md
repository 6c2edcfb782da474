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

![Routed top, run 009](runs/egs_top-routed.png)

The routed top of run 009: four mirrored copies of the partition at the
corners, the pool's SRAM columns in the vertical spine, the corridor
across the middle, and the paired power straps of the upper layers over all.

## Targets and results

Figures come from commit `d4bcb2d`, whose clean-checkout `.ci/run` passed 18 of 18 steps in 18 min 36 s (RTL of `dce80c7`, `BUCKETS` = 6):
the bench from `make bench`, the layout from run 009 with the top settings of commit `3b0e65b`
([runs/009-six-buckets-both-levels-routed.rst](runs/009-six-buckets-both-levels-routed.rst)),
the mutants from `signoff run --only mutants`. The whole `signoff run` has
not been run on either level, so no row below is signed off.

| Target                                  | Specification               | Measured                                   |
|-----------------------------------------|-----------------------------|--------------------------------------------|
| Core clock, `func`, slow corner, routed | 1.12 ns                     | +20.9 ps partition, +9.1 ps top (run 009)  |
| Hold, fast corner, routed               | met                         | +11.1 ps partition, +11.2 ps top (run 009) |
| AHB-Lite and JTAG clocks                | 2.0 ns and 20 ns            | not reported on their own yet              |
| Scan shift                              | 10 ns                       | not reported on its own yet                |
| Enqueue rate, slowest port              | at least 666 per 1,000      | 666 (`+test=workload`)                     |
| Dequeue rate, slowest port              | at least 666 per 1,000      | 666 (`+test=workload`)                     |
| Dequeue rate, two and three stalled     | at least 666 per 1,000      | 666 and 666 (`+test=stalls`)               |
| Empty-port latency                      | at most 14 cycles           | 10 (`+test=latency`)                       |
| Cells, `egs_port`                       | 22,000 planned              | 22,531 (synthesis)                         |
| Cells, `egs_top` alone                  | 15,000 planned              | 24,252 (synthesis), open                   |
| Utilization, `egs_port`                 | 54%                         | 53.8% (run 009)                            |
| Utilization, `egs_top`                  | 52%                         | 44.2% (run 009), open                      |
| Die, `egs_port` and `egs_top`           | aspect 1.0 to 1.3           | 104.976 x 125.280 um (1.19), 299.376 x 276.480 um (1.08) |
| Routing DRC and antennas                | clean                       | 0 and 0 at both levels (run 009)           |
| Static drop at 1.25 x, SRAM figures     | at most 3% (21 mV)          | 2.8% at the top's cells on an earlier floorplan (run 004), not rerun |
| SLVT share of cells                     | at most 28%                 | 0% (`make check-slvt`)                     |
| Flops per scan chain                    | at most 1,200               | 976 at most, partition (`make check-scan-port`) |
| Mutants, `egs_port`                     | 85% caught                  | 29 of 30 and 18 of 20 (control)            |
| Mutants, `egs_top`                      | 85% caught                  | 27 of 30 and 16 of 20 (control; 2 proved equivalent, 1 set aside) |
| Memory BIST on the final netlist        | passes                      | not yet run                                |
| LVS                                     | clean                       | not yet run                                |
| Sign-off, `egs_port` and `egs_top`      | SIGNOFF PASS                | not yet run                                |

## Status

Closed: the specification, interface, design review and verification
plan; the full RTL of both levels with all 32 SRAMs; the self-checking
bench (10 runs, passing at both levels with `signoff run --only
lock,design,bench`); mutants at both levels above 85%; constraints for the
`func`, `bist` and `shift` modes of both levels; both levels synthesized,
placed, clock-tree built and routed with no DRC, no antenna violation and
positive setup and hold slack at both corners (run 009).

Open:

- The whole `signoff run` of either level, with its GDS, LVS, IR, corner
  and parasitic checks. The design is not signed off.
- Top utilisation, 44.2% against 52%: the spine's SRAM columns leave the
  top's own cells too little to fill (run 009, section 6).
- Top cell count, 24,252 against the planned 15,000.
- Coverage, memory BIST on the final netlist, flat timing across the
  hierarchy and the IR run on the final top: not yet run.
- RTL freeze is not declared.

## Use

`make ci` runs the checks of continuous integration. `make signoff`
builds both levels from a clean checkout to GDS and signs them off.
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
