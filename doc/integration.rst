.. ============================================================================
.. integration.rst   Notes for placing Karst-EGS in the chip
.. ============================================================================

==============================
Karst-EGS Integration Notes
==============================

Karst-EGS is handed over as one hardened block, ``egs_top``, which
contains four placed copies (``u_port0`` to ``u_port3``) of the hardened
port partition ``egs_port``. The block schedules four 400GbE ports. It
takes enqueue from the traffic manager at its west edge, sends descriptors
to the packet buffer at its east edge, and is configured over AHB-Lite and
tested over JTAG at its north edge. Its ports and registers are specified
in Karst-EGS Interface, and its structure and budgets in Karst-EGS
Specification.

Release 2.2 has two speed grades on one layout. The core clock ``clk``
runs at the specification's 892.9 MHz (1.12 ns) or, in the 1000 grade, at
1.0 GHz (1.0 ns). Function, throughput and latency in cycles are the same
in both (Karst-EGS Interface, section 11). Each level is laid out once,
against the 1.0 GHz constraints, and signed off at both grades.

The figures of these notes are taken from run 030, the release run of
release 2.2 (commit ``caf8f3b``), with the sign-off runs of both levels at
both grades under the release bars, unless a section names another run.
All four runs ended with SIGNOFF PASS, and the project's own checks of
both grades ran on the same layouts.


1 Hand-off views
================

The views are built by ``make views`` into one folder for each level,
``build/views/egs_top`` and ``build/views/egs_port``. ``make signoff``
builds them last, after the sign-off runs and the own checks of both
grades. Both grades share the layout, so one GDS, LEF, netlist and set of
SPEF files of each level serve both. The Liberty views are written once,
because a timing model holds delays and setup and hold times, not a clock
period. Only the constraints differ, and each grade has its own SDC file
for each mode.

A view is rebuilt when the content of a file it rests on changes. The
build stops if such a file is missing, or if a layout or constraint file
differs from the one that the level's last sign-off run read with a PASS.
The SDC files of the 1000 grade are taken only from that grade's own
passing runs (``egs_port_1000`` and ``egs_top_1000``), on the same
layouts, and ``VIEWS_GRADES=892`` leaves them out while that grade is
open. Release 1.5's views are rebuilt from its commit, ``b592c6a``.

1.1 Views
---------

Every view of the hand-off is listed below. The corners are slow (SS,
0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).
"Estimate" marks a view whose timing rests on the SRAMs' typical-only
models (section 8.1).

=========================== ====== ================ ==================================== ================================== ========
File                        Level  Corner or        Use                                  Rests on                           Estimate
                                   mode
=========================== ====== ================ ==================================== ================================== ========
``egs_top.gds``             top    all              layout for the chip's GDS, with the  routed top, partition GDS merged
                                                    four partitions merged
``egs_top.lef``             top    all              abstract for placement and routing,  routed top database
                                                    pins and obstructions on M1 to M9
``egs_top.v``               top    all              gate-level netlist of the top, the   routed top database
                                                    partitions as instances
``egs_top_slow.lib``        top    slow             timing model of the whole block      routed top, its slow SPEF, kit SS  estimate
                                                                                         cells, SRAM models,
                                                                                         ``egs_port_slow.lib``
``egs_top_typical.lib``     top    typical          timing model of the whole block      the same at TT                     estimate
``egs_top_fast.lib``        top    fast             timing model of the whole block      the same at FF                     estimate
``egs_top_slow.spef``       top    slow             parasitics of the top's own nets     sign-off's extraction of the top
``egs_top_typical.spef``    top    typical          parasitics of the top's own nets     sign-off's extraction of the top
``egs_top_fast.spef``       top    fast             parasitics of the top's own nets     sign-off's extraction of the top
``egs_top_func.sdc``        top    func, 892.9 MHz  constraints with the port budgets    committed, signed off by
                                                                                         ``egs_top``
``egs_top_bist.sdc``        top    bist, 892.9 MHz  as above                             as above
``egs_top_shift.sdc``       top    shift, 892.9 MHz as above                             as above
``egs_top_1000_func.sdc``   top    func, 1.0 GHz    constraints with the port budgets    committed, signed off by
                                                                                         ``egs_top_1000``
