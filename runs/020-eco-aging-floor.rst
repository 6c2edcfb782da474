.. ============================================================================
.. 020-eco-aging-floor.rst   ECO aging_floor on the routed release 1.4
.. ============================================================================

=================================================
Run 020: ECO ``aging_floor`` and Release 1.5
=================================================

1 Cause
=======

Release 1.4 holds two enqueues in three cycles only while the AGING
interval is 0 or at least 5 (Karst-EGS Specification, section 5.4). Its
sign-off bench printed 477 per 1,000 cycles at an interval of 1 and 614 at
3, with no bound, and a paced window fell to 656 at 4. Firmware can write
any of those values, so the block must keep its rate for every value of
the register. A write of 1, 2, 3 or 4 to AGING bits 15:0 now stores 5.
Every other value, the decay shift, the reset value and every other
register are unchanged.

The change is made as an ECO on the signed-off databases of release 1.4.
Its RTL and testbench changes are patches in ``eco/aging_floor/`` that
make applies to a copy under ``build/eco/aging_floor``, and its layout
change is ``eco/aging_floor/eco.tcl`` on the routed partition, written as
the flow variant ``aging_floor`` of both levels.

2 Start databases
=================

The release's RTL, testbench, constraints and layout scripts are those of
release 1.4. Rebuilt in this session from an empty build folder, the
start databases are the ones below. The synthesized netlists and the GDS
files equal those that run 019 recorded. Run 019 recorded no sha256 of
the DEF files or routed netlists, so those are given here for the first
time.

==================================== =================== =================
File                                 sha256              Run 019
==================================== =================== =================
``egs_port`` synthesized netlist     ``467d4c3f...``     equal
``egs_port`` ``6_final.gds``         ``977a8822...``     equal
``egs_port`` ``6_final.def``         ``3a245820...``     not recorded
``egs_port`` ``6_final.v``           ``652b63de...``     not recorded
``egs_top`` synthesized netlist      ``b84e5a74...``     equal
``egs_top`` ``6_final.gds``          ``a5fc04eb...``     equal
``egs_top`` ``6_final.def``          ``eaef9d3b...``     not recorded
``egs_top`` ``6_final.v``            ``8c33218d...``     not recorded
==================================== =================== =================

3 Patch and reference
=====================

``rtl.patch`` changes ``egs_port_regs`` alone: the settings register
loads ``aging_written``, which is 5 where the written bits 15:0 are 1 to
4. ``tb.patch`` changes the reference model and two runs (Karst-EGS
Verification Plan, section 10). The patched copy synthesized with the
release's script and settings gave 22,394 cells, which is the ECO's
equivalence reference (``files.synth``). The top's resynthesized netlist
equals release 1.4's by sha256, since the partition is a black box there.

4 ECO script
============

``eco.tcl`` reads the routed partition, finds the 16 interval registers
by name, and follows each register's D input to its select cell
(``AO32x1``) and that cell's pin that carries write data bit i back
through buffers and inverters to register ``bus_wdata[i]``. Each of the
16 data nets reaches its select cell in true polarity, at pin A3.

The function needs the cells below. Bits 15:3 are zero in exactly the
values that the floor changes, and 5 differs from 1 to 4 only in bits 2:0,
so bits 15:3 keep their data and only the data pins of bits 2:0 are
rewired. A 13-input zero test takes four 4-input gates, the test of bits
2:0 against 1 to 4 (``w[2] != (w[1] | w[0])``) two more, their join and
its inverse two more, and the three rewired bits one each: 11 cells.

========================= ======================= ================ ====== ========
Cell                      Type                    Origin (um)      Orient Fill out
========================= ======================= ================ ====== ========
aging_floor_upper0_or     OR4x1_ASAP7_75t_R       97.416, 30.240   R0     2
aging_floor_upper1_or     OR4x1_ASAP7_75t_R       92.178, 29.160   R0     2
aging_floor_upper2_or     OR4x1_ASAP7_75t_R       90.072, 31.320   R0     2
aging_floor_upper_or      OR4x1_ASAP7_75t_R       90.126, 34.290   MX     2
aging_floor_low_or        OR2x2_ASAP7_75t_R       98.658, 27.270   MX     1
aging_floor_same_xnor     XNOR2x1_ASAP7_75t_R     96.552, 28.350   MX     2
aging_floor_keep_or       OR2x2_ASAP7_75t_R       94.824, 31.590   MX     1
aging_floor_floor_inv     INVx1_ASAP7_75t_R       95.148, 31.590   MX     2
aging_floor_bit0_or       OR2x2_ASAP7_75t_R       97.902, 28.080   R0     1
aging_floor_bit1_and      AND2x2_ASAP7_75t_R      100.332, 27.000  R0     1
aging_floor_bit2_or       OR2x2_ASAP7_75t_R       97.578, 28.890   MX     1
========================= ======================= ================ ====== ========

