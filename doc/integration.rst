.. ============================================================================
.. integration.rst   Notes for placing Karst-EGS in the chip
.. ============================================================================

==============================
Karst-EGS Integration Notes
==============================

Karst-EGS is handed over as one hardened block, ``egs_top``, which
contains four placed copies (``u_port0`` to ``u_port3``) of the hardened
port partition ``egs_port``. The block schedules four 400GbE ports at
892.9 MHz. It takes enqueue from the traffic manager at its west edge,
sends descriptors to the packet buffer at its east edge, and is configured
over AHB-Lite and tested over JTAG at its north edge. Its ports and
registers are specified in Karst-EGS Interface, and its structure and
budgets in Karst-EGS Specification.

Release 1.5 is release 1.4 with the ECO ``aging_floor`` (run 020), which
stores a written AGING interval of 1 to 4 as 5 (Karst-EGS Interface,
section 3.1). The ECO adds 11 cells to the routed partition in fill sites
and reroutes 31 of its nets. Nothing else moves, the partition's pins,
outline and clock tree are those of release 1.4, and the top's own
database is release 1.4's file; its GDS equals release 1.4's on every
layer but for the partition's cell (run 021). The hand-off views of release 1.5 are
taken from the ECO partition and from the top's database with the ECO
partition's GDS, LEF and Liberty (section 1). Every other figure of these
notes is unchanged by the ECO, unless a section names run 020.

Both levels passed sign-off with the release bars (SIGNOFF PASS on the
whole run of each) in the build of release 1.2, run 017, at commit
``7e2ff48``. That build made both levels from an empty build folder, and
its layouts are those of commit ``7e2ff48``, the second floorplan of run
012 with the top's first M6 strap centred on the offset found from the
bank edges and its M8 and M9 pairs every 12 um. The partition's layout is that of release 1.0 byte for byte.
Every view and figure below is taken from that build, unless a section
names another run.


1 Hand-off views
================

The views are built by ``make views`` into one folder for each level,
``build/views/egs_top`` and ``build/views/egs_port``. In release 1.5
``make signoff`` builds them with ``make views-eco`` after the sign-off
runs of the ECO, from the flow variant ``aging_floor`` of both levels:
the partition's GDS, netlist, LEF and Liberty are those of the ECO
partition, its SPEF is the ECO run's extraction, and the top's GDS holds
four copies of the ECO partition. ``make views`` alone still builds the
views of release 1.4. A view is rebuilt when the content
of a file it rests on changes. The build stops if such a file is missing,
or if a layout or constraint file differs from the one that the level's
last sign-off run read with a PASS.

1.1 Views
---------

Every view of the hand-off is listed below. The corners are slow (SS,
0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).
"Estimate" marks a view whose timing rests on the SRAMs' typical-only
models (section 8.1).

========================== ======== ========== ==================================== ================================== ==========
File                       Level    Corner or  Use                                  Rests on                           Estimate
                                    mode
========================== ======== ========== ==================================== ================================== ==========
``egs_top.gds``            top      all        layout for the chip's GDS, with the  routed top, partition GDS merged
                                               four partitions merged
``egs_top.lef``            top      all        abstract for placement and routing,  routed top database
                                               pins and obstructions on M1 to M9
``egs_top.v``              top      all        gate-level netlist of the top, the   routed top database
                                               partitions as instances
``egs_top_slow.lib``       top      slow       timing model of the whole block      routed top, its slow SPEF, kit SS  estimate
                                                                                    cells, SRAM models,
                                                                                    ``egs_port_slow.lib``
``egs_top_typical.lib``    top      typical    timing model of the whole block      the same at TT                     estimate
``egs_top_fast.lib``       top      fast       timing model of the whole block      the same at FF                     estimate
``egs_top_slow.spef``      top      slow       parasitics of the top's own nets     sign-off's extraction of the top
``egs_top_typical.spef``   top      typical    parasitics of the top's own nets     sign-off's extraction of the top
``egs_top_fast.spef``      top      fast       parasitics of the top's own nets     sign-off's extraction of the top
``egs_top_func.sdc``       top      func       constraints with the port budgets    committed constraints
``egs_top_bist.sdc``       top      bist       constraints with the port budgets    committed constraints
``egs_top_shift.sdc``      top      shift      constraints with the port budgets    committed constraints
``egs_port.gds``           port     all        layout of one partition, for         routed partition
                                               checks of the partition alone
``egs_port.lef``           port     all        abstract that the top was placed     routed partition database
                                               and routed with