``egs_top_1000_bist.sdc``   top    bist, 1.0 GHz    as above                             as above
``egs_top_1000_shift.sdc``  top    shift, 1.0 GHz   as above                             as above
``egs_port.gds``            port   all              layout of one partition, for checks  routed partition
                                                    of the partition alone
``egs_port.lef``            port   all              abstract that the top was placed and routed partition database
                                                    routed with
``egs_port.v``              port   all              gate-level netlist, for flat timing  routed partition database
``egs_port_slow.lib``       port   slow             timing model that the top reads      routed partition, the flow's SPEF, estimate
                                                                                         kit SS cells, SRAM model
``egs_port_typical.lib``    port   typical          timing model that the top reads      the same at TT                     estimate
``egs_port_fast.lib``       port   fast             timing model that the top reads      the same at FF                     estimate
``egs_port_slow.spef``      port   slow             parasitics of each copy, for flat    sign-off's extraction of the
                                                    timing                               partition
``egs_port_typical.spef``   port   typical          as above                             as above
``egs_port_fast.spef``      port   fast             as above                             as above
``egs_port_func.sdc``       port   func, 892.9 MHz  constraints with the partition's     committed, signed off by
                                                    budgets                              ``egs_port``
``egs_port_bist.sdc``       port   bist, 892.9 MHz  as above                             as above
``egs_port_shift.sdc``      port   shift, 892.9 MHz as above                             as above
``egs_port_1000_func.sdc``  port   func, 1.0 GHz    constraints with the partition's     committed, signed off by
                                                    budgets                              ``egs_port_1000``
``egs_port_1000_bist.sdc``  port   bist, 1.0 GHz    as above                             as above
``egs_port_1000_shift.sdc`` port   shift, 1.0 GHz   as above                             as above
=========================== ====== ================ ==================================== ================================== ========

The top's LEF and Liberty are written by the router from the routed
database of the top, each Liberty in a session of its own with that
corner's libraries alone loaded. The partition's LEF and Liberty are the
views that its abstract step wrote the same way, one corner a session, and
that the top's layout and the sign-off runs of both grades read. Each
Liberty view carries a comment in its first line that marks it as an
estimate.

1.2 Check of the views
----------------------

The check that ends ``make views`` (also ``make check-views``) finds the
15 files of each level present and not empty, each Liberty view named and
characterized for its own corner, each holding every pin of its level's
LEF in the same direction, and the LEF's pins equal to the netlist's
ports. ``make check-views-cases`` puts eight faults into a copy of the
partition's views, and the check must fail on it with every finding that
the case expects.

Built by ``make views`` in run 030, the views of each level held 15 of 15
files, the partition's 375 signal pins and the top's 825 with two
supplies each, and the check passed. The GDS files are 39.8 MB
(partition) and 110.6 MB (top), the SPEF files 47.3 and 87.2 MB, and the
Liberty views 1.0 to 2.3 MB.

A setup arc at a west input can be small or negative and its hold arc
large, because the models count the clock insertion delay inside the
block (section 4.1) from the ``clk`` pin. The early times of a
clock-to-output arc stand in the timing groups that carry an ``sdf_cond``.

1.3 How the timing views are made
---------------------------------

Each timing view is written from the layout's final functional SDC, which
is that of the 1.0 GHz grade, with its ``set_driving_cell`` lines removed,
because a driving cell would be counted into every arc. The period in that
SDC sets no arc of the view. Clocks are propagated through the built tree.
``scan_en`` is freed from case analysis in both levels' views, and
``test_mode`` in the top's, so a model holds the arcs of all three modes
and the chip's own modes set the test pins.

The setup and hold arcs of a view contain the SDC's derates (5% on cells
and nets, 10% on the SRAMs), and its clock-to-output arcs do not. The
derates are the same at both grades. On release 1.2's views (run 017), a
slow view of the top written once more with the derates removed differed
in all 1,966 of its setup and hold tables and in none of its 2,680 delay
and slew tables.

