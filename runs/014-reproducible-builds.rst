.. ============================================================================
.. 014-reproducible-builds.rst   Two builds of one commit, byte for byte
.. ============================================================================

==========================================
Run 014: Two Builds of One Commit Compared
==========================================

1 Setup
=======

The top's sign-off is tied to the partition's GDS by the ``levels`` check,
so a partition GDS that changes on every rebuild calls for both whole
sign-off runs again. Two clean clones of commit ``a5f98d9`` were each
built from an empty build folder, one after the other, with
``make synth-port synth-top SYNTH_THREADS=4``, then
``make final-port abstract-port FLOW_CORES=4`` and
``make final-top FLOW_CORES=4``. Each build took 3 to 4 minutes. Every
file of both synthesis folders and of both levels' results folders was
compared by its sha256.

2 Cause
=======

The synthesized netlists, every ``.odb`` stage, ``6_final.def``,
``6_final.v``, the SPEF and the partition's LEF and Liberty views were
equal in both builds. Only the GDS files differed: ``6_final.gds`` and
``6_1_merged.gds`` of both levels, and ``egs_port_cells.gds``. The two
copies of each had the same size and the same number of records (4,250,728
for the partition, 12,519,441 for the top). A dump of the records showed
that they differed only in the dates that BGNLIB and BGNSTR carry, the
time of writing, in 1 BGNLIB and 172 BGNSTR records of the partition's
files and 1 and 230 of the top's. The first differing record of the
partition's ``6_final.gds`` is shown below.

.. code-block:: text

   byte 6  BGNLIB  build a  (2026, 12, 22, 23, 9, 35, 2026, 12, 22, 23, 9, 35)
                   build b  (2026, 12, 22, 23, 20, 17, 2026, 12, 22, 23, 20, 17)

KLayout's stream writer dates every file it writes unless its time stamps
are turned off. Both the flow's DEF-to-GDS merge (``do-gds``) and the copy
of the partition with renamed via cells write with the defaults. With the
dates set to zero, the two builds' copies of each of the three files were
equal byte for byte, so no cell order, merge or renaming differs between
runs. The synthesis logs and ``results.txt`` differ in CPU time and in the
clone's path, and are not results.

3 Fix
=====

The fix was made in two commits.

- In ``26fef5d``, ``flow/scripts/gds_prefix.py`` writes
  ``egs_port_cells.gds`` with KLayout's time stamps turned off, which
  writes zero for every date.
- In ``ea0cecf``, the final stage of each level runs
  ``flow/scripts/gds_clear_dates.py`` on ``6_final.gds`` after ``do-gds``.
  The merge script belongs to the flow's installation and takes no writer
  options, so the script sets the 24 date bytes of every BGNLIB and BGNSTR
  record to zero and leaves every other byte as written. It fails on a
  file that does not begin with HEADER, ends without ENDLIB, or holds a
  date record of another length.

Clearing the dates of the old ``egs_port_cells.gds`` gave exactly the file
that the changed ``gds_prefix.py`` writes, and KLayout's layout comparison
found a partition ``6_final.gds`` equal before and after clearing.

4 Results
=========

Both clones were pulled to ``ea0cecf``, their build folders emptied, and
both were built again as in section 1. The table below gives the sha256 of
each result, which was the same in build a and build b.