``egs_port.v``             port     all        gate-level netlist, for flat timing  routed partition database
``egs_port_slow.lib``      port     slow       timing model that the top reads      routed partition, the flow's SPEF, estimate
                                                                                    kit SS cells, SRAM model
``egs_port_typical.lib``   port     typical    timing model that the top reads      the same at TT                     estimate
``egs_port_fast.lib``      port     fast       timing model that the top reads      the same at FF                     estimate
``egs_port_slow.spef``     port     slow       parasitics of each copy, for flat    sign-off's extraction of the
                                               timing                               partition
``egs_port_typical.spef``  port     typical    as above                             as above
``egs_port_fast.spef``     port     fast       as above                             as above
``egs_port_func.sdc``      port     func       constraints with the partition's     committed constraints
                                               budgets
``egs_port_bist.sdc``      port     bist       as above                             committed constraints
``egs_port_shift.sdc``     port     shift      as above                             committed constraints
========================== ======== ========== ==================================== ================================== ==========

The top's LEF and Liberty are written by the router from the routed
database of the top, each Liberty in a session of its own with that
corner's libraries alone loaded. The partition's LEF and Liberty are the
views that its abstract step wrote the same way, one corner a session, and
that the top's layout and sign-off read. Each Liberty view carries a
comment in its first line that marks it as an estimate.

1.2 Figures of the build
------------------------

The folders of section 1.1 were built by ``make views`` in run 017, at
commit ``7e2ff48``, from an empty ``build/views`` after both sign-off runs
and the own checks. The top's four router sessions ran on two threads
each, and the last view was written 14 s after the first. The check that ends the target (also
``make check-views``) passed with the results below.

=========== ======== ============= ============= ================ ==========
Level       Files    Signal pins   Supply pins   Supply pin layer Size
=========== ======== ============= ============= ================ ==========
egs_port    12       375           VDD, VSS      M6               182.6 MB
egs_top     12       825           VDD, VSS      M9               375.4 MB
=========== ======== ============= ============= ================ ==========

The release runs of release 1.5 (runs 020 and 021) built the views with
``make views-eco`` from the ECO layouts, and the check passed with the
same files and pins for both levels.

Most of it is layout and parasitics. A GDS file takes 38.2 MB
(``egs_port``) or 108.0 MB (``egs_top``), and one SPEF file 45.9 MB or
85.1 MB.

The check found every file present and not empty, each Liberty view named
and characterized for its own corner, each holding every pin of its
level's LEF in the same direction, and the LEF's pins equal to the
netlist's ports. ``make check-views-cases`` puts eight faults into a copy
of the partition's views, and the check fails on it with 13 findings,
each of which the case expects.

Each timing view holds the delays of its own corner. Some arcs of the
views are listed below, at a clock slew of 0, a data slew of 0 and a load
of 11.52 fF. A clock-to-output figure is the late time, the larger of
rise and fall. The early times stand in the timing groups that carry an
``sdf_cond``, about 5% lower. A setup or hold figure is the larger of
rise and fall.

======================================= ========== ========== ==========
Arc                                     slow       typical    fast
======================================= ========== ========== ==========
``egs_port``, clk to enq_ready          437.2 ps   296.2 ps   217.4 ps
``egs_top``, clk to deq0_valid          544.5 ps   386.5 ps   297.9 ps
``egs_top``, clk to enq0_ready          631.2 ps   440.9 ps   333.3 ps
``egs_top``, hclk to ahb_hrdata[0]      238.3 ps   160.5 ps   116.9 ps
``egs_top``, enq0_valid setup to clk    +0.7 ps    -17.5 ps   -28.7 ps
``egs_top``, enq0_valid hold to clk     246.0 ps   186.7 ps   154.0 ps
======================================= ========== ========== ==========

The small or negative setup and the large hold at the west inputs come
from the clock insertion delay inside the block (section 4.1), which the models
count from the ``clk`` pin.

1.3 How the timing views are made
---------------------------------

Each timing view is written from the level's final functional SDC with
its ``set_driving_cell`` lines removed, because a driving cell would be
counted into every arc. Clocks are propagated through the built tree.
``scan_en`` is freed from case analysis in both levels' views, and
``test_mode`` in the top's, so a model holds the arcs of all three modes
and the chip's own modes set the test pins.

The setup and hold arcs of a view contain the SDC's derates (5% on cells
and nets, 10% on the SRAMs), and its clock-to-output arcs do not. A slow
view of the top written once more with the derates removed differed in
all 1,966 of its setup and hold tables and in none of its 2,680 delay and
slew tables.

The router leaves out of a timing model every exception that names a
``-to`` or ``-through`` point, which in ``egs_top`` are those of the
clock-domain crossings.
A path that such an exception relaxes is timed in the model without it,
which can only be tighter than the SDC.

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
session, as below at the slow corner.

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
   read_sdc egs_top/egs_top_func.sdc