The router leaves out of a timing model every exception that names a
``-to`` or ``-through`` point, which in ``egs_top`` are those of the
clock-domain crossings. A path that such an exception relaxes is timed in
the model without it, which can only be tighter than the SDC.

The SPEF files of the hand-off are sign-off's own extraction of each
level's routed layout, and the top's timing views read them. The
partition's timing views read the flow's extraction of the same layout.
ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The top's SPEF covers its own nets and ends at
the partitions' pins.


2 Reading the partition inside the top
======================================

The top's LEF and Liberty are complete. A chip that places and times
``egs_top`` as one cell needs no partition view. The partition's views
are given so that the integrator can time the block flat, with both
netlists and the parasitics of each level. One corner is read in each
session, as below at the slow corner and at 892.9 MHz.

.. code-block:: tcl

   # kit cells and SRAM models of the corner, no egs_port Liberty
   foreach lib $slow_kit_libraries { read_liberty $lib }
   read_liberty fakeram_256x64.lib
   read_liberty fakeram7_256x32.lib

   read_verilog egs_port/egs_port.v
   read_verilog egs_top/egs_top.v
   link_design egs_top

   read_spef egs_top/egs_top_slow.spef
   foreach copy {u_port0 u_port1 u_port2 u_port3} {
     read_spef -path $copy egs_port/egs_port_slow.spef
   }

   # egs_top_1000_func.sdc for the 1000 grade
   read_sdc egs_top/egs_top_func.sdc

The project runs flat timing of this kind at each grade (``make
check-flat`` and ``make check-clock-levels`` with ``GRADE=892`` or
``GRADE=1000``), with the grade's SDC files and the parasitics of that
grade's sign-off runs. On the layouts of run 030 it gave the worst slacks
below, in the ``func`` and ``bist`` modes.

=========== ============ ==================================================== =========
Grade       Setup, SS    Setup path                                           Hold, FF
=========== ============ ==================================================== =========
892.9 MHz   +138.4 ps    ``deq3_credit`` to its credit register in the top    +17.3 ps
1.0 GHz     +18.4 ps     the same                                             +17.3 ps
=========== ============ ==================================================== =========

Inside a partition the worst setup path runs from a threshold register to
the classifier's level compare, with +39.2 ps at 1.0 GHz. The worst hold
path at the fast corner runs inside each partition, from ``bist_done`` to
the scan input of a counter result flop, in every mode.

Karst-EGS Specification, section 6.1, holds the mean clock arrival at a
partition's port registers within 30 ps of the mean at the top registers
that they exchange data with, at each corner and grade. On run 030's
layouts the partitions' port registers lay 8.6 to 15.6 ps before the top's
at the slow corner and 5.6 to 11.4 ps after them at the fast corner. At
every flop on a port or a partition pin, ``clk`` arrived within 35.0 ps of
the mean of all flops at the slow corner and within 16.7 ps at the fast
corner, against 56 ps allowed at 892.9 MHz and 50 ps at 1.0 GHz.

The partition's SDC files time it alone, with the budgets that its pins
take from each path through the top at each grade (Karst-EGS
Specification, section 10.2). They are not read in a flat session.


3 Placing the block
===================

The block's die is 320.112 x 250.560 um (80,207 um2), and each
partition 117.504 x 112.320 um. The outline, the partitions' quadrants
and the macro columns are derived in Karst-EGS Specification, section 8.
The block's pins lie on three edges as listed below.

====== ====================================================================
Edge   Pins
====== ====================================================================
West   ``enqP_valid``, ``enqP_ready``, ``enqP_data``
East   ``deqP_valid``, ``deqP_data``, ``deqP_credit``
North  ``ahb_*``, ``jtag_*``, ``scan_*``, ``test_mode``, clocks and resets
====== ====================================================================

The west edge faces the traffic manager and the east edge the packet
buffer's read scheduler, because the port budgets of section 4.2 assume
these neighbours. The block is placed in orientation R0 only, and its LEF
gives no symmetry. Its grid is built for the package's bump grid, which
sets where the block may be placed (Karst-EGS Power Plan). The block
routes signals on M1 to M7 and carries its power grid on M8 and M9, which
its LEF obstructs with the rest, so chip signals do not cross it.


