.. ============================================================================
.. 009-six-buckets-both-levels-routed.rst   Both levels routed at six buckets
.. ============================================================================

==============================================
Run 009: Both Levels Routed at Six Buckets
==============================================

1 Setup
=======

The RTL of commit ``dce80c7`` (``BUCKETS`` = 6) was taken from a clean build
folder through ``make final-port FLOW_CORES=8`` and ``make final-top``,
both levels to the end of detailed routing and the final report. The
figures below are read from each level's ``6_corners.txt``,
``5_1_grt.log``, ``5_2_route.log`` and ``2_1_floorplan.log``.

2 Cell counts against the plan
==============================

The synthesis summary of each level, with scan flops not yet swapped
(``build/synth/*/summary.txt``):

============ ========== ======== ======== =========================
Level        Planned    Cells    Flops    Synthesis slack, slow
============ ========== ======== ======== =========================
``egs_port`` 22,000     22,531   5,628    -33.7 ps
``egs_top``  15,000     24,252   5,524    -64.8 ps
============ ========== ======== ======== =========================

The bucket count was set from the sweep of the specification's section on
sizing: 5, 6, 7 and 8 buckets gave 19,939, 22,531, 24,865 and 26,987
partition cells, and 6 is the nearest to 22,000. The top is 62% over its
plan; the crossbar's queues and the pool's free lists hold most of the
difference. That figure is open.

3 Partition
===========

================================ =====================
Figure                           ``egs_port``
================================ =====================
Die                              104.976 x 125.280 um
Utilisation (cells, taps, SRAMs) 53.8% (target 54%)
Flops swapped to scan flops      5,628
Setup slack, slow corner         +20.9 ps, TNS 0
Setup slack, fast corner         +195.8 ps
Hold slack, fast corner          +11.1 ps
Hold slack, slow corner          +34.7 ps
Global route overflow (final)    0
Detailed route DRC               0
Antenna violations               0
================================ =====================

4 Top: first route failed
=========================

The first top run stopped in global routing with ``GRT-0232 Routing
congestion too high``. The initial global route had 191 tracks of
overflow. The repair that the stock flow runs after global routing then
reported::

   [INFO RSZ-9914] 2672 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-9972] Found 6876 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 10448 buffers in 9599 nets.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 46434.

The buffers went in for slew margins, not for any limit of the
specification, and the reroute around them overflowed by 46,434 tracks.
Timing had already been repaired after the clock tree (setup and hold at
both corners), so ``flow/egs_top/config.mk`` now sets
``SKIP_INCREMENTAL_REPAIR = 1`` for the top. The partition keeps the
repair, which converged there.

5 Top: second route
===================

================================ =====================
Figure                           ``egs_top``
================================ =====================
Die                              299.376 x 276.480 um
Spine and corridor               86.88 um and 23.38 um
Utilisation (cells, taps, SRAMs, 44.2% (target 52%)
partitions)
Flops swapped to scan flops      5,328 on ``clk``, 126 on ``hclk``
Setup slack, slow corner         +9.1 ps, TNS 0
Setup slack, fast corner         +172.1 ps
Hold slack, fast corner          +11.2 ps
Hold slack, slow corner          +35.6 ps
Global route overflow (final)    0
Detailed route DRC               0
Antenna violations               0
================================ =====================

The GDS merge of this run failed, because the top's configuration did not
name the partition's GDS (``LEF Cell 'egs_port' has no matching GDS/OAS
cell``). ``ADDITIONAL_GDS`` now names it, and the top was rerun to GDS.

6 Open
======

- Top utilisation is 44.2% against 52%. The floorplan script reports that
  the spine alone, at the least width its SRAM columns and lanes allow,
  takes 21,802 um2 beside the partitions, while the top's own cells, taps
  and SRAMs fill 12,783 um2; at the smallest cross the target cannot be
  met without moving SRAMs out of the spine, which the specification's
  floorplan places there.
- Top cells 24,252 against 15,000 planned.
- Neither level has yet been through the whole ``signoff run``.