Flat timing of this kind, run by the project on the build of run 017
(``make check-flat``), gave a setup slack of +32.0 ps at the slow corner
in the func and bist modes, on a path from a counter bank inside a
partition, and a hold slack of +17.5 ps at the fast corner in every mode,
on a scan path inside a partition. At every flop on a port or a partition
pin, ``clk`` arrived within 31.3 ps of the mean of all flops at the slow
corner and within 21.7 ps at the fast corner, against 56 ps allowed
(``make check-clock-levels``).

The partition's SDC files time it alone, with the budgets that its pins
take from each path through the top (Karst-EGS Specification, section
10.2). They are not read in a flat session.


3 Placing the block
===================

The block's die is 320.112 x 250.560 um (80,207 um2), and each
partition 117.072 x 112.320 um. The outline, the partitions' quadrants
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
at the north edge. They are listed below with the clock arrival at the
top's own registers behind each pin, as the top's sign-off of run 017
recorded it.

====== ============= =========== =========== ============ ============ ============
Clock  Period        Setup unc.  Hold unc.   Arrival SS   Arrival TT   Arrival FF
====== ============= =========== =========== ============ ============ ============
clk    1.12 ns       34 ps       8 ps        392 ps       283 ps       222 ps
hclk   2.0 ns        34 ps       8 ps        75 ps        54 ps        41 ps
tck    20 ns         34 ps       8 ps        191 ps       136 ps       106 ps
====== ============= =========== =========== ============ ============ ============

In the shift mode ``clk`` and ``hclk`` run at 10 ns. ``tck`` may be
stopped whenever JTAG is not in use. Every crossing between the clocks is
bounded inside the block to one ``clk`` period (Karst-EGS Specification,
section 6.4), and the chip's constraints must treat the three clocks as
asynchronous.

4.2 Port budgets
----------------

Each budget is the time that a path may take outside the block, counted
from the mean clock arrival at the block's port registers and not from
the clock pin. For the budgets to apply as given, the chip's clock tree
must reach the block's clock pins earlier than the chip's registers on the
same paths, by the arrivals of section 4.1.
The budgets are listed below, each with a minimum delay of 0.

====== =============================================== ====== ============== ==========
Edge   Ports                                           Clock  func and bist  shift
====== =============================================== ====== ============== ==========
West   ``enqP_valid``, ``enqP_data`` in,               clk    505 ps         505 ps
       ``enqP_ready`` out
East   ``deqP_credit`` in, ``deqP_valid``,             clk    730 ps         730 ps
       ``deqP_data`` out
North  ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,    hclk   1,000 ps       1,000 ps
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready`` in, ``ahb_hrdata``,
       ``ahb_hreadyout``, ``ahb_hresp`` out
North  ``jtag_tms``, ``jtag_tdi`` in, ``jtag_tdo`` out tck    8,000 ps       8,000 ps
North  ``scan_en``, ``scan_in[32:0]`` in,              clk    448 ps         4,000 ps
       ``scan_out[32:0]`` out
North  ``scan_in[33]`` in, ``scan_out[33]`` out        hclk   800 ps         4,000 ps
====== =============================================== ====== ============== ==========

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output. ``jtag_tdo`` changes on the falling edge of ``tck``.
``rst_n``, ``hresetn`` and ``trst_n`` have no clock. Their paths from the
pin are bounded to 1,120 ps and have no hold check.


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
top (``make check-reset-final``) starts from, with ``tck`` stopped. It
found no control output unknown in the 400 cycles after the release.

1. Start ``clk`` and ``hclk``. ``tck`` may stay stopped.
2. Assert ``rst_n``, ``hresetn`` and ``trst_n``.
3. Hold them for at least 16 cycles of ``clk``, as the simulation does.
   The logic after the synchronisers is reset synchronously, so the
   clocks must run during the reset.
4. Release ``rst_n`` and ``hresetn``, in either order. ``trst_n`` may stay
   asserted while JTAG is not in use.
5. Wait for STATUS bit 0 of each port, which is set at most 260 core
   cycles after the release of ``rst_n``.
6. Write CREDIT for each port once the packet buffer has drained.

Register accesses get an ERROR response until ``hclk`` sees the core
leave reset, about 3 ``clk`` and 2 ``hclk`` cycles after the release of
``rst_n`` (Karst-EGS Interface, section 6.3). A later ``rst_n`` or
``hresetn`` can be asserted alone at any time, with the effects of
section 5.1.


6 Power
=======

