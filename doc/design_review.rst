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
| S1 Append in a   | Head 0 drains, buckets 1 to 4 are empty and    | high     | An append takes its bucket from the head as  | ``+test=order``                  |
| rotation cycle   | bucket 5 holds packets. Packet B1 of flow F is |          | updated by the rotation of the same cycle    |                                  |
|                  | appended with the old head at offset 2, into   |          | (Karst-EGS Interface, section 5.4).          |                                  |
|                  | bucket 2, in the cycle that the head moves to  |          |                                              |                                  |
|                  | 5. B2 of F, at the same offset, lands in       |          |                                              |                                  |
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