======================================= ================================================================
File                                    sha256, builds a and b
======================================= ================================================================
``synth/egs_port/egs_port.v``           467d4c3f53f96f7c56d18a11303fc670c1c637ef70b0f8574069a9cea38a6c49
``synth/egs_top/egs_top.v``             b84e5a74292cb7d329b8f8746e55e464d93642c199607803d9c5979c214eb1c9
``egs_port`` ``1_2_yosys.v``            467d4c3f53f96f7c56d18a11303fc670c1c637ef70b0f8574069a9cea38a6c49
``egs_port`` ``6_final.def``            3a245820f231414ebe68bdc86451f24baf5b52d9eeefa3944954eb46ceec787c
``egs_port`` ``6_final.v``              652b63dedd4e92a89b58fe927ceef37b49622db8efe84a3a0b425c2a092b891f
``egs_port`` ``6_final.gds``            977a882293ca3a1ae237296bf7bbc88bfe601bf76c46613474f8935e7c016374
``egs_port`` ``egs_port_cells.gds``     c84c1900d3fa5128ca74f778446585720c0a5d933b66445c448f1fe69625eb7e
``egs_top`` ``1_2_yosys.v``             b84e5a74292cb7d329b8f8746e55e464d93642c199607803d9c5979c214eb1c9
``egs_top`` ``6_final.def``             84eec3b72126d82885ec3a7220b4543abf8a741af21430af0895bfc4359dd9b9
``egs_top`` ``6_final.v``               b673abbdb8ac0847e296876cca34f9c928e2fdbfa1f700d762faf8c83c56667f
``egs_top`` ``6_final.gds``             4a38b467770d597bf539cf33a4fc5f0b73e3fd43aea81e9326ee4f8a7720e2bd
======================================= ================================================================

The GDS files of the builds at ``a5f98d9``, before the fix, are listed
below for comparison. The other results of those builds were equal.

======================================= ================== ==================
File                                    Build a            Build b
======================================= ================== ==================
``egs_port`` ``6_final.gds``            c52b6dc96db5cde4   a629baeaf460b8fd
``egs_port`` ``egs_port_cells.gds``     ae73664567dbc4ca   3680987c3ac1bb26
``egs_top`` ``6_final.gds``             f1e24b9da5e78358   5bad1cc680f86127
======================================= ================== ==================

Every other file of the results folders was also equal after the fix,
except ``6_1_merged.gds``. A third clone at ``ea0cecf`` built the
partition with ``SYNTH_THREADS=2`` and ``FLOW_CORES=2`` and gave the same
netlists, DEF and GDS as at 4 threads. The clones lay in different
folders, so the path of a checkout does not enter any result.
``signoff run signoff/egs_port.toml --only drc,lvs -j 4`` on build a's
partition passed both checks on the undated GDS (drc in 292 s, lvs in
37 s).

5 The final layout
==================

The layouts of commit ``e4c3b23`` (the second floorplan with the M6
offset taken from the bank edges) were built twice: once step by step in
a scratch checkout through every change of runs 012 and 013, at 8 threads
and with the synthesized netlists of an earlier build of the same RTL,
and once from a clean clone by ``make signoff``, which synthesized at its
default 4 threads, laid out the partition at 8 and the top at 4. The
sha256 of every file below is equal in both builds. The first 16 digits
are listed.

======================================== ================== ==================
File                                     Step by step       Clean clone
======================================== ================== ==================
``egs_port`` synthesized netlist         467d4c3f53f96f7c   467d4c3f53f96f7c
``egs_top`` synthesized netlist          b84e5a74292cb7d3   b84e5a74292cb7d3
``egs_port`` ``6_final.def``             3a245820f231414e   3a245820f231414e
``egs_port`` ``6_final.v``               652b63dedd4e92a8   652b63dedd4e92a8
``egs_port`` ``6_final.gds``             977a882293ca3a1a   977a882293ca3a1a
``egs_port`` ``egs_port_cells.gds``      c84c1900d3fa5128   c84c1900d3fa5128
``egs_top`` ``6_final.def``              269c0fca1030e617   269c0fca1030e617
``egs_top`` ``6_final.v``                894480d091437261   894480d091437261
``egs_top`` ``6_final.gds``              614cd1f7a84f629e   614cd1f7a84f629e
======================================== ================== ==================

Since ``gds_clear_dates.py`` is now an input of the final stage's key,
the dated GDS of an earlier build is redone once.

6 Open Points
=============

- ``6_1_merged.gds``, the flow's intermediate copy, still carries dates.
  Sign-off and the hand-off views read ``6_final.gds`` only.
- Two builds are compared by hand with ``sha256sum``. No make target
  compares them.