Sign-off's power analysis in run 017 gives the figures below, on the
bench's workload run (``+test=workload``, 4,896 ns) at the typical
corner. The top's figure is that of the whole block, in which each
partition counts with its own run's power.

============================ ========== ========== ========== ==========
Level                        Total      Macros     Clock      Leakage
============================ ========== ========== ========== ==========
``egs_port``, one copy       14.6 mW    10.2 mW    1.5 mW     0.52 mW
``egs_top``, whole block     110.0 mW   99.3 mW    2.1 mW     2.09 mW
============================ ========== ========== ========== ==========

The macros of the top are its 16 SRAMs and the four partitions. At
0.7 V the block draws 157 mA on the workload. The bump plan, the power
grid and the static drop of both levels are given in Karst-EGS Power
Plan.


7 Test access
=============

7.1 JTAG and memory BIST
------------------------

The block has a TAP with a 4-bit instruction register (Karst-EGS
Interface, section 7). ``jtag_tdo`` changes on the falling edge of
``tck``, so the TAPs of several blocks can be chained from TDO to TDI.
Memory BIST of all 32 SRAMs runs in five engines, as follows.

1. Load BIST_CTRL and shift 1 into it. The ports close at once.
2. Wait at least 2,600 core cycles (2.9 us, or 146 cycles of ``tck``).
3. Load BIST_STATUS and capture it. All five done bits are 1 and all five
   fail bits are 0 on a good block.
4. Shift 0 into BIST_CTRL. The ports initialise for up to 260 core cycles.
5. Write CREDIT for each port.

Memory BIST started and read over JTAG in this way is one of the bench's
runs (``+test=bist``). In run 017 it passed on the routed netlists of
both levels in sign-off's gate-level simulation, with the
SRAMs' simulation models, and so did the run that checks the length of
BIST (``+test=bist_length``).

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

The chains hold 27,966 flops, at most 1,066 in one chain, and every chain
shifted in the simulation of the routed netlists of run 017
(``make check-scan-top-final``). Shift runs at 10 ns on ``clk`` and
``hclk`` with ``scan_en`` and ``test_mode`` high, and ``test_mode`` then
takes the resets straight from the pins. Each flop inverts the bit it
passes on. In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
No test patterns are handed over, and fault coverage has not been
measured.


8 Caveats
=========

8.1 SRAM models
---------------

The SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``) come from the ASAP7
kit as LEF and Liberty only. The GDS holds them as empty cells, and the
chip's owner must merge the memory layout that replaces them, with the
same outline and pins. Their Liberty has a typical characterization only,
which every corner reads, with a 10% derate in the SDC. Timing through
the SRAMs is therefore an estimate at every corner, and so is every
Liberty view of section 1.1.

8.2 Constraints
---------------

The SDC files set each budget with ``at_mean_arrival``, which they source
from the sign-off command's helper (``/opt/signoff/sdc.tcl``). A chip
timing session that reads them needs that file, or a procedure of the
same name that returns the clock and the reference register pin.

A chip-level derate set on the block's cell derates its clock-to-output
arcs, which need it, and its setup and hold arcs a second time
(section 1.3).

8.3 Layout checks
-----------------

Sign-off's DRC deck ran on a sample of windows, 36 of 144 in the
partition and 172 of 858 in the top, and found no violation there. The
other windows have not been run. Of release 1.5's ECO, draws 1 to 5 of
the partition hold all 11 new cells and all of the rerouted wiring (run
020), and draws 1 to 11 of the top hold 19 of the 44 new cells that the
four partitions place, none of ``u_port3`` (run 021); all passed. In the top's GDS each of the 163 kit cells that the partition
places holds every shape twice, since the stream-out merges those cells
from the kit and again from the partition's GDS (run 021, section 2); the
shapes coincide, and sign-off's DRC and LVS passed on that file. Markers in rules that the kit's own
cells break (16,288 in the partition and 191,587 in the top) are not
judged by sign-off, and a chip run of the same deck will report them.
The largest share of the top's lies in V7.M8.AUX.2 at the V7 arrays
under the M8 straps (88,409 in the windows run), which rose by 20,558
when the M8 pairs went from every 16 um to every 12 um. Every pool bank edge lies at least 0.500 um from an M6 strap of the top
(Karst-EGS Power Plan, section 3.2).

8.4 Rebuilds
------------

Two builds of the same commit give the same netlists, DEF and GDS byte
for byte (run 014), so a rebuilt level that is unchanged needs no new
sign-off. A changed partition needs both levels signed off again before
its views can be built, because the top's sign-off reads the partition's
GDS, LEF and Liberty.
