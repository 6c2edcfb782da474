.. ============================================================================
.. 008-top-clock-tree.rst   Top clock tree against the partitions
.. ============================================================================

=====================================
Run 008: Top Clock Tree and Repair
=====================================

1 Setup
=======

The placed top of run 007 went on with ``make cts-top``. The tree builder
balances each partition's clock pin against the insertion delay that the
partition's view gives (its clock tree path, 197 to 352 ps at the slow
corner), and the 16 pool banks are held off the tree and hung on copies of
their nearest leaf buffers as in run 006. ``make clocks-top`` reports the
arrivals one corner a session. The views are written with ``scan_en`` free,
so that they keep its arcs into the partition for the top's shift mode.

2 Failure
=========

The first tree reported a slow-corner setup slack of -120.4 ps and a TNS
of -5,506 ps after repair, yet timing in functional mode on the same
database gave +8.6 ps. Every failing end was a partition's ``scan_en`` pin
or an SE pin of the top's own scan flops::

   u_port2/scan_en (egs_port)           1075.00 1195.40 -120.40 (VIOLATED)
   u_port3/scan_en (egs_port)           1074.45 1192.54 -118.09 (VIOLATED)
   u_ahb_slave.access_offset[5]$_DFFE_PP_/SE  1065.62 1128.40  -62.78 (VIOLATED)

The repair after the tree left ``scan_en`` free so that shift paths get
hold buffers. Free, ``scan_en`` was also timed as data at the functional
clock, a path that no mode has, and repair spent its effort there.

3 Fix
=====

``flow/scripts/cts_post.tcl`` now repairs setup in functional mode, repairs
hold with ``scan_en`` free, then holds ``scan_en`` at 0 again and repairs
hold once more, because the scan flops' hold checks on D depend on SE. The
stage is saved with ``scan_en`` at 0, so global routing repairs the
functional paths only. The table below gives the top after the tree at the
flow's estimate. The first two columns share one pair of netlists (top
22,693 cells, partition 28,065), the last is on the newest (23,071 and
26,989).

========================== ============== ============== ==============
Figure                     scan_en free   Split repair   Second hold
                                                         pass, newest
========================== ============== ============== ==============
Setup, slow (ps)           -120.4         +25.6          +41.0
Setup TNS, slow (ps)       -5,506         0              0
Hold, slow (ps)            +35.9          +36.6          +40.8
Hold, fast (ps)            +20.0          +13.1          +20.0
========================== ============== ============== ==============

The partition took the same repair. Rerouted on the newest netlist, it
passed sign-off's slack, clocks, electrical, routing and placement checks
in every mode and corner, with the figures below.

========================== ==============
Figure                     Partition
========================== ==============
Setup slack, SS (ps)       +26.2
Hold slack, FF (ps)        +15.1
Clock latency, SS (ps)     244.6
Clock skew (ps)            34.3
Skew at port registers     18.6
Clock slew, worst (ps)     25.8
Placed cells               32,155
Utilisation                56.4%
Router violations          0
========================== ==============

4 Balance
=========

The table below gives the clock arrival on ``clk`` at the slow corner, in
ps, with each partition's flops taken as its pin arrival plus the view's
least and greatest clock tree path.

============== ========= ======= ========= =====================
Sinks          Earliest  Mean    Latest    Mean less top flops
============== ========= ======= ========= =====================
Top flops      464.1     481.5   508.2     0
Pool banks     492.6     516.9   530.2     +35.4
u_port0        421.8     457.7   493.5     -23.8
u_port1        417.3     453.1   488.9     -28.4
u_port2        415.4     451.2   487.0     -30.3
u_port3        422.3     458.1   493.9     -23.4
============== ========= ======= ========= =====================

At the fast corner the partitions' flops lie 18 to 43 ps before the top's
mean of 281.8 ps and the banks 26 ps after it. The top's registers wait
about 480 ps for the partitions' own trees of 200 to 350 ps.

After the tree no functional path fails at either corner. The closest
paths at the slow corner are the east outputs and the partitions' requests
into the pool, from ``make paths-top PATHS_STAGE=4_cts PATHS_SLACK=100``::

   from               to                   paths  worst_ps  worst endpoint
   u_pool.g_port[3]   port deq3_data          64      39.7  deq3_data[34]
   u_pool.g_port[0]   port deq0_valid          1      40.9  deq0_valid
   u_port0            u_pool.g_port[3]       100      41.0  u_pool.g_port[3].u_east.urgent_q[1]
   u_pool.g_port[1]   port deq1_data          64      41.1  deq1_data[46]

5 Global Route
==============

A global route of the top (``make grt-top``) was run to test the corridor
of run 007. The first route left 59 tracks over the router's adjusted
capacity on 68 gcell edges, and after repair 316 tracks on 308 edges, all
with free tracks left. Every such edge lies in the spine, between
x = 145 and 180 um and y = 114 and 166 um, where the crossbar lane meets
the corridor. The tightest gcell, at (153, 170) um, was filled to 113% of
what detailed routing can use, and 0.9% of the die was above 100%.

No edge of the corridor's arms was over, so the 23.4 um corridor carries
the streams. After repair at global route the slow-corner setup slack was
+19.1 ps and the fast-corner hold slack +20.0 ps. The overflow column of
``runs.csv`` counts tracks here.

6 Open
======

The top was not routed in detail, so its figures rest on estimated wires,
and the crowding at the centre of the spine is untried in detailed
routing. The partition's DRC, LVS, power and drop, and the top's shift and
BIST modes, were not run.