Each cell is placed where fill cells alone cover its width, nearest to
the mean of the placed pins that it connects, and every placement found a
run of fill that fits exactly, so no fill was put back. The 17 fill cells
taken out are 11 ``DECAPx2``, one ``DECAPx4``, two ``FILLER`` and three
``FILLERxp5``. Every other instance keeps its place and status. The
script destroys the wiring of the 16 data nets, which gain loads, routes
them and the 11 new nets incrementally, and the router reported no
violation after its second pass and no antenna violation. The flow's
final report and stream-out then wrote the DEF, netlist, extraction and
GDS, and the partition's LEF and three Liberty views were written from
the ECO layout, one corner a session. The LEF equals release 1.4's byte
for byte. The ECO stage takes 28 s on four threads.

The top's routed database is copied unchanged and its final report and
stream-out are run again with the ECO partition's views. Its DEF equals
release 1.4's byte for byte, and its GDS holds four copies of the ECO
partition.

5 Sign-off
==========

``signoff/egs_port_aging_floor.toml`` and
``signoff/egs_top_aging_floor.toml`` include the locked limits and the
common settings of their level. Both whole runs (``--record -j 8``) gave
SIGNOFF PASS.

.. code-block:: text

   PASS  frozen       6 of 6 items passed       (egs_port_aging_floor)
   figures: cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed       (aging_four_kept: +test=registers fails)
   SIGNOFF PASS egs_port_aging_floor: 30 passed; not applicable: antenna, rebuilt, levels, record

The partition's frozen check compares ports, pins, pin order, outline,
clock tree and placement with the release's DEF. It does not count fill
cells, so the 17 taken out are not listed.