4 Clocks and port budgets
=========================

4.1 Clocks
----------

The block has three clocks, asynchronous to each other, which all enter
at the north edge. Only ``clk`` differs between the grades. The clocks are
listed below with the clock arrival at the top's own registers behind each
pin, as the top's sign-off runs of run 030 recorded it.

====== ========== ========== =========== =========== =========== =========== ===========
Clock  892.9 MHz  1000 grade Setup unc.  Hold unc.   Arrival SS  Arrival TT  Arrival FF
====== ========== ========== =========== =========== =========== =========== ===========
clk    1.12 ns    1.0 ns     34 ps       8 ps        304 ps      224 ps      179 ps
hclk   2.0 ns     2.0 ns     34 ps       8 ps        61 ps       44 ps       35 ps
tck    20 ns      20 ns      34 ps       8 ps        72 ps       51 ps       40 ps
====== ========== ========== =========== =========== =========== =========== ===========

The runs of both grades recorded the same arrivals, since they read one
layout. In the shift mode ``clk`` and ``hclk`` run at 10 ns at both
grades. ``tck`` may be stopped whenever JTAG is not in use. Every crossing
between the clocks is bounded inside the block to one ``clk`` period,
1,120 ps at 892.9 MHz and 1,000 ps at 1.0 GHz (Karst-EGS Specification,
sections 6.4 and 10.1), and the chip's constraints must treat the three
clocks as asynchronous.

4.2 Port budgets
----------------

Each budget is the time that a path may take outside the block, counted
from the mean clock arrival at the block's port registers and not from
the clock pin. For the budgets to apply as given, the chip's clock tree
must reach the block's clock pins earlier than the chip's registers on the
same paths, by the arrivals of section 4.1. The budgets are listed below,
each with a minimum delay of 0.

====== =============================================== ====== =========== =========== ==========
Edge   Ports                                           Clock  func and    func and    shift
                                                              bist,       bist,
                                                              892.9 MHz   1.0 GHz
====== =============================================== ====== =========== =========== ==========
West   ``enqP_valid``, ``enqP_data`` in,               clk    505 ps      505 ps      505 ps
       ``enqP_ready`` out
East   ``deqP_credit`` in, ``deqP_valid``,             clk    730 ps      730 ps      730 ps
       ``deqP_data`` out
North  ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,    hclk   1,000 ps    1,000 ps    1,000 ps
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready`` in, ``ahb_hrdata``,
       ``ahb_hreadyout``, ``ahb_hresp`` out
North  ``jtag_tms``, ``jtag_tdi`` in, ``jtag_tdo`` out tck    8,000 ps    8,000 ps    8,000 ps
North  ``scan_en``, ``scan_in[32:0]`` in,              clk    448 ps      400 ps      4,000 ps
       ``scan_out[32:0]`` out
North  ``scan_in[33]`` in, ``scan_out[33]`` out        hclk   800 ps      800 ps      4,000 ps
====== =============================================== ====== =========== =========== ==========

The west, east and AHB-Lite budgets are kept in ps at both grades, since
most of the east budget is wire across the die, which a faster clock does
not shorten. At 1.0 GHz they leave 461 ps inside the block at the west
edge and 236 ps at the east edge (Karst-EGS Interface, section 11). The
scan ports on ``clk`` take 40% of its period. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.
``jtag_tdo`` changes on the falling edge of ``tck``. ``rst_n``,
``hresetn`` and ``trst_n`` have no clock. Their paths from the pin are
bounded to one core period, 1,120 ps at 892.9 MHz and 1,000 ps at
1.0 GHz, and have no hold check.


5 Resets
========

5.1 Resets at the pins
----------------------

The block has three resets, all active low and entering at the north
edge. Each is asserted asynchronously. ``rst_n`` and ``hresetn`` are
released through a two-flop synchroniser in their own domain, and
``trst_n`` clears the TAP directly. Their effects are listed below.

========= ========= ============================================ ===================================
Reset     Domain    Clears                                       Leaves as it is
========= ========= ============================================ ===================================
rst_n     clk       scheduler, pool, registers, credit, BIST     AHB-Lite slave, TAP, BIST start
                    engines, bridge state
