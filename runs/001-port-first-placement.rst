.. ============================================================================
.. 001-port-first-placement.rst   First placements of the port partition
.. ============================================================================

=====================================
Run 001: First Partition Placements
=====================================

1 Setup
=======

The partition was placed from the first two netlists of synthesis with
``make place-port``. The outline is sized by ``flow/scripts/port_floorplan.tcl``
at 54% utilisation, counting every flop as its scan twin and the taps, with
an aspect of 1.2. The four counter banks sit in a 2 x 2 group at the west
edge, turned MY so that their pins face the logic, with a 4.32 um routing
channel between the columns. All pins lie on the east edge. Setup figures are
at the slow corner with the functional SDC (scan flops, clock gates, 5% derates
and 34 ps uncertainty included), on estimated wires, before the clock tree.

2 Results
=========

The table below compares the two netlists.

======================== ================== ==================
Figure                   27,533 cells       26,974 cells
======================== ================== ==================
Registers                7,004              6,888
Die (um)                 112.32 x 136.08    111.02 x 133.92
Utilisation, placed      53.7%              54.1%
Instances, placed        n/a                30,485
WNS (ps)                 -46.4              -62.8
TNS (ps)                 -424               -420
Placement overflow       0.099              0.100
Scan chains              7 x 1,000-1,001    7 x 984
Widest scan_en net       48 pins            48 pins
Flow time (place-port)   74 s, no gate      83 s with gate
======================== ================== ==================

Every failing endpoint of the second netlist starts at the input
``pool_pick_ready``, as ``make paths-port`` shows::

   from                  to                    paths  worst_ps
   port pool_pick_ready  u_calendar.u_credit       8     -62.8
   port pool_pick_ready  u_calendar.u_lwr          1     -12.2

The input arrives 400 ps after the clock and then passes some 20 gates of the
credit update before ``credit_count``. The partition misses the 56 ps goal by
7 ps on this one input. The fix belongs in the RTL: register the ready, or
take the credit decrement from the registered pick.

3 Checks
========

The placement gate (constraints, macros, supplies) and the floorplan and scan
check passed on both netlists. A rebuild of the second netlist from an empty
``build/egs_port`` took 66 s on eight threads and gave the same slack to the
picosecond. ``runs/egs_port-placed.png`` shows it (``make pictures``). ``make check-cases`` showed each check failing
on its damaged copy of the placed partition (``tests/cases/``). The early
sign-off run on ``3_place.def`` gave SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passing. Hold, routing and the
partition's own drop were not run.
