.. ============================================================================
.. 021-eco-top-gds-drc.rst   The ECO top's GDS and DRC windows, release 1.5 again
.. ============================================================================

=====================================================================
Run 021: the ECO Top's GDS against the Release's, Top DRC Draws
=====================================================================

1 Cause
=======

Run 020 left two gaps at the top of the ECO ``aging_floor``:

- The top's ``[frozen]`` table compares ports, netlist, clock tree and
  logic only. Sign-off refuses a start DEF whose content equals the final
  one ("frozen.start is the final layout itself"), and the top's DEF is
  release 1.4's file, so no start can hold the layout items and layers.
  Sign-off's own OpenROAD cannot read the flow's ODB either ("incompatible
  database schema revision 0.139 > 0.129", tried in this run with the
  release's ``6_final.odb`` as start). The ECO stage compared the DEF byte
  for byte, but nothing compared the GDS that the top streams out with the
  ECO partition inside.
- Only the first draw of sign-off's DRC windows had run on the ECO top,
  and nothing said which of its windows hold the ECO's cells.

2 The top's GDS
===============

``eco/top_gds.py`` compares three GDS files with the layout library's
exact hierarchical comparison, cell by cell from the top down:

- the ECO top's ``egs_port`` hierarchy against the ECO partition's own
  GDS (``egs_port_cells.gds``, the file that the top's stream-out merges);
- the ECO top against release 1.4's top, with the ``egs_port`` cell
  emptied in both: the top's own shapes on every layer, its instances and
  their placements (the four partitions' included), and every cell below
  it.

The ECO top stage runs it after the DEF comparison, so the stage fails on
any difference. On the ECO layouts of this build it passed:

.. code-block:: text

   egs_port in egs_top: 4 instances, hierarchy against .../aging_floor/egs_port_cells.gds
   egs_top: 521237 shapes of its own, 208 child cells, against .../base/6_final.gds
   TOP GDS CHECK PASS

A first version reported a difference with no detail. The cause: in the
top's GDS each of the 163 kit cells that the partition places holds every
shape twice, because the stream-out merges those cells from the kit's GDS
and again from the partition's. The 32 kit cells that only the top places
hold each shape once. This is so in release 1.4's top as well; sign-off's
DRC and LVS passed on it. The partition comparison therefore counts a
shape repeated in place once; the release and ECO tops are compared
exactly, duplicates included.

``make check-eco-top-gds-cases`` (part of ``make own-checks-eco``) damages
a copy of the ECO top's GDS with ``tests/cases/top_gds_damage.py`` and
requires the comparison to fail with the lines of
``tests/cases/top_gds_damage.expected``:

.. code-block:: text

   FAIL  egs_port in egs_top: 1 x path only in the ECO partition, in egs_port on 20/0
   FAIL  egs_top: 1 x box only in the ECO top, in DFFHQNx2_ASAP7_75t_R on 20/0
   FAIL  egs_top: 1 x box only in the release, in DFFHQNx2_ASAP7_75t_R on 20/0
   FAIL  egs_top: 1 x instance only in the ECO top, in egs_top
   FAIL  egs_top: 1 x instance only in the release, in egs_top
   FAIL  egs_top: 1 x box only in the ECO top, in egs_top on 50/0
   TOP GDS CHECK FAIL

The DEF comparison and this one stand in for the layout items and layers
that the top's frozen check cannot take. The top's ``[frozen]`` table is
unchanged.

3 DRC windows of the ECO top
============================

Draws 2 to 11 of sign-off's DRC windows (``signoff run
signoff/egs_top_aging_floor.toml --only drc --seed N -j 7``, two at a
time) ran on the ECO top of this build, and each passed with 0
violations in the judged rules, in 1,043 to 1,265 s. Each draw runs the
deck on 172 of the die's 858 windows.

``make eco-drc-windows-top`` takes the 11 new cells and the 5,808 points
along the 31 rerouted nets into each of the four partition instances (44
cells, 23,232 points, with each instance's orientation; the transform was
checked against the GDS instances' own) and finds which of them the
windows' clips hold:

====== ============ ============= ==========================================
Draw   New cells    Wire points   Passed
====== ============ ============= ==========================================
1      0 of 44      1,821         yes (run 020's whole run)
2      5 of 44      2,755         yes
3      2 of 44      2,942         yes
4      0 of 44      403           yes
5      5 of 44      2,852         yes
6      10 of 44     5,882         yes
7      0 of 44      1,338         yes
8      0 of 44      524           yes
9      2 of 44      1,689         yes
10     0 of 44      263           yes
11     10 of 44     5,617         yes
1-11   19 of 44     13,404        25 cells and 9,828 points in none
====== ============ ============= ==========================================

The draws hold 5 new cells of ``u_port0``, 7 of ``u_port1``, 7 of
``u_port2`` and none of ``u_port3``. The partition's own draws 1 to 5
hold all 11 cells and every point in the partition's context (run 020,
section 7); in the top the context adds only the top's own shapes over
and around the partitions. Draws 6 to 11 added 7 cells; further draws
were not run.

4 Release 1.5, again from a clean clone
=======================================

Release 1.5 was first built at commit ``7a3ed45`` (run 020). Its clone
had no lock folder beside it when the runs of release 1.4's levels began,
so their lock check had nothing to compare. A clean clone of commit
``b592c6a``, which adds the GDS comparison of section 2 to the ECO top
stage and the window search of section 3, had the lock folder beside it
and ran ``make signoff SIGNOFF_FLAGS="--release -j 12"`` in 80 min 45 s,
exit 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed                (egs_port)
   SIGNOFF PASS egs_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed                (egs_top)
   SIGNOFF PASS egs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  frozen       6 of 6 items passed                (egs_port_aging_floor)
   SIGNOFF PASS egs_port_aging_floor: 31 passed; not applicable: antenna, rebuilt, levels
   TOP GDS CHECK PASS
   PASS  frozen       4 of 4 items passed                (egs_top_aging_floor)
   SIGNOFF PASS egs_top_aging_floor: 32 passed; not applicable: antenna, rebuilt
   PASS  the top's GDS comparison fails on tests/cases/top_gds_damage.py
   VIEWS CHECK PASS

Every own check of ``make own-checks`` and ``make own-checks-eco`` passed
with its failing case. The clone's files equal the step-by-step build and
run 020's by sha256:

==================================== =================
File                                 sha256
==================================== =================
``egs_port`` synthesized netlist     ``467d4c3f...``
``egs_top`` synthesized netlist      ``b84e5a74...``
``egs_port`` release GDS, DEF        ``977a8822...``, ``3a245820...``
``egs_top`` release GDS, DEF         ``a5fc04eb...``, ``eaef9d3b...``
``egs_port`` ECO GDS, DEF            ``128a552b...``, ``499519e5...``
``egs_port`` ECO routed netlist      ``73fe2aee...``
``egs_top`` ECO GDS, DEF             ``1df16447...``, ``eaef9d3b...``
==================================== =================

Release 1.5 is therefore commit ``b592c6a``, with the layouts, figures and
hand-off views of run 020.

5 Open
======

- The top's ``[frozen]`` table still holds only ports, netlist, clock tree
  and logic; the comparisons of section 2 stand in for the rest.
- 25 of the 44 placed ECO cells, all 11 of ``u_port3`` among them, lie in
  no top DRC window that has run.
- The floorplan checks on the routed ECO layouts fail as in run 020
  (signoff/pending).
