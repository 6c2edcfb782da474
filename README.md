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

The layout picture of the routed top goes here (not yet run).

## Targets and results

The targets of the specification are listed below against the measured
results.

| Target                                  | Specification               | Measured    |
|-----------------------------------------|-----------------------------|-------------|
| Core clock, `func` and `bist`           | 1.12 ns at SS and FF        | not yet run |
| AHB-Lite and JTAG clocks                | 2.0 ns and 20 ns            | not yet run |
| Scan shift                              | 10 ns                       | not yet run |
| Enqueue rate, slowest port              | at least 666 per 1,000      | not yet run |
| Dequeue rate, slowest port              | at least 666 per 1,000      | not yet run |
| Empty-port latency                      | at most 14 cycles           | not yet run |
| Cells, `egs_port`                       | 22,000 planned              | not yet run |
| Cells, `egs_top` alone                  | 15,000 planned              | not yet run |
| Placed cells, whole block               | about 103,000               | not yet run |
| Utilization, `egs_port` and `egs_top`   | 54% and 52%                 | not yet run |
| Outline aspect ratio                    | 1.0 to 1.3                  | not yet run |
| Static drop at workload power           | 0.5% and 1.9% per level     | not yet run |
| Static drop at 1.25 x, SRAM figures     | at most 3% (21 mV)          | not yet run |
| SLVT share of cells                     | at most 28%                 | not yet run |
| Flops per scan chain                    | at most 1,200               | not yet run |
| Memory BIST on the final netlist        | passes                      | not yet run |
| DRC and LVS                             | clean                       | not yet run |
| Sign-off, `egs_port` and `egs_top`      | SIGNOFF PASS                | not yet run |

## Status

The interface specification, the specification with its derived budgets,
the design review and the verification plan are written. The RTL,
testbench, flow and sign-off configuration are in progress, and no run
has been recorded in `runs/`. The design is not signed off.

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