hresetn   hclk      AHB-Lite slave, bridge state                 traffic, registers, BIST
trst_n    tck       TAP, BIST start                              traffic, registers
========= ========= ============================================ ===================================

5.2 Power-up sequence
---------------------

``trst_n`` is the only reset of the BIST start, which ``rst_n`` leaves as
it is. An uncleared start can hold the scheduler in reset, so ``trst_n``
must be asserted at power-up no later than ``rst_n`` is released. The
sequence below is the one that the four-state simulation of the routed
top (``make check-reset-final``) starts from, with ``tck`` stopped and
``clk`` at the grade's period. At both
grades in run 030 it found no control output unknown in the 400 cycles
after the release, from every start state.

1. Start ``clk`` and ``hclk``. ``tck`` may stay stopped.
2. Assert ``rst_n``, ``hresetn`` and ``trst_n``.
3. Hold them for at least 16 cycles of ``clk``, as the simulation does.
   The logic after the synchronisers is reset synchronously, so the
   clocks must run during the reset.
4. Release ``rst_n`` and ``hresetn``, in either order. ``trst_n`` may stay
   asserted while JTAG is not in use.
5. Wait for STATUS bit 0 of each port. It is set at most 265 ``clk``
   cycles after ``rst_n`` is released at the pin: the core leaves reset
   four cycles after the release, or five where the synchroniser resolves
   late, and each port then initialises in at most 260 (Karst-EGS
   Interface, section 6.4).
6. Write CREDIT for each port once the packet buffer has drained.

Register accesses get an ERROR response until ``hclk`` sees the core
leave reset, within the bound of Karst-EGS Interface, section 6.3. A later ``rst_n`` or
``hresetn`` can be asserted alone at any time, with the effects of
section 5.1.


6 Power
=======

Sign-off's power analysis in run 030 gives the figures below, on the
bench's workload run (``+test=workload``) at the typical corner, 4,896 ns
at 892.9 MHz and 4,431 ns at 1.0 GHz. The top's figure is that of the
whole block, in which each partition counts with the power of its own run
of the same grade.

============================ ========== ========== ========== ========== ==========
Level                        Grade      Total      Macros     Clock      Leakage
============================ ========== ========== ========== ========== ==========
``egs_port``, one copy       892.9 MHz  14.7 mW    10.2 mW    1.52 mW    0.55 mW
``egs_port``, one copy       1.0 GHz    16.4 mW    11.4 mW    1.70 mW    0.55 mW
``egs_top``, whole block     892.9 MHz  110.2 mW   99.7 mW    2.23 mW    2.15 mW
``egs_top``, whole block     1.0 GHz    123.0 mW   111.1 mW   2.49 mW    2.15 mW
============================ ========== ========== ========== ========== ==========

The macros of the top are its 16 SRAMs and the four partitions. At 0.7 V
the block draws 157 mA on the workload at 892.9 MHz and 176 mA at 1.0 GHz.
The bump plan, the power grid and the static drop of both levels at both
grades are given in Karst-EGS Power Plan.


7 Test access
=============

7.1 JTAG and memory BIST
------------------------

The block has a TAP with a 4-bit instruction register (Karst-EGS
Interface, section 7). ``jtag_tdo`` changes on the falling edge of
``tck``, so the TAPs of several blocks can be chained from TDO to TDI.
Memory BIST of all 32 SRAMs runs in five engines, as follows.

1. Load BIST_CTRL and shift 1 into it. The ports close at once.
2. Wait at least 2,600 core cycles (2.9 us at 892.9 MHz and 2.6 us at
   1.0 GHz, or 146 cycles of ``tck`` at either grade).
3. Load BIST_STATUS and capture it. All five done bits are 1 and all five
   fail bits are 0 on a good block.
4. Shift 0 into BIST_CTRL. The ports initialise for up to 260 core cycles.
5. Write CREDIT for each port.

Memory BIST started and read over JTAG in this way is one of the bench's
runs (``+test=bist``). In run 030 it passed on the routed netlists of
both levels in sign-off's gate-level simulation at both grades, with the
SRAMs' simulation models, and so did the run that checks the length of
BIST (``+test=bist_length``). The project's memory BIST of
the routed netlists (``make bist-final``) found each engine done 2,569 to
2,570 cycles after the start at both grades, within 2,600 cycles.

