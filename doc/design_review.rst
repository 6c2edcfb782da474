.. ============================================================================
.. design_review.rst   Findings of the design review and their cover
.. ============================================================================

===========================
Karst-EGS Design Review
===========================

The plan (Egress Scheduler Architecture) was reviewed against the
requirements before design work began. Each finding came with a case that
fails, and the plan was then fixed. The tables below give each finding
with its severity, the fix or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs, sign-off checks
by their name, and the project's scripts as listed in Karst-EGS
Verification Plan, section 5.

1 Findings of the review
========================

The findings of the review are listed below.

+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| Finding          | Failing case                                   | Severity | Fix, or reason for none                      | Covered by                       |
+==================+================================================+==========+==============================================+==================================+
| R1 Bucket pop    | One bucket is popped back to back. A sub-list  | high     | Three sub-lists per bucket. Next-pointer     | ``+test=backlog``,               |
| rate             | can be popped again three cycles after its     |          | reads go ahead of writes to other entries.   | ``+test=workload``, assertion on |
|                  | pop, so two sub-lists give exactly 2/3 a       |          | Rotation is part of the pick. The response   | the cycles between pops of one   |
|                  | cycle, and any wait at a next bank takes the   |          | comes straight from the bank (Karst-EGS      | sub-list, sign-off ``goals``     |
|                  | port below 666 permille.                       |          | Specification, section 5.3). The bank of     |                                  |
|                  |                                                |          | each allocation is chosen pseudo-randomly    |                                  |
|                  |                                                |          | (S5).                                        |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R2 Pop and       | A bucket holds X in sub-list 0 and Y in        | high     | Merge rule. Z becomes head and tail, and     | ``+test=order``   , assertions   |
| append on a      | sub-list 1, and both turns point at sub-list   |          | neither the link write nor the read is sent. | that each handle leaves once,    |
| one-entry        | 0. In one cycle X is popped and Z appended to  |          | The free lists follow the same rule.         | that allocated equals queued     |
| sub-list         | sub-list 0. The link write next[X] = Z and the |          |                                              | plus in flight, and that no      |
|                  | read of next[X] cross, so X leaves twice or a  |          |                                              | cycle reads and writes one next  |
|                  | stale entry leaves, and Z is lost. The free    |          |                                              | entry                            |
|                  | lists have the same case.                      |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R3 Dequeue order | Port 0 picks X in bank 3 and then Y in bank 5. | high     | The output queue entry is reserved at the    | east order against the reference |
| across banks     | Bank 3 is busy with other ports, so Y returns  |          | pick, and descriptors leave in pick order.   | model's pick order in all runs,  |
|                  | first and leaves east ahead of X, against      |          |                                              | ``+test=order``    with          |
|                  | bucket and flow order.                         |          |                                              | descriptors crowded on few banks |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R4 Empty-port    | Port 0 is empty and ports 1 to 3 run at full   | high     | The west slice feeds the ingress directly,   | ``+test=latency``, sign-off      |
| latency under    | rate. Port 0's descriptor read waits behind    |          | rotation is part of the pick, dequeue reads  | ``goals``                        |
| load             | three queued reads on its bank and             |          | go ahead of writes, and an empty port's read | (bench_empty_latency_cycles)     |
|                  | ``deq0_valid`` rises in cycle 15. A separate   |          | goes first. Nominal 11 cycles, worst 14.     |                                  |
|                  | rotation cycle adds one more.                  |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R5 Flow order    | The head bucket empties in cycle c. In c+1 the | medium   | The bucket is taken from the head of the     | ``+test=order``   , per-flow     |
| across rotation  | head moves while packet A of flow F is         |          | append cycle, and an append counts as        | order check of the reference     |
| and aging        | appended to the old head bucket, now last in   |          | non-empty for rotation (made exact by S1).   | model in all runs                |
|                  | the calendar, and F's next packet B leaves     |          | Order across an aging decay or a threshold,  |                                  |
|                  | first. An aging decay can also send F's next   |          | shift or seed write is specified as free.    |                                  |
|                  | packet to a smaller offset or another level.   |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R6 Stalled ports | A fixed limit of 1,024 descriptors a port lets | medium   | Dynamic threshold. A port allocates only     | ``+test=credit`` (two and then   |
| take the pool    | two ports without credit hold all 2,048. Ports |          | while its occupancy is below the free count  | three ports without credit, the  |
|                  | 2 and 3 then enqueue at rate 0.                |          | times 2^s (OCC_SCALE, reset value s = 0).    | others at 666 permille)          |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R7 BIST over     | BIST started in mid-traffic overwrites         | high     | BIST runs only with the ports closed and the | ``+test=bist`` (start in         |
| live state, TAP  | counters, descriptors and next pointers while  |          | scheduler held in reset, and the scheduler   | mid-traffic, integrity check     |
| reset            | the bucket and free-list flops keep their      |          | starts again from reset afterwards.          | after, ``trst_n`` with ``tck``   |
|                  | state, so ID 0 is later dequeued and handed    |          | ``trst_n`` during a run ends it the same     | still), reset simulation with    |
|                  | out again and again. ``trst_n`` during March   |          | way. The TAP uses flops with asynchronous    | ``tck`` stopped, sign-off        |
|                  | does the same. A TAP reset that needs ``tck``  |          | reset on ``trst_n`` and is off the scan      | ``gatesim`` from all ones        |
|                  | edges does not act with ``tck`` stopped, so    |          | chains. Clock gate enables include the       |                                  |
|                  | BIST could start in mission mode.              |          | scheduler reset (S6).                        |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R8 Bridge halves | ``hresetn`` alone after the core side has      | high     | Each reset is synchronised into the other    | ``+test=resets`` (each reset     |
| reset apart      | raised acknowledge. The first read after the   |          | domain, and the bridge state is cleared on   | alone between request and        |
|                  | reset sees the stale acknowledge and returns   |          | both sides while either is asserted. The     | acknowledge, then an access in   |
|                  | the previous register's data. ``rst_n`` alone  |          | slave answers ERROR from its synchronised    | the first cycle after), sign-off |
|                  | with an access pending holds ``ahb_hreadyout`` |          | view of the core reset.                      | ``crossings``                    |
|                  | low for the whole reset.                       |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R9 Scan chain    | Four chains of at most 1,200 flops hold 4,800, | medium   | Seven chains a partition from the flop       | floorplan and scan check in CI   |
| count            | fewer than the bucket state of one partition.  |          | estimate, fixed in the ports of ``egs_port`` | (flops per chain, all flops      |
|                  |                                                |          | (Karst-EGS Specification, section 7.1). 33   | chained), shift simulation       |
|                  |                                                |          | chains in all.                               |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R10 Top drop     | The SRAMs alone draw about 81 mW at their      | high     | A pair of VDD and VSS straps beside each     | sign-off ``ir`` of the top with  |
| with point feeds | Liberty power. By the review's scaling, one    |          | bump line on M8 and M9, each 16 um pad       | feeds under the pads, on the     |
|                  | feed point a bump reads about 3.9% of drop and |          | joined to the strap of its net, several feed | first floorplan and at RTL       |
|                  | feeds over the pad area about 1.9%, against a  |          | points under each pad. The limit is split as | freeze, IR at specification      |
|                  | top share of 1.8%. In a checkerboard each bump |          | 0.5% in the partition and 1.9% in the top.   | figures                          |
|                  | line holds both nets, so one strap through the |          |                                              |                                  |
|                  | bump centres can not feed one net.             |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| R11 Cell         | The ceilings of 44,000 and 30,000 cells are    | medium   | None in the limits, because the ceiling      | cell count against 22,000 and    |
| ceilings above   | twice the estimates, so a partition far over   |          | allows synthesis settings to move the count  | 15,000 for each synthesis,       |
| the estimates    | 22,000 cells passes the size check and         |          | by half. The planned size is held by the     | recorded in the runs table       |
|                  | outgrows the floorplan.                        |          | choice of ``BUCKETS`` and by the project's   |                                  |
|                  |                                                |          | count against both estimates.                |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+

2 Findings of the second reading
================================

A second reading of the plan found the cases listed below.

+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| Finding          | Failing case                                   | Severity | Fix, or reason for none                      | Covered by                       |
+==================+================================================+==========+==============================================+==================================+
| S1 Append in a   | Head 0 drains, buckets 1 to 4 are empty and    | high     | An append takes its bucket from the head as  | ``+test=order``, a flow appended |
| rotation cycle   | bucket 5 holds packets. Packet B1 of flow F is |          | rotated by the cycles before, and a rotation | in the cycles around a drain's   |
|                  | appended with the old head at offset 2, into   |          | in the same cycle moves the head to the      | rotation to a bucket 1 to 5 on,  |
|                  | bucket 2, in the cycle that the head moves to  |          | nearer of the next occupied bucket and the   | levels 0 to 3, at offsets below  |
|                  | 5. B2 of F, at the same offset, lands in       |          | append's (Karst-EGS Interface, section 5.4). | that distance                    |
|                  | bucket 7 with head 5 and leaves before B1.     |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| S2 Credit count  | The block is reset while the packet buffer,    | high     | The count resets to 0 with credit return     | ``+test=resets``, ``+test=bist`` |
| after a block    | with room for 16, holds 10 descriptors. A      |          | disabled. Software writes CREDIT after the   |                                  |
| reset            | count reset to 16 lets 16 more through and     |          | buffer has drained, which sets the count and |                                  |
|                  | overruns the buffer. A count reset to 0 rises  |          | enables return. The same holds after BIST    |                                  |
|                  | to 10 as the buffer drains, and 6 credits are  |          | (Karst-EGS Interface, section 3.3).          |                                  |
|                  | lost.                                          |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| S3 Free list     | No rule ordered the free list's accesses to a  | high     | An ID is handed to a port only after every   | ``+test=workload``,              |
| against the new  | next entry before the new owner's link write   |          | free-list write and read of its next entry   | ``+test=credit``,                |
| owner            | to the same entry. A freed ID handed out at    |          | has been served (Karst-EGS Interface,        | ``+test=order``   , with the     |
|                  | once can have its new link overwritten by a    |          | section 10.2).                               | pool's assertions                |
|                  | queued free-list write, which cuts the         |          |                                              |                                  |
|                  | sub-list.                                      |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| S4 Empty-port    | Descriptor writes had the lowest priority at   | high     | A write of a packet into an empty port is    | ``+test=latency``                |
| latency,         | their bank. The write of a packet into an      |          | urgent (``pool_dwr_urgent``). It is served   |                                  |
| descriptor write | empty port waits behind other ports' reads,    |          | first, or its data is forwarded to the read  |                                  |
|                  | the read of the same ID waits for it, and      |          | of the same ID.                              |                                  |
|                  | ``deqP_valid`` rises after cycle 14.           |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| S5 Allocation    | A port takes banks in a fixed turn. Traffic    | high     | The bank of each allocation is chosen        | ``+test=backlog``,               |
| banks in turn    | that cycles through the levels in step with    |          | pseudo-randomly for each port among banks    | ``+test=credit``                 |
|                  | the eight banks puts all descriptors of a      |          | with free descriptors.                       |                                  |
|                  | level in one bank, and a backlogged level then |          |                                              |                                  |
|                  | reads only that bank, which halves its dequeue |          |                                              |                                  |
|                  | rate.                                          |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| S6 BIST reset    | The scheduler reset of a BIST start did not    | high     | Every clock gate that feeds scheduler state  | ``+test=bist`` (BIST started in  |
| behind clock     | reach flops behind clock gates whose enable    |          | has the scheduler reset (core reset or BIST  | mid-traffic)                     |
| gates            | was low, so bucket state survived the run.     |          | hold) in its enable.                         |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+

3 Review of the second floorplan
================================

A second floorplan of both levels (attempt 2) was reviewed against the
requirements and against Karst-EGS Specification, sections 8 and 9. It
changes three things from run 010. The partition is 117.072 x 112.320 um,
with the same content, the counter banks in a 2 x 2 group at the far edge
and the pins on the 112.32 um edge in the same regions by fraction of the
edge. The side channels beside the partitions are 4.32 um, which makes the
spine 82.56 um wide and the top's die 319.248 x 250.560 um. The four west
slices are held in a region of 24.0 x 23.76 um at x 122.47 um, where the
corridor meets the spine.

The review read the placed and globally routed databases of both levels,
their logs and the changes to the layout scripts in the attempt-2 checkout.
Areas, rows, pins, macro positions and congestion were measured on those
databases with the router. Timing was reported with placement parasitics.
The static drop was computed as the project's drop check (``ir-top``)
computes it, with the powers of run 010's sign-off workload, and the same
computation on run 010's final layout gives that check's 1.62% again. Cells
that the flow added in attempt 2 take the mean power of their cell type.
The figures of run 010 come from its record and its build. The attempt-2
build also holds detailed-route and final databases, which were not
reviewed, and no figure below comes from them. No sign-off result of
attempt 2 existed at the time of the review, so every timing and drop
figure below is an estimate that only sign-off's own ``timing`` and ``ir``
runs of the routed layout can settle.

3.1 Cases worked through
------------------------

The cases below were worked through with the measured numbers. A case that
names no finding meets its requirement and the plan.

+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Case             | Attempt 2                                          | Against            | Result                               |
+==================+====================================================+====================+======================================+
| Top utilization  | After placement, 5,353 um2 of cells, 74 um2 of     | 52%, read by the   | Met, with 1.0 point left to the      |
|                  | taps and 8,427 um2 of SRAMs over the 26,167 um2 of | floorplan check    | check's upper bound after 5% growth. |
|                  | core outside the partitions, 52.9%. With 5% more   | within 3 points    | Rows between the bank pairs are 67%  |
|                  | cell area, 54.0%. At global route the cells are    |                    | filled at global route (F1).         |
|                  | 6,208 um2, 56.2%, and 57.4% with 5% more.          |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Partition        | After placement, 4,030 um2 of cells, 38 um2 of     | 54%                | Met.                                 |
| utilization      | taps and 2,809 um2 of SRAMs over a 12,659 um2      |                    |                                      |
|                  | core, 54.3%. At global route 56.3%.                |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Die areas        | Top 319.248 x 250.560 um, 79,991 um2. Partition    | 80,550 and 13,230  | Met, with 559 and 80 um2 to spare.   |
|                  | 117.072 x 112.320 um, 13,150 um2.                  | um2                |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Aspect           | Top die 1.274, partition die 1.042, long side over | 1.0 to 1.3         | Met (F6).                            |
|                  | short side.                                        |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Partition pins   | 375 pins on the 112.32 um edge: 99 enqueue and     | M4 pitch 0.048 um, | Met. Of each partition's pins, 276   |
|                  | credit pins in 31.45 um, 183 pool pins in 49.42    | M6 pitch 0.064 um  | face a descriptor column and leave   |
|                  | um, 2 clock and reset pins in 4.49 um, 91          |                    | through a 4.128 um channel (F2).     |
|                  | register, BIST and scan pins in 22.46 um. The pins |                    |                                      |
|                  | are packed at the low end of each region, the      |                    |                                      |
|                  | densest groups at 2.0 to 2.5 tracks, as in run     |                    |                                      |
|                  | 010.                                               |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Crossbar lane    | The four banks of a half bring 848 signal wires    | Wires against      | Met. The 920 tracks hold the 848     |
|                  | toward the corridor, 138 from each descriptor      | vertical tracks    | wires only if the lane's own cells   |
|                  | macro and 74 from each next macro. The 15.50 um    |                    | leave M3 free, so part of the wires  |
|                  | between the next columns hold about 430 M3, 300 M5 |                    | take the 4.32 um channels and M5 and |
|                  | and 190 M7 tracks after the straps.                |                    | M7 over the next columns. Global     |
|                  |                                                    |                    | route leaves 7 overflow tracks in    |
|                  |                                                    |                    | the lane and 9 over the next columns |
|                  |                                                    |                    | (532 and 724 in run 010).            |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Bank pairs and   | Core height 248.4 um. The north pairs are centred  | Each pair on two   | Met. The north pairs now start 9.87  |
| bumps            | at y 168.03 and 216.03 um on bump rows 168 and     | bump rows where    | um above the corridor and leave      |
|                  | 216, the south pairs at 24.03 and 72.03 um on rows | the half has room  | 12.45 um above them for the north    |
|                  | 24 and 72. Run 010 stacked the north pairs at the  |                    | end logic, whose rows are 34% filled |
|                  | corridor, 3.1 and 1.8 um off the same rows.        |                    | at global route.                     |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| East output      | The 260 dequeue output registers are held 1.1 to   | 390 ps inside the  | Met. The wire takes at most 14 ps at |
| budget           | 17.1 um from the east pins. The worst of them      | top                | 0.8 ps/um.                           |
|                  | reaches its pin 244 ps after its clock (100 ps     |                    |                                      |
|                  | clock to output, 84 ps of hold buffers, 52 ps of   |                    |                                      |
|                  | output inverter and buffer, 8 ps of wire), and its |                    |                                      |
|                  | clock arrives 57 ps after the mean, slack +67 ps.  |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Farthest bank to | The descriptor pins of bank 5 lie 281 um from the  | One cycle, 1,086   | Met. The long wire stays in the full |
| the east pins    | middle of the east pins (284 um in run 010) and    | ps                 | cycle from the bank.                 |
|                  | 252 um from the output region. At 0.8 ps/um the    |                    |                                      |
|                  | 281 um take 219 ps. The placed path from bank 5 to |                    |                                      |
|                  | its output register carries 392 ps of buffers and  |                    |                                      |
|                  | wire over about 260 um, 1.5 ps/um with BUFx2 and   |                    |                                      |
|                  | BUFx3, and has +195 ps.                            |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| West slice       | The 788 cells of the slices, 286.5 um2, fill 50.2% | Placement density  | Over the density at global route     |
| region           | of the region's 570.2 um2 of rows. With the other  | 0.60               | (F1).                                |
|                  | cells placed there the region is 53.8% full after  |                    |                                      |
|                  | placement and 66.8% at global route.               |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Channels         | Plain channels are 4.128 um between a partition    | At most 10 um      | Met. The side channels hold no rows  |
|                  | and its descriptor column, 4.32 um between         |                    | (F2), and the check passes only as   |
|                  | descriptor and next columns and 6.0 um between the |                    | edited (F3).                         |
|                  | banks of a pair.                                   |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Orientation and  | Partitions R0, MY, MX and R180, banks MY in the    | Karst-EGS          | Met.                                 |
| layers           | west columns and R0 in the east columns. The       | Specification,     |                                      |
|                  | floorplan check passes orientation, pins and       | section 8.2, M1 to |                                      |
|                  | layers on both levels.                             | M6 and M1 to M7    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+
| Timing at global | Worst setup -22.5 ps and total -40.9 ps (-47.7 ps  | Positive slack     | No finding of its own. The worst     |
| route            | and -1,315.9 ps in run 010). The partition has     | after routing      | partition-to-bank path is new (F1).  |
|                  | +18.8 ps (+0.1 ps in run 010) and no overflow.     |                    |                                      |
+------------------+----------------------------------------------------+--------------------+--------------------------------------+

Wire delay is taken as 0.8 ps/um. That is a wire repeated every 110 um at
the slow corner, with the flow's mean signal resistance and capacitance
(32.3 ohm/um and 0.173 fF/um) and a BUFx12f of the slow Liberty (34 ps,
0.48 kohm, 2.2 fF). On M6 alone it is 0.5 ps/um.

3.2 Bumps and drop
------------------

The die holds 30 bumps in six columns (x 24 to 264 um) and five rows (y 24
to 216 um), 15 for each net, against 36 on run 010's die. The column at x
312 um misses the die by 0.752 um, because its pad ends at 320 um. The
nearest bump of each net to each bank column is listed below. Which net is
the nearer one alternates from row to row.

====================== ======== ================== ==================
Column                 Centre x Nearer net         Other net
====================== ======== ================== ==================
West descriptor        130.8    11 um (x 120)      37 um (x 168)
West next              147.7    20 um (x 168)      28 um (x 120)
East next              171.6    4 um (x 168)       44 um (x 216)
East descriptor        188.4    20 um (x 168)      28 um (x 216)
====================== ======== ================== ==================

Each partition lies under two VDD and two VSS bumps, against three of each
in run 010. The far corners of u_port1 and u_port3 lie 97 and 88 um from
the nearest VDD bump, against at most 78 um in run 010. The west
partitions' farthest points lie 58 and 53 um from a VDD bump and 78 and 74
um from a VSS bump.

The drops below were computed by the router on attempt 2's global-route
database and on run 010's final layout, each fed at five points under each
of its own bump pads. The partition is fed at its M6 pins.

================================================ ============ ================== ======
Condition                                        Run 010      Attempt 2          Limit
================================================ ============ ================== ======
Top, 1.25 x, banks at 2.0 and 1.2 mW (107.6 mW)  1.41, 1.62%  1.80, 1.55%        2.375%
Top, 1.0 x, banks at 2.0 and 1.2 mW              1.13, 1.30%  1.44, 1.24%        1.9%
Top, workload, banks by Liberty (110.0 mW)       1.76, 2.03%  1.81, 1.81%
Top, workload, sign-off                          1.60, 1.75%  about 1.64, 1.56%  1.9%
Partition, 1.0 x, banks at 2.0 mW                0.34, 0.23%  0.26, 0.25%        0.5%
================================================ ============ ================== ======

Each pair of figures is VDD, VSS. At 1.25 times the specification's figures
the worst VDD node moves from the banks to the east partitions, u_port3 at
1.80% and u_port1 at 1.76% against 1.22% and 0.90% in run 010, which is the
loss of a third of their bumps. With the banks' Liberty power, which
sign-off takes, the banks stay worst and change little. The router reads
run 010 10% (VDD) and 16% (VSS) above sign-off at the same nodes, the next
macros of banks 7 and 5, and attempt 2's sign-off figures are estimated by
that ratio. Sign-off read the partition of run 010 at 0.28% and 0.19%. Both
levels together come to about 2.1% at 1.25 times, against 3%. Only
sign-off's ``ir`` of the routed attempt 2 settles these figures, fed at the
75 points a net that ``sources-top`` writes for the new die, and with the
partition's own drop from its own run.

3.3 Findings
------------

The findings of the review are listed below.

+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| Finding          | Failing case                                   | Severity | Fix, or reason for none                      | Covered by                       |
+==================+================================================+==========+==============================================+==================================+
| F1 West slices   | The region takes 570 um2 of the 3,996 um2 of   | high     | Hold the slices in the corridor at the spine | Placement and global route of    |
| in the spine     | rows between the bank pairs, which hold 11%    |          | end of the west arm, as Karst-EGS            | the change with                  |
|                  | less than in run 010 (4,494 um2). Cells other  |          | Specification, section 8.2, places them, for | ``check-floorplan-top``, the     |
|                  | than the slices in the corridor arms grow from |          | example x 88.3 to 118.3 um (559 um2 of       | router's congestion report and   |
|                  | 861 to 1,784 um2 after placement. At global    |          | corridor rows, 51% filled by the slices).    | ``paths-top`` (overflow in the   |
|                  | route 1,388 of the 2,917 overflow tracks lie   |          | The rows between the bank pairs then stay    | west arm, partition-to-bank      |
|                  | in the last 10 um of the west arm, which had   |          | with the crossbar. To be measured before     | slack) in a run record, then     |
|                  | none in run 010, and the tightest gcell reads  |          | routing.                                     | sign-off ``timing`` and ``drc``  |
|                  | 115%. The request from u_port0 to bank 1 runs  |          |                                              |                                  |
|                  | about 370 um through cells at x 121, 105, 150, |          |                                              |                                  |
|                  | 91 and 154 um, against 158 um planned, and is  |          |                                              |                                  |
|                  | the worst partition-to-bank path at global     |          |                                              |                                  |
|                  | route (-6.1 ps).                               |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| F2 Side channels | SIDE_CHANNEL of 4.32 um less the partitions'   | medium   | A 6.48 um channel restores the rows but      | ``check-floorplan-top`` with an  |
| without rows     | 0.192 um offset leaves 4.128 um, which the two |          | makes the die 323.568 um wide and 81,073     | item that finds a row segment in |
|                  | 2.16 um keep-outs of MACRO_ROWS_HALO_X cover,  |          | um2, over the 80,550 um2 goal. The rows      | every side channel and a case    |
|                  | so no row remains beside a partition (a 1.944  |          | beside the partitions are to be cut with a   | without them, ``paths-top`` for  |
|                  | um segment on each of 676 rows a side in run   |          | 0.54 um keep-out instead, which leaves a     | the partition-to-bank paths,     |
|                  | 010). The outline script plans that channel    |          | 1.43 um segment (26 sites) in each side      | sign-off ``timing``              |
|                  | for the partitions' buffers, and the first     |          | channel within the same die.                 |                                  |
|                  | buffer of u_port0's pool requests sits at      |          |                                              |                                  |
|                  | (121.2, 191.4) um in the gap between two       |          |                                              |                                  |
|                  | banks. Of each partition's pins 276 face a     |          |                                              |                                  |
|                  | descriptor column, 166 on M4, which the macro  |          |                                              |                                  |
|                  | blocks, and about 238 vertical tracks remain   |          |                                              |                                  |
|                  | beside it against about 370 in run 010. The    |          |                                              |                                  |
|                  | unedited channel check fails all 8 gaps        |          |                                              |                                  |
|                  | between a partition and a next column (25.17   |          |                                              |                                  |
|                  | um, no cells).                                 |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| F3 Channel check | In the attempt-2 checkout the floorplan check  | medium   | Cut each gap by the blocks inside it and     | ``check-cases`` with the new     |
| edited without a | skips every gap that a third block touches.    |          | measure every piece that remains. The rule   | case, ``check-floorplan-top``    |
| case             | The edit was made after the top was placed,    |          | goes in a commit of its own with a damaged   |                                  |
|                  | and no case shows the check failing with it.   |          | case whose partly split gap holds no cells.  |                                  |
|                  | Without it attempt 2 fails (F2). The edit also |          |                                              |                                  |
|                  | passes a gap that a third block splits only in |          |                                              |                                  |
|                  | part. Two blocks 25 um apart over 42 um, with  |          |                                              |                                  |
|                  | a third block across 10 um of that height,     |          |                                              |                                  |
|                  | leave a 25 x 32 um plain channel that is never |          |                                              |                                  |
|                  | measured.                                      |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| F4 Scripts apart | The top's macro placement script in the        | high     | Remove the read-select region and both       | A rebuild of attempt 2 from its  |
| from the         | attempt-2 checkout also holds a read-select    |          | switches, or build and review them. The      | commit whose FLW-0935 lines and  |
| reviewed layout  | region (33.6 x 23.8 um at x 146.47 um, for the |          | layout scripts, the floorplan check and the  | regions match this review, in a  |
|                  | cells loaded by the descriptor banks' read     |          | report script go in commits of their own.    | run record                       |
|                  | data) and two environment switches, SKIP_WEST  |          |                                              |                                  |
|                  | and SKIP_READ. The reviewed database holds     |          |                                              |                                  |
|                  | only the west-slice and east-output regions    |          |                                              |                                  |
|                  | (one FLW-0935 line, and global placement lists |          |                                              |                                  |
|                  | no other region), so it was built with         |          |                                              |                                  |
|                  | SKIP_READ set. Built from the scripts as they  |          |                                              |                                  |
|                  | stand, the layout is not the one reviewed.     |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| F5 Bumps lost at | The die is 319.248 um wide, so the bump column | medium   | Widen the core by 0.864 um, two steps of the | ``sources-top`` (75 points a net |
| the east         | at x 312 um (pad 304 to 320 um) misses it by   |          | 0.432 um grid, to a die of 320.112 x 250.560 | now, 90 and 85 after the fix),   |
| partitions       | 0.752 um and 15 bumps a net remain (18 in run  |          | um (80,208 um2, aspect 1.278). The column at | ``ir-top``, sign-off ``ir`` and  |
|                  | 010). Each partition lies under two bumps of   |          | x 312 um then lands (18 VDD and 17 VSS       | ``goals``. The committed feed    |
|                  | each net. At 1.25 times the specification's    |          | bumps), and the router's worst VDD drop at   | points are still run 010's, with |
|                  | figures the router's drop at u_port3 rises     |          | 1.25 times falls from 1.80% to 1.36%, with   | a row at y 264 um off the new    |
|                  | from 1.22% to 1.80% and at u_port1 from 0.90%  |          | the partitions at 0.86% at most.             | die.                             |
|                  | to 1.76% (limit 2.375%). The sign-off estimate |          |                                              |                                  |
|                  | stays near 1.64% against 1.9% (section 3.2),   |          |                                              |                                  |
|                  | so nothing fails, but the margin now sits at   |          |                                              |                                  |
|                  | the east partitions.                           |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| F6 Aspect        | The partition's CORE_ASPECT_RATIO is 0.957     | low      | State the aspect as the long side over the   | ``check-floorplan``,             |
| without a check  | (height over width), below 1.0 when the        |          | short side in Karst-EGS Specification,       | ``check-floorplan-top``,         |
|                  | requirement is read as that ratio, while its   |          | section 8,, and add an aspect item with a    | ``check-cases``                  |
|                  | die is 1.042 long side over short. The         |          | case to the floorplan check.                 |                                  |
|                  | floorplan check tests no aspect, and the top   |          |                                              |                                  |
|                  | at 1.274 has 5.8 um of core width left before  |          |                                              |                                  |
|                  | 1.3.                                           |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| F7 Outline       | The top's outline log warns that utilization   | low      | Estimate taps from the row segments that the | ``floorplan-top`` log against    |
| estimate against | is 48.7%, under 52% (FLW-0918), for the        |          | keep-outs leave, and scale the cell area by  | ``check-floorplan-top``          |
| the check        | floorplan that the check reads at 52.9%. The   |          | the growth from synthesis to placement of    |                                  |
|                  | outline script counts the synthesis cell area  |          | the last run, or leave the verdict to the    |                                  |
|                  | (3,956 um2 against 5,353 um2 placed) and about |          | check and drop the warning.                  |                                  |
|                  | 360 um2 of taps for five row segments beside   |          |                                              |                                  |
|                  | each bank row, where attempt 2 has one segment |          |                                              |                                  |
|                  | and 74 um2 of taps (2,522 taps against 5,547   |          |                                              |                                  |
|                  | in run 010).                                   |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+

The layout is held on F1, F3 and F4. Detailed routing and sign-off of
attempt 2 are to follow once the slices' region is measured in its new
place and the scripts and the check that produced the reviewed database are
committed with their cases.


3.4 Outcome of the findings
---------------------------

Each finding was answered before the layout was routed for sign-off, as
listed below. Run 012 holds the figures of every variant.

================ ==================================================== ==========================================
Finding          Outcome                                              Covered by
================ ==================================================== ==========================================
F1               The region was moved to the end of the west arm as   Run 012, variants (b) and (c);
                 proposed, and global routing then failed (361% at    ``check-floorplan-top``
                 (90, 111) um, over ``u_port2``). The slices were
                 left to the placer instead: congestion total 1,114
                 against 2,917, and the floorplan check passes with
                 its partition rule.
F2               No change. The side channels are routing channels.   Sign-off ``timing``, ``routing`` and
                 The partitions' pins are buffered in the corridor    ``drc`` of the whole runs
                 and the lane, and the routed top has no router
                 violation and positive slack in every mode.
F3               The check now splits each gap at every block that    ``check-cases-top`` (a bank moved 20 um
                 stands in it and measures every open stretch.        opens part of a gap, which fails)
F4               The read-selection region and both switches were     Run 012, section 4; the layout of commit
                 removed before the layout of commit ``b7a7319``      ``b7a7319`` rebuilt from its scripts
                 was built.
F5               The outline grows until no die edge cuts a bump      ``sources-top``, ``ir-top``, sign-off
                 pad: 320.112 x 250.560 um, 80,207 um2, 18 VDD and    ``ir`` and ``goals``
                 17 VSS bumps.
F6               The check holds the die's long side over its short   ``check-cases`` (a stretched die fails)
                 side to 1.3, and the specification states aspect
                 so.
F7               The outline's figure is reported as an estimate      ``floorplan-top`` log
                 from synthesized cells; the check gives the
                 verdict.
================ ==================================================== ==========================================

4 Review of the 1000 grade
==========================

The 1000 grade runs ``clk`` at 1.0 GHz (1.0 ns). One layout of each level
is built against the 1.0 GHz constraints and is signed off at both grades,
against the 892.9 MHz limits of the specification and against the limits
of the 1000 grade. Function, throughput, latency in cycles and the top's
outline are unchanged. The partition's outline, which follows its
synthesized area at 54%, became one 0.432 um site wider (13,198 um2,
under its 13,230 um2 goal). The change was reviewed against the requirements and the
plan as the earlier reviews were, and each finding came with a case that
fails. The findings are listed below.

+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| Finding          | Failing case                                   | Severity | Fix, or reason for none                      | Covered by                       |
+==================+================================================+==========+==============================================+==================================+
| G1 Grade's       | The bench, the power analysis or one of the    | high     | Each grade has its own design descriptions   | sign-off ``bench`` and ``power`` |
| period in every  | project's own checks reads the other grade's   |          | and sign-off configurations. Each of the     | at each grade's period in each   |
| check            | constraints or sign-off run. It then judges    |          | project's own checks takes ``GRADE`` and     | configuration, ``make own-checks |
|                  | the 1000 grade at 1.12 ns, or the 892.9 MHz    |          | fails on the other grade's inputs.           | GRADE=1000``, the failing cases  |
|                  | grade at 1.0 ns, and its verdict holds for the |          |                                              | of each check run with the other |
|                  | wrong period.                                  |          |                                              | grade's inputs                   |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| G2 Static drop   | Power grows with the clock, so release 1.5's   | medium   | The top's 1000 configuration names the       | sign-off ``ir`` in               |
| at 1.0 GHz       | top drop of 1.58% becomes about 1.77% against  |          | partition's 1000 run as the report of its    | ``egs_top_1000``, ``make ir-top  |
|                  | the top's share of 1.9%. A top run that takes  |          | macro. The project's drop analysis takes the | GRADE=1000``                     |
|                  | the partition's power from the partition's     |          | SRAM figures scaled by 1.12, 2.24 and 1.344  |                                  |
|                  | 892.9 MHz run counts the partitions at their   |          | mW.                                          |                                  |
|                  | 892.9 MHz power.                               |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| G3 Release gate  | One class of path still misses 1.0 ns after    | medium   | The 892.9 MHz grade is then the gate and     | ``make signoff``                 |
| with the grade   | three recorded attempts. A release run with    |          | runs with ``--release``. The 1000 grade runs |                                  |
| open             | ``--release`` on all four configurations then  |          | without it and reports OPEN with its items   |                                  |
|                  | stops on the 1000 grade, and the 892.9 MHz     |          | in ``signoff/pending``. Its constraints join |                                  |
|                  | grade is not released either.                  |          | the hand-off views only once it passes.      |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| G4 Edge budgets  | Scaled by the period, the west and east        | high     | The budgets stay in ps at both grades. The   | sign-off ``timing`` in           |
| kept in ps       | budgets would leave 505 x 1.0/1.12 = 451 ps    |          | east output and credit registers are held in | ``egs_top_1000`` (port budgets,  |
|                  | and 652 ps outside the block, which the chip's |          | an exclusive region at the east end of the   | slack in every mode)             |
|                  | wire across the die can not meet. Kept in ps,  |          | corridor, next to their pins.                |                                  |
|                  | they leave only 461 and 236 ps inside the      |          |                                              |                                  |
|                  | block.                                         |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| G5 Area inside   | The die-area goals of 13,230 and 80,550 um2    | medium   | Threshold swaps, which take no area, come    | ``make check-floorplan``, ``make |
| the fixed        | fix the outlines. Any fix for speed must fit   |          | first. Synthesis builds with a 5% derate     | check-floorplan-top``, sign-off  |
| outlines         | the same rows at 54% and 52% utilization,      |          | (0.1% of the partition's area), and the      | ``goals`` (die_area_um2)         |
|                  | within 3 points at placement, or the floorplan |          | counter's update uses a carry-select add     |                                  |
|                  | checks fail.                                   |          | (2.3 um2). The floorplan checks judge the    |                                  |
|                  |                                                |          | utilization at placement.                    |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| G6 Partition     | The partition met its 40% of the clock with    | high     | The partition's scan budget is 40% of the    | sign-off slack of the            |
| scan budget      | 395 ps from its last chain flop to             |          | clock plus 250 ps, 698 ps at 892.9 MHz and   | ``scan_out`` ports in            |
|                  | ``scan_out``. The top adds up to 148 ps of     |          | 650 ps at 1.0 GHz (Karst-EGS Specification,  | ``egs_top_1000`` and             |
|                  | wire from a south partition to the north pins, |          | section 10.2).                               | ``egs_top``, run 023 and the run |
|                  | and at 1.0 ns the routed top missed            |          |                                              | after it                         |
|                  | ``scan_out[22]`` and ``scan_out[15]`` by 14.2  |          |                                              |                                  |
|                  | and 11.3 ps (run 023).                         |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
| G7 East bank     | Placed for wire alone (run 023), the readers   | medium   | The east descriptor banks stand beside the   | ``make check-floorplan-top``,    |
| orientation      | of the east descriptor banks gathered below    |          | crossbar lane and their next banks outside   | ``make check-floorplan-routed``, |
|                  | their bodies, behind their pin edges, since    |          | them, so that the descriptors' pins face the | run 027                          |
|                  | their read data goes east. Bank 2 failed the   |          | lane (Karst-EGS Specification, section 8.2). |                                  |
|                  | floorplan check's orientation item, placed and |          |                                              |                                  |
|                  | routed (run 025).                              |          |                                              |                                  |
+------------------+------------------------------------------------+----------+----------------------------------------------+----------------------------------+