The top's frozen check could not take the release's DEF as its start:
sign-off refuses a start whose content equals the final layout ("frozen.start
is the final layout itself"). Its start is therefore the release's routed
netlist, which allows the ports, netlist, clock tree and logic items, and
all four passed with no cell added. The layout items (placement, the
layers, pins, pin order and outline) rest on the ECO stage's byte
comparison of the top's DEF with release 1.4's, which fails the stage on
any difference.

Setup and hold slack of the partition in each mode, in ps, release 1.4
against the ECO (sign-off's extraction, 5% OCV):

====== =================== =================== =============== ===============
Mode   Setup, slow         Setup, fast         Hold, slow      Hold, fast
====== =================== =================== =============== ===============
func   +32.7 / +32.7       +200.9 / +200.5     +36.5 / +35.7   +17.4 / +17.4
bist   +32.7 / +32.7       +200.9 / +200.5     +36.5 / +35.7   +17.4 / +17.4
shift  +5728.0 / +5727.1   +5850.8 / +5850.4   +36.5 / +35.7   +17.4 / +17.4
====== =================== =================== =============== ===============

Into the interval registers alone (``make eco-paths``, the flow's
extraction, functional mode), setup is 336.2 ps before and 336.6 ps after
for bits 2:0 at the slow corner, and hold 52.6 ps at the fast corner for
both. The worst setup path into those registers runs through the address
decode, not the write data, so the four added gate levels do not reach it.

The top's slack is that of release 1.4 in every mode and corner (setup
+42.2 ps slow, hold +24.9 ps fast in ``func``), except the shift mode's
setup at the slow corner, +450.8 ps before and +450.7 ps after. Its
levels check read the ECO partition's run, and its faults, goals and
bench passed on the patched copy.

.. code-block:: text

   PASS  frozen       4 of 4 items passed       (egs_top_aging_floor)
   figures: cells_added=0 cells_removed=0 cells_resized=0
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS egs_top_aging_floor: 31 passed; not applicable: antenna, rebuilt, record

6 Bench, coverage and mutants
=============================

On the patched copy the twelve bench runs and the partition testbench's
two runs pass at both levels. The calendar run's figures:

================================ ================ ================
Written interval, source         Release 1.4      Release 1.5
================================ ================ ================
1, paced                         477              666
3, paced                         614              666
5, full load                     727              736
================================ ================ ================

With bench seeds 1 to 12, run on a copy outside sign-off, one seed gave
665 at a written 1 in the 1,500-cycle window, and three gave 664 or 665 in
windows of 3,000 cycles, where one port lost four offers behind the
source's eight-word buffer. The bound of 666 has no margin, and sign-off
runs seed 1.

On the RTL of release 1.4 with the patched bench, the register run fails
16 checks (1 to 4 read back as written), the calendar run six (the probe
lands at level 3, and intervals 1 and 3 give 478 and 603) and the order
run six. With a written 4 stored as 4 only the register run fails, on
every port.

Sign-off's mutants check drew the same mutants as at release 1.4. At the
top it left the survivors of release 1.4, 17 and 91 (29 of 30 and 19 of
20). At the partition it left 102 and 104 of the control set, as before,
and 24 joined 28 among all mutants (28 of 30 and 18 of 20 by the
design's own bench, which binds at a release, against 29 of 30 before).

.. code-block:: text

   survivor 24 (all): build/eco/aging_floor/rtl/egs_counter.sv:132:
     'aging_take || packet_take' inverted as the condition of 'if', in
     the logic of u_counter.lookup_after_aging

The mutant leaves ``lookup_after_aging`` at 0, so a packet that waited
behind a sweep visit no longer goes ahead of the next visit. Release 1.4
caught it at an interval of 1, where visits came every cycle and starved
the port. At a stored interval of at least 5 a second visit can be
pending in the cycle after a visit only when a lookup hold ends just
before the next tick, and the packet is then one lookup cycle late. No
bound of the interface limits that, so it stays a miss (Karst-EGS
Verification Plan, section 10.3).

7 DRC windows
=============

Sign-off's DRC deck runs on 36 of the partition's 144 windows.
``make eco-drc-windows`` (``eco/aging_floor/drc_windows.py``) finds which
new cells and which points, every 0.5 um along the wiring of the 31
rerouted nets (5,808 points), the clips of given draws hold. Draws 1 to 5
of the ECO partition passed, each with 0 violations.

===== ============ ============= ==========================================
Draw  New cells    Wire points   Passed
===== ============ ============= ==========================================
1     9 of 11      4,455         yes (the whole run)
2     10 of 11     5,469         yes
3     5 of 11      2,798         yes
4     9 of 11      3,656         yes
5     6 of 11      2,799         yes
1-5   11 of 11     5,808         every cell and point held by a draw
===== ============ ============= ==========================================

Draw 1 alone misses ``aging_floor_bit1_and``, ``aging_floor_low_or`` and
1,353 wire points, and the script fails on it. A window's clip holds
shapes beyond its own square, so a point that is held lies in a checked
clip, but a marker there may belong to the neighbouring window.

8 Own checks
============

``make own-checks-eco`` ran the project's checks of the routed levels on
the ECO variant of both levels, with the ECO runs' extraction and power,
and every one passed.

======================================= =====================================
Check                                   Result on the ECO layouts
======================================= =====================================
Flat timing, every mode                 setup +32.0 ps slow, hold +17.5 ps
                                        fast (release 1.4: the same)
Clock arrival across levels             31.4 ps at most against 56
Scan shift, every chain                 7 chains of 5,628 flops, 34 chains
                                        of 27,966 flops in the top
Reset simulation, four starts           no control output unknown
Memory BIST over JTAG                   5 engines, 32 banks
Drop at 1.25 x, SRAM figures            0.41% partition (VDD) + 1.41% top
                                        (VSS) = 1.81%, against 3%
SLVT share                              0% at each level
======================================= =====================================

The floorplan checks were run on the routed ECO layouts as well
(``make floorplan-checks-eco``, ``CHECK_STAGE=6_final``, fill left out of
the utilisation), and each failed one item: the partition's widest
``scan_en`` net drives 65 pins (bar 64), and the top's utilisation is
55.7% (52% within 3 points). Both figures are the same on the routed
layouts of release 1.4, so they come from the clock tree and the repair
after placement, against targets that the checks set for the placed
database, where both levels pass. The item stands in signoff/pending.

9 Release 1.5
=============

A clean clone of commit ``7a3ed45`` ran ``make signoff SIGNOFF_FLAGS="--release
-j 12"`` in 71 minutes: synthesis and layout of both levels of release
1.4, their release sign-off and own checks, the ECO on the rebuilt
databases, the release sign-off of both ECO levels, ``make own-checks-eco``
and ``make views-eco``.

.. code-block:: text

   SIGNOFF PASS egs_port: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS egs_port_aging_floor: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS egs_top_aging_floor: 32 passed; not applicable: antenna, rebuilt
   PASS  record       43 of 43 items passed        (egs_port_aging_floor)
   VIEWS CHECK PASS

The lock check had nothing to compare in the runs of release 1.4's
levels, because the clone had no lock folder beside it until those runs
had begun; it passed in both ECO runs and in the repository. Every own
check passed, with its failing case, on the release's layouts and on the
ECO's. The clone's synthesized netlists, routed netlists, DEF and GDS of
both levels and of the ECO equal those of section 2 and of the ECO runs
above by sha256 (ECO partition GDS ``128a552b...``, DEF ``499519e5...``,
top GDS ``1df16447...``), so every figure of this record holds for the
release. The mutants check left the survivors of section 6 at both
levels.

10 Not checked
==============

- The floorplan checks are defined on the placed database, and the ECO has
  no placement stage of its own. On the routed layouts each level fails
  one item, as release 1.4's routed layouts do (section 8).
- The top's frozen layout items are held by the byte comparison of its DEF,
  not by sign-off (section 5).