7.2 Scan
--------

The block has 34 scan chains on ``scan_in`` and ``scan_out``. The chains
are assigned as listed below.

============ ================================== ============
Chains       Flops of                           Clock
============ ================================== ============
0 to 27      port P, chain c at P x 7 + c       clk
28 to 32     the top                            clk
33           the top                            hclk
============ ================================== ============

The chains hold 29,254 flops, at most 1,066 in one chain, and every chain
shifted in the simulation of the routed netlists of run 030
(``make check-scan-top-final``). Shift runs at 10 ns on ``clk`` and
``hclk`` at both grades, with ``scan_en`` and ``test_mode`` high, and
``test_mode`` then takes the resets straight from the pins. Each flop
inverts the bit it passes on. In functional use ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0. No test patterns are handed
over, and fault coverage has not been measured.


8 Caveats
=========

8.1 SRAM models
---------------

The SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) come from the ASAP7
kit as LEF and Liberty only. The GDS holds them as empty cells, and the
chip's owner must merge the memory layout that replaces them, with the
same outline and pins. Their Liberty has a typical characterization only,
which every corner reads, with a 10% derate in the SDC. Timing through
the SRAMs is therefore an estimate at every corner and at both grades, and
so is every Liberty view of section 1.1. Their power is an estimate as
well, and at 1.0 GHz the requirement's SRAM figures are taken 1.12 times
(Karst-EGS Power Plan).

8.2 Constraints
---------------

The SDC files set each budget with ``at_mean_arrival``, which they source
from the sign-off command's helper (``/opt/signoff/sdc.tcl``). A chip
timing session that reads them needs that file, or a procedure of the
same name that returns the clock and the reference register pin.

The top's files of the two grades differ in the ``clk`` period of the
``func`` and ``bist`` modes, in the scan budget on ``clk`` and in the
one-period bounds of the resets and the crossings, which are 1,000 ps in
every mode of the 1000 grade. A chip session must therefore read the files
of the grade that it times. At 1.0 GHz the top's worst setup slack at the
slow corner is +18.4 ps in sign-off (run 030), where flat timing finds the
credit input ``deq3_credit`` to its register, and the partition's is the
next-pointer response to the sub-list head gates, with +20.5 ps.

A chip-level derate set on the block's cell derates its clock-to-output
arcs, which need it, and its setup and hold arcs a second time
(section 1.3).

8.3 Layout checks
-----------------

Sign-off's DRC deck ran on a sample of windows, 36 of 144 in the
partition and 172 of 858 in the top, and found no violation there in any
of the four runs of run 030. Only that first draw of windows was run on
release 2.2's layouts, and the other windows have not been run. Markers
in rules that the kit's own cells break (17,359 in 10 rules in the
partition and 197,685 in 17 rules in the top) are not judged by sign-off,
and a chip run of the same deck will report them. The largest share of
the top's lies in V7.M8.AUX.2 at the V7 arrays under the M8 straps
(88,328 in the windows run). In the tops of releases 1.4 and 1.5 each of
the 163 kit cells that the partition places held every shape twice,
since the stream-out merges those cells from the kit and again from the
partition's GDS (run 021). The shapes coincide, and sign-off's DRC and LVS
passed on that file. The GDS of later releases was not examined for it.
Every pool bank edge lies at least 0.500 um from an M6 strap of the top
(Karst-EGS Power Plan, section 3.2).

The project's floorplan check passes both levels, placed and routed
(run 030). The east descriptor banks stand beside the crossbar lane, so
the spine is not symmetric (Karst-EGS Specification, section 8.2).

8.4 Rebuilds
------------

Two builds of the same commit give the same netlists, DEF and GDS byte
for byte (run 014), so a rebuilt level that is unchanged needs no new
sign-off. A changed partition needs both levels signed off again at both
grades before its views can be built, because the top's sign-off reads
the partition's GDS, LEF and Liberty and the partition's run of the same
grade.
