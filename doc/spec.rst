.. ============================================================================
.. spec.rst   Karst-EGS specification, floorplan and clocking
.. ============================================================================

=========================
Karst-EGS Specification
=========================

Karst-EGS is a four-port calendar-queue egress scheduler in ASAP7 at
892.9 MHz (1.12 ns). One port partition, ``egs_port``, is hardened once and
placed four times (``u_port0`` to ``u_port3``) under the shared top,
``egs_top``. A partition counts the bytes of each flow, turns the count into
one of eight strict levels and a bucket of that level's calendar, and picks
the next packet for its port. The top holds the pool of 2,048 descriptors in
16 SRAM banks, the crossbar between the ports and those banks, the edge
registers, the AHB-Lite registers, memory BIST and the JTAG port. What is
seen at the ports and registers is specified in Karst-EGS Interface. This
document describes the structure behind it and derives its sizes and
budgets. Where it differs from the requirements, the requirements stand.

The main sizes of the two levels are listed below.

==================== ================ ========================== ==========
Item                 ``egs_port``     ``egs_top`` alone          Block
==================== ================ ========================== ==========
Instances            4                1                          1
Cells, planned       22,000           15,000                     103,000
Cells, ceiling       44,000           30,000
SRAM macros          4 of 256x64      8 of 256x64, 8 of 256x32   32
Signal layers        M1 to M6         M1 to M7
Utilization          54%              52%
Scan chains          7                4 on clk, 1 on hclk        33
==================== ================ ========================== ==========

``BUCKETS``, the number of buckets in a level, is 8. The requirements
accept 4 to 12 with the same throughput. It sets most of the partition's
area and is the parameter used to bring the partition nearest to 22,000
cells.


1 Units
=======

The partition contains the units below, in the order a packet meets them.

================== ====================== =================================================
Unit               Module                 Function
================== ====================== =================================================
Ingress            ``egs_ingress``        two-entry skid buffer on ``enq_*``
Allocation queue   ``egs_alloc_queue``    four free descriptor IDs from the top
Hash               ``egs_hash``           11-bit counter index from flow key and seed
Counters           ``egs_counter``        2,048 byte counters, read-modify-write
Aging              ``egs_aging``          sweep that decays the counters
Classifier         ``egs_classify``       level and offset from the count
Calendar           ``egs_calendar``       bucket lists, rotation, picker, pool requests
Credit             ``egs_cal_credit``     credit count of the port
Registers          ``egs_port_regs``      port registers on ``cfg_*``, statistics
BIST engine        ``egs_mbist``          March C- on the four counter banks
================== ====================== =================================================

The top contains the units below.

================== ====================== =================================================
Unit               Module                 Function
================== ====================== =================================================
West slices        ``egs_west_slice``     one register slice for each enqueue stream
Pool               ``egs_pool``           free lists, allocator, crossbar, output queues
Reset control      ``egs_ctl_reset``      reset synchroniser, core reset pipeline, BIST hold
AHB-Lite slave     ``egs_ahb_slave``      address decode and responses on ``hclk``
Bridge             ``egs_bridge``         request and acknowledge between ``hclk`` and ``clk``
Top registers      ``egs_top_regs``       ID, POOL_FREE, BIST_STATUS
TAP                ``egs_tap``            IEEE 1149.1 TAP on ``tck``, BIST control
BIST engine        ``egs_mbist``          March C- on the 16 pool banks
================== ====================== =================================================

SRAMs are reached only through ``egs_sram_256x64`` and ``egs_sram_256x32``,
clock gates through ``egs_clock_gate`` and synchronisers through
``egs_sync``.


2 Port partition
================

2.1 Enqueue pipeline
--------------------

A packet passes one stage a cycle. The ingress holds two words, so that
``enq_ready`` can be driven from a flop, and takes a descriptor ID from
the allocation queue for each packet. The hash stage forms the counter
index from the flow key and the seed (Karst-EGS Interface, section 5.1).
The counter stages read the counter word and add the packet's length. The
classifier turns the sum into a level and an offset. The append stage
links the packet into its bucket and sends the descriptor write to the
pool. Section 5.6 gives the cycle of each stage.

Each register value is used by one stage only, the seed by the hash stage
and the thresholds and shifts by the classifier. A packet therefore sees
either the old or the new value of each register, as the interface
requires.

2.2 Counters
------------

The 2,048 counters of 32 bits lie two to a word in four 256x64 banks. Index
``h`` selects word ``h[10:1]``, bank ``h[2:1]`` and address ``h[10:3]``.
A packet's word is read in one cycle and its sum is formed in the next. The
sum is forwarded to the next packet on the same word in the following
cycle, so back-to-back packets of one flow see each other's lengths. A
write buffer of four words holds sums not yet written. A packet whose word
is in the buffer takes it from there and does not read the bank. Writes
drain from the buffer into cycles in which the bank has no read. Counters
saturate at 2^32 - 1.

The aging sweep visits one word per interval, in address order, and
enters the read-modify-write pipeline as a separate operation. Forwarding
and the write buffer therefore cover a decay and a packet on one word, and
neither is lost.

2.3 Classifier
--------------

The level is the number of thresholds at or below the count, and the
offset is the count above the level's lower threshold, shifted right and
saturated at ``min(7, BUCKETS - 1)``. The stage has one cycle and no slack
in the latency budget, so its arithmetic is done for all eight levels at
once (seven subtractions, then a shift and saturation for each level), and
the level selects among the results at the end.

2.4 Calendar
------------

Each level holds ``BUCKETS`` buckets and a head pointer. A bucket is three
linked sub-lists with head and tail IDs in flops, a packet count, an append
turn and a pop turn. Appends take the sub-lists in turn, and pops take them
in the same turn, so the bucket stays in arrival order. The next pointers
of the lists are in the top's next banks.

An append goes to bucket ``(head + offset) mod BUCKETS`` of its level,
where the head is the one after any rotation in the same cycle. It sends a
link write ``next[tail] = new`` unless the sub-list was empty. When a pop
takes the only entry of a sub-list in the cycle that an append targets it,
the new ID becomes head and tail, and neither the link write nor the
next-pointer read is sent.

Rotation, append and pick all read the ``8 x BUCKETS`` lists in one cycle.
The bucket state is grouped by level, and its multiplexers are built as a
stage within each level followed by a stage across levels. In the floorplan
the levels lie side by side in the middle of the partition (section 8.1).

2.5 Picker
----------

The picker serves the lowest-numbered non-empty level, at most once a
cycle, and only with a credit in hand and an output queue entry granted by
the top (``pool_pick_ready``). It takes the oldest entry of the head
bucket's sub-list in pop turn and sends its ID on ``pool_pick_*``. If the
sub-list holds more entries, the picker sends a next-pointer read tagged
with level, bucket and sub-list, and the sub-list waits for the response.
A level whose head bucket is empty while another of its buckets is not
rotates in the pick cycle to the next non-empty bucket, and the pick in
that cycle already serves that bucket. An append to the head bucket counts
as non-empty for rotation.

The credit count is decremented at the pick and incremented for each
``deq_credit``. It resets to 0 with credit return disabled, and the CREDIT
register sets it and enables return (Karst-EGS Interface, section 3.3).

2.6 Pool interface
------------------

The partition keeps the allocation queue of four IDs and one request flop
for each kind of pool request: descriptor write, link write, next-pointer
read and pick. A request stays in its flop until the top takes it. The
descriptor write carries ``pool_dwr_urgent`` when the port held no
descriptor as the packet was taken, which gives it first place at its bank
(section 3.2). The occupancy counter rises at each enqueue transfer and
falls at each pick. A packet is taken only while the occupancy is below
``pool_free_count`` times 2^s (OCC_SCALE).

2.7 Initialisation and BIST
---------------------------

The scheduler reset of the partition is ``rst_n`` or ``bist_start``. It
clears the enqueue pipeline, the calendar, the allocation queue, the credit
count, the occupancy and the statistics, and it closes the ports. The
writable registers are reset by ``rst_n`` only.

When the scheduler reset ends, the partition clears its 1,024 counter
words, one address of all four banks a cycle. That takes 256 cycles and
four of pipeline, at most 260. ``enq_ready`` and STATUS bit 0 stay low
until then. The BIST engine runs on ``rst_n`` alone, so a BIST start does
not stop it.


3 Top
=====

3.1 Descriptor pool
-------------------

The pool holds 2,048 descriptors. Descriptor ``d`` lies in bank ``d[2:0]``
at address ``d[10:3]``, both in the eight 256x64 descriptor banks and in
the eight 256x32 next banks. Bits 10:0 of a next word hold the next
pointer.

The free list is eight lists, one for each bank, linked through the next
banks, with head, tail and count in flops. A descriptor freed after its
dequeue read goes straight back to allocation when a port's queue is
waiting for an ID of that bank. Otherwise it is pushed on its bank's free
list. The pop and push on a one-entry free list follow the merge rule of
section 2.4. A freed ID is handed to a port only after every free-list
write and read of its next entry has been served.

The bank of each ID sent to a port is chosen pseudo-randomly among banks
with free descriptors, from a separate sequence for each port. Banks taken
in a fixed turn can place a whole level of one port in one bank and halve
its dequeue rate, which the random choice avoids.

After reset and after BIST all 2,048 descriptors are free. The free lists
must be complete before the ports finish their 260 cycles of
initialisation, which a pass of 256 cycles over all eight next banks at
once meets.

3.2 Crossbar
------------

The crossbar gives each of the 16 banks one access a cycle. It keeps the
ordering rules of Karst-EGS Interface, section 10.2. Within those rules,
each bank serves requests in the order of priority below, and ports of
equal priority in turn.

====== =================== ==========================================================
Order  Descriptor bank     Next bank
====== =================== ==========================================================
1      urgent write        next-pointer read
2      dequeue read        link write and free-list write
3      other write
====== =================== ==========================================================

Among dequeue reads, a port whose output queue is empty goes first. An
urgent write that has not been served when the read of the same ID arrives
gives its data to that read. A next-pointer read passes writes to other
entries, but not a write to the same entry.

3.3 Edge logic
--------------

Each enqueue stream passes a register slice in the top (``egs_west_slice``)
that drives ``enqP_ready`` from a flop and feeds the partition's ingress in
the next cycle. Each port has a four-entry output queue and an output
register at the east edge. The entry is reserved at the pick and filled by
the descriptor read, and descriptors leave in pick order. Each credit input
is registered at the east edge before it reaches the partition.

3.4 Register access
-------------------

The AHB-Lite slave runs on ``hclk``. A legal access is passed to ``clk``
by a request and acknowledge handshake through ``egs_sync``, with the
access word held stable until it is acknowledged. On ``clk`` it reaches the
top registers, or a partition over ``cfg_*``. A legal access is expected to
take about six ``hclk`` cycles (two synchroniser stages each way and a
register access of two cycles), an estimate until the bench measures it.

Each reset is also synchronised into the other domain. The bridge clears
its request and acknowledge state on both sides while either reset is
asserted. While the core is in reset, as seen from ``hclk``, a legal
access gets an ERROR response and a write is dropped.

3.5 JTAG and BIST control
-------------------------

The TAP runs on ``tck`` from flops with asynchronous reset on ``trst_n``,
so it resets with ``tck`` stopped, and it is left off the scan chains. Its
BIST start is a level, synchronised into ``clk`` for the five engines (one
in the top for the 16 pool banks, one in each partition). Their done and
fail bits are synchronised back into ``tck`` for capture. While the start
is set, the ports are closed and the scheduler is held in reset (section
6.3). ``trst_n`` clears the start.


4 Memory map and bank mapping
=============================

4.1 Register decode
-------------------

The AHB-Lite address is decoded as listed below. The registers themselves
are specified in Karst-EGS Interface, section 4.

=============== ================================================================
Address bits    Use
=============== ================================================================
15:11           must be 0
10:8            block, 0 for the top and 1 to 4 for ports 0 to 3
7:2             word offset, sent to a partition as ``cfg_addr``
1:0             must be 0
=============== ================================================================

Any other block number, or an offset past the block's last register, gets
an ERROR response.

4.2 SRAM banks
--------------

The 32 macros are used as listed below. Each is reached through its
wrapper, whose read data is valid in the cycle after a read with ``ce``
high.

=========== ==================== ===== =================== ======================
Memory      Macro                Count Word                Index to bank, address
=========== ==================== ===== =================== ======================
Counters    ``fakeram_256x64``   16    two counters        ``h[2:1]``, ``h[10:3]``
Descriptors ``fakeram_256x64``   8     one descriptor      ``d[2:0]``, ``d[10:3]``
Next        ``fakeram7_256x32``  8     next pointer, 10:0  ``d[2:0]``, ``d[10:3]``
=========== ==================== ===== =================== ======================

There are four counter banks in each partition. Bits 31:11 of a next word
are written as 0 and not used.


5 Throughput and latency
========================

5.1 Packet rate
---------------

Two operations in three cycles at 1.12 ns give

.. code-block:: text

   (2 / 3) / 1.12 ns = 595.2 Mpps

which is the minimum-frame rate of 400GbE. The clock is 1.5 times that
rate, 892.9 MHz.

5.2 Bank loads
--------------

The table below gives the load on each shared memory with all four ports
at that rate.

========================= =============================== ========= ======
Memory                    Demand a cycle                  Capacity  Load
========================= =============================== ========= ======
Descriptor banks (8)      8/3 writes + 8/3 reads          8         67%
Next banks (8)            8/3 link writes + 8/3 reads     8         67%
Counter banks (4 a port)  2/3 reads + 2/3 writes          4         33%
========================= =============================== ========= ======

While the pool fills, free-list pops read the next banks in place of
next-pointer reads, and while it drains, free-list pushes write them in
place of link writes, so the next banks stay at 67%.

5.3 Bucket pop rate
-------------------

A port must pop 2/3 of a descriptor a cycle even when all its traffic sits
in one bucket. A sub-list popped in cycle t loads the request flop, its
next-pointer read reaches the bank in t+1 and the response loads the head
register in t+2, so the sub-list can be popped again in t+3. With a mean
wait of w cycles at the bank, three sub-lists give 3 / (3 + w) pops a
cycle.

Let X be the number of requests arriving at one bank in a cycle, with each
port sending each kind of request to a given bank with probability 1/12 a
cycle, independently of the others. The mean wait in cycles is then

.. code-block:: text

   w = (E[X^2] - E[X]) / (2 E[X] (1 - E[X]))

Without priority for reads, all 16/3 accesses a cycle compete, E[X] = 2/3
and E[X^2] = 1.056, so w = 0.875. With next-pointer reads ahead of writes a
read meets only other reads, E[X] = 1/3 and E[X^2] = 0.417, so w = 0.19.
The resulting pop rates are listed below against the required 0.667.

=================================== ========= ============== ==========
Case                                Wait      Pops a cycle   Margin
=================================== ========= ============== ==========
Turnaround 3, no read priority      0.875     0.77           +16%
Turnaround 3, reads first           0.19      0.94           +41%
Turnaround 4, reads first           0.19      0.72           +7%
Turnaround 4, no read priority      0.875     0.62           -8%
=================================== ========= ============== ==========

Ports in step raise the wait above the independent figure, which the
random bank choice of section 3.1 limits. A turnaround of four cycles,
with the response a cycle later, would leave almost no margin. The
response therefore comes straight from the bank, and the partition's port
budget for it is set late (section 10.2). A bypass from the response into
the request flop would cut the turnaround to two cycles, but it does not
fit the budget and is not assumed.

5.4 Counter banks
-----------------

Hashed flows load each counter bank at 33%. Traffic whose packets all hit
different words of one bank needs one read and one write a packet on that
bank, so it gets one enqueue in two cycles. It meets backpressure on
``enq_ready`` and is not lost.

The aging sweep takes one pipeline slot a visit. The sustained rate of two
enqueues in three cycles leaves one slot in three free, so an interval of
three cycles or more fits in the free slots. A shorter interval takes slots
from enqueue.

5.5 Output queue
----------------

An output queue entry is held from the pick to the cycle the descriptor
leaves the output register, about three cycles plus the wait at the
descriptor bank. At 2/3 a cycle and a mean wait under one cycle, a port
needs 2/3 x 4 = 2.7 entries, which the four entries cover.

5.6 Latency budget
------------------

The budget for a packet entering an empty port is listed below, in cycles
after its enqueue transfer at the west pins, with the other three ports at
full load. The requirement is 14 cycles.

===== ================= ==========================================================
Cycle Unit              Work
===== ================= ==========================================================
1     West slice        the word leaves the slice for the partition
2     Ingress           skid buffer, descriptor ID from the allocation queue
3     Hash              counter index
4     Counter read      bank read or write buffer hit
5     Add               length added and forwarded
6     Classifier        level and offset
7     Append            bucket linked, urgent descriptor write at the bank
8     Pick              rotation and pick in one cycle
9     Descriptor read   read at the descriptor bank
10    Transit           descriptor carried to the output queue
11    Output            ``deqP_valid`` high at the east pins
===== ================= ==========================================================

The nominal latency is therefore 11 cycles. The only wait on this path is
at the descriptor bank in cycle 9, where the read can meet the reads of the
three other ports. The empty port's read has priority, which normally
removes the wait. When several ports are empty at once, up to three reads
can still be served ahead of it. The worst case is 11 + 3 = 14 cycles.
The descriptor write is at its bank two cycles ahead of the read, and as
an urgent write it is served first or forwarded to the read.

5.7 Pool sharing
----------------

With all ports stalled for credit and s = 0, each port holds o
descriptors, where o must stay below the free count 2,048 - 4o. Each port
therefore stops near 2,048 / 5 = 409, and about 400 descriptors stay free
for a port that has credit again. The free count reaches the ports a
cycle late and leaves out the IDs in the allocation queues, so the exact
stop can differ by a few.

5.8 Critical paths
------------------

The counter's read-modify-write loop must add the length and forward the
sum within one cycle. The planning figures below are used for this and for
the port budgets of section 10. They will be replaced by the first placed
partition (not yet run).

=========================================== ==========
Planning figure, slow corner                Value
=========================================== ==========
One level of simple gates                   65 ps
Repeated wire, M4 to M7                     1 ps/um
Flop clock to output                        60 ps
SRAM clock to output, with 10% derate       264 ps
SRAM setup, with 10% derate                 55 ps
=========================================== ==========

The loop from the bank is the longest path of the counter. Its budget is
listed below.

=========================================== ==========
Step                                        Delay
=========================================== ==========
SRAM clock to output                        264 ps
Operand select (bank, buffer, forward)      130 ps
32-bit add of a 14-bit length               390 ps
Saturation and sum register input           130 ps
Setup and setup uncertainty                 64 ps
Total, against 1,120 ps                     978 ps
=========================================== ==========

The decision to forward is made from the word addresses one cycle earlier,
so it is not on this path.

The east interface leaves 1,120 - 730 - 34 = 356 ps inside the block, so
the output registers and the credit registers are placed at the east pins.


6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has the three clocks below, asynchronous to each other.

====== ========= ========== =====================================================
Clock  Period    Pin edge   Domain
====== ========= ========== =====================================================
clk    1.12 ns   north      scheduler, pool, edge logic, register targets, BIST
hclk   2.0 ns    north      AHB-Lite slave and the bridge's host side
tck    20 ns     north      TAP
====== ========= ========== =====================================================

Setup uncertainty is 34 ps and hold uncertainty 8 ps for each clock.
Setup and hold are met at SS (0.63 V, 100 C) and at FF, with 5% OCV, in
each mode. The top's tree balances its port registers and the
partitions' clock pins against the insertion delay that the partition's
timing view gives. The mean clock arrival at a partition's port registers
and at the top registers they exchange data with must differ by at most
30 ps at each corner.

6.2 Modes
---------

The modes are set by case analysis as listed below.

====== ========= =========== ============== ========= ========= =========
Mode   scan_en   test_mode   BIST selects   clk       hclk      tck
====== ========= =========== ============== ========= ========= =========
func   0         0           0              1.12 ns   2.0 ns    20 ns
bist   0         0           1              1.12 ns   2.0 ns    20 ns
shift  1         1           0              10 ns     10 ns     20 ns
====== ========= =========== ============== ========= ========= =========

6.3 Resets
----------

Each reset enters its domain through a two-flop reset synchroniser, which
asserts at once and releases on the second clock edge. The core reset is
then pipelined to the top's logic and to the four partitions with equal
depth, so the whole core leaves reset in one cycle. Logic after the
synchronisers uses synchronous reset, because ASAP7's scan flops have
none. The TAP is the exception and resets asynchronously on ``trst_n``.

The scheduler reset is the core reset or the BIST hold. Each clock gate
in front of scheduler state has the scheduler reset in its enable, so that
a synchronous reset reaches the flops behind it. Clock gates elsewhere
have the reset of their domain in the enable.

The effect of each reset asserted alone is listed below.

========= =============================== ============================== ====================================
Reset     Clears                          Unaffected                     Ports while asserted
========= =============================== ============================== ====================================
rst_n     scheduler, pool, registers,     AHB-Lite slave, TAP, BIST      ``enqP_ready`` and ``deqP_valid``
          credit, BIST engines, bridge    start                          low, register accesses get ERROR
          state
hresetn   AHB-Lite slave, bridge state    traffic, registers, BIST       no transfer taken, one in progress
                                                                         is abandoned
trst_n    TAP, BIST start                 traffic, registers             TAP in Test-Logic-Reset
BIST hold scheduler, pool, credit,        writable port registers, BIST  ``enqP_ready`` and ``deqP_valid``
          counters, statistics            engines, register access       low
========= =============================== ============================== ====================================

A ``trst_n`` during a BIST run clears the start, so the run stops and the
ports initialise as after any BIST.

When a reset ends, the first access is answered normally. After ``rst_n``
and after the BIST hold, the ports initialise for up to 260 cycles and
software must write CREDIT once the packet buffer has drained. A core
reset during a BIST run stops the engines and clears done and fail. If the
start is still set when the reset ends, the run begins again.

6.4 Clock-domain crossings
--------------------------

The crossings are listed below. Each is bounded in timing to one ``clk``
period.

================================ ============ ============ ===============
Signal                           From         To           Scheme
================================ ============ ============ ===============
bridge request                   hclk         clk          synchroniser
bridge access word               hclk         clk          held stable
bridge acknowledge               clk          hclk         synchroniser
bridge read data                 clk          hclk         held stable
core reset state                 clk          hclk         synchroniser
host reset state                 hclk         clk          synchroniser
BIST start                       tck          clk          synchroniser
BIST done and fail (10 bits)     clk          tck          synchroniser
``rst_n``, ``hresetn``           pin          its domain   reset
``trst_n``                       pin          tck          asynchronous
================================ ============ ============ ===============

Done and fail change only once in a run, and are read after done is set,
so the bits may be synchronised one by one.


7 Test
======

7.1 Scan
--------

Full scan covers all flops of ``clk`` and ``hclk``. The chains keep to one
clock, hold at most 1,200 flops and end on no synchroniser's first stage.
The TAP and the first two stages of each reset synchroniser are left off.
Flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. ASAP7's scan flop has only an
inverted output, so each flop inverts the bit it passes on.

The partition's flop count is estimated below for ``BUCKETS`` = 8.

============================================= ========
Group                                         Flops
============================================= ========
Buckets, 64 x 85                              5,440
Level heads, 8 x 3                            24
Enqueue pipeline                              600
Counter write buffer, 4 x 75                  300
Registers and statistics                      400
Allocation queue and request flops            180
Picker, credit, aging, initialisation, BIST   150
Total                                         7,094
============================================= ========

A bucket holds 85 flops: 3 x 22 for the sub-lists' heads and tails, a
12-bit count, two 2-bit turns and three waiting flags. Six chains would
hold 7,200 flops and leave a margin of 106, so the partition has seven
chains (8,400 flops, 18% above the estimate). The
count is fixed in the ports of ``egs_port``. A bucket level costs
8 x 85 = 680 flops, so seven chains allow ``BUCKETS`` up to 9. The top has
four chains on ``clk`` for its logic and one on ``hclk``, 33 chains in
all. The measured flop count of the first synthesis is not yet run.

7.2 Memory BIST
---------------

March C- makes ten accesses to each word (w0, r0 w1, r1 w0, r0 w1, r1 w0,
r0), so one engine needs 10 x 256 = 2,560 cycles with its macros in
parallel. The interface bound of 2,600 cycles leaves 40 cycles for start
and finish. At 1.12 ns a run takes 2.9 us. The engines run in the ``bist``
mode at the functional clock, through a BIST multiplexer in front of each
SRAM wrapper.


8 Floorplan
===========

8.1 Partition
-------------

The partition's area follows from its planned content at 54% utilization.
The mean cell area of 0.14 um2 is assumed until the first synthesis (not
yet run). A 256x64 macro is 16.72 x 42.0 um (702 um2).

.. code-block:: text

   cells    22,000 x 0.14 um2          = 3,080 um2
   macros   4 x 702 um2                = 2,809 um2
   core     (3,080 + 2,809) / 0.54     = 10,905 um2, about 95 x 115 um

The aspect is 115 / 95 = 1.21. The pins lie on the edge that faces the
top's spine, on M4 and M6. The 375 pins on the 115 um edge give a mean
pitch of 0.31 um, about six M4 tracks. The four counter banks sit in a
2 x 2 group at the far edge with their pin edges toward the logic. The
macros block M1 to M4 only, so wires from the inner column cross the outer
column on M5 and M6. The bucket state fills the middle, by level. The
picker and the pool interface lie at the pin edge. Straps on M5 and M6 are
spaced to leave tracks over the bucket multiplexers.

8.2 Top
-------

The top is a cross. A vertical spine holds the 16 pool banks in four
columns (descriptor, next, crossbar lane, next, descriptor), with the
AHB-Lite slave, TAP and BIST logic at its north end. A horizontal corridor
across the middle carries enqueue from the west edge to the spine, and
dequeue and credit between the spine and the east edge. The partitions
fill the quadrants, placed as listed below so that each pin edge faces the
spine.

============ ============ ============
Instance     Quadrant     Orientation
============ ============ ============
u_port0      north-west   R0
u_port1      north-east   MY
u_port2      south-west   MX
u_port3      south-east   R180
============ ============ ============

The top's area outside the partitions, at 52% utilization, is derived
below. A 256x32 macro is 8.36 x 42.0 um (351 um2).

.. code-block:: text

   cells    15,000 x 0.14 um2                  = 2,100 um2
   macros   8 x 702 + 8 x 351 um2              = 8,427 um2
   top      (2,100 + 8,427) / 0.52             = 20,244 um2
   core     20,244 + 4 x 10,925                = 63,944 um2

With the partitions at 95 x 115 um, a corridor of 20 um gives a core
height of 250 um and a width of 63,944 / 250 = 256 um. The spine is then
66 um wide, 50.2 um of macro columns and about 16 um of crossbar lane.
The aspect is 1.02. The corridor's 396 enqueue wires use about half of the
M4 and M6 tracks of 20 um. Each column holds four macros on a 48 um pitch
in y, two above and two below the corridor, on the bump grid where they
can. Channels between partitions and macros are at most 10 um unless they
hold cells. The die size is set at RTL freeze from
the measured areas (not yet run).

The west slices sit at the spine end of the corridor, so the 95 um from
the west pins and the crossing to the partition pins fall in different
cycles. The longest crossings in one cycle are listed below.

============================================== =========
Path                                           Length
============================================== =========
West slice to a partition pin                  191 um
Crossbar lane to a partition pin               158 um
East credit register to ``u_port0``            286 um
Register bridge to a south partition           278 um
============================================== =========

8.3 Utilization
---------------

Utilization is the area of standard cells, taps and SRAM macros over the
core area less the footprints of the hardened partitions. It is measured
on the placed design by the project's floorplan check.


9 Power grid
============

9.1 Bumps and straps
--------------------

Supply enters only at the package's bumps, on a 48 um grid with VDD and
VSS alternating in both directions. The die's lower-left corner lies
24 um from the nearest bump in x and y, and each bump has a 16 um pad. On
a 256 x 250 um die that is five columns and five rows, 25 bumps. Each
bump line holds both nets, so the top runs a pair of wide M9 straps (VDD
and VSS) beside each bump column and a pair of M8 straps beside each bump
row, and each pad reaches the strap of its net. M7 straps run over
everything, with V6 connections to the partitions' M6 straps. The
partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The SRAMs' M4 supply pins are reached by M5 straps over each macro.

9.2 Drop budget
---------------

The requirement allows 3% (21 mV of 0.7 V) per rail at 1.25 times the
peak-workload power. Static drop scales with current, so at the workload's
power the limit is 3% / 1.25 = 2.4%. The drops of the two levels add,
and the limit is shared as listed below.

========== ============= ============== ===========
Level      At 1.0x       At 1.25x       mV at 1.0x
========== ============= ============== ===========
egs_port   0.5%          0.625%         3.5
egs_top    1.9%          2.375%         13.3
Sum        2.4%          3.0%           16.8
========== ============= ============== ===========

The partition's drop is analysed with the supply fed at its M6 pins. The
top's is fed at several points under each bump pad, on the strap of that
pad's net, and not along whole straps.

9.3 Power
---------

The requirement takes the SRAMs at 2.0 mW for a 256x64 and 1.2 mW for a
256x32. Their share at those figures is listed below.

===================== ====== ============ ==========
Macros                Count  Each         Power
===================== ====== ============ ==========
256x64, partitions    16     2.0 mW       32.0 mW
256x64, top           8      2.0 mW       16.0 mW
256x32, top           8      1.2 mW       9.6 mW
Total                 32                  57.6 mW
===================== ====== ============ ==========

At 1.25 times that is 72.0 mW. The SRAM Liberty is expected to give about
2.4 mW a macro at this clock, so the sign-off analysis, which takes the
Liberty figure, carries more SRAM current than the specification's. The
whole block is estimated at about 150 mW on 0.064 mm2, which at 0.7 V is
about 214 mA, or 268 mA at 1.25 times. Measured power and drop are not yet
run.


10 Port budgets
===============

10.1 Top
--------

The top's port budgets are those of the requirements, counted from the
mean clock arrival. They are listed below with the time left inside the
block after the setup uncertainty.

============ =================================== ============ ============
Edge         Ports                               Budget       Left inside
============ =================================== ============ ============
West         ``enqP_*``                          505 ps       581 ps
East         ``deqP_*``                          730 ps       356 ps
North        ``ahb_*``                           1.0 ns       966 ps
North        ``jtag_*``                          40% of tck   11.97 ns
North        ``scan_*``                          40% of clock 638 ps
============ =================================== ============ ============

The time left inside for the scan ports is given at the functional clock.

10.2 Partition
--------------

Each partition output is driven from a flop. The partition's budgets are
shares of the top's paths through its pins. Each path must fit one period
less the setup uncertainty, 1,086 ps, with the planning figures of section
5.8 and the lengths of section 8.2. The shares are derived below.

===================== ================================================== ========= =========
Ports                 Other end in the top                               Budget    Left here
===================== ================================================== ========= =========
inputs from top flops 60 ps flop and up to 290 um of wire, 350 ps        400 ps    686 ps
``pool_nrsp_*``       264 ps SRAM, 195 ps return select, 158 um, 617 ps  700 ps    386 ps
pool requests         158 um, 325 ps crossbar select, 55 ps setup,       600 ps    486 ps
                      about 30 ps of hold buffers, 568 ps
other outputs         up to 278 um, 195 ps read select, 30 ps setup      600 ps    486 ps
``scan_*``            40% of the clock at the top's pins                 40%       638 ps
===================== ================================================== ========= =========

The inputs from top flops are ``rst_n``, ``enq_valid``, ``enq_data``,
``deq_credit``, ``pool_alloc_*``, ``pool_free_count``, the pool readies,
``cfg_*`` inputs and ``bist_start``. The pool requests are
``pool_dwr_*``, ``pool_lwr_*``, ``pool_nrd_*`` and ``pool_pick_*``, which
pass the crossbar to a bank in the same cycle. The other outputs are
``enq_ready``, ``pool_alloc_take``, ``cfg_ack``, ``cfg_rdata``,
``bist_done`` and ``bist_fail``. The minimum delay of each port is 0.

``pool_nrsp_next`` comes from the next bank in the cycle after the read,
which is why the response is late. The 386 ps left in the partition carry
its fanout to the 192 sub-list head registers (four levels) and their
setup. The scan ports keep the top's 40% of the clock although the top
adds up to 290 um of wire. The partition's scan paths from pin to first
flop and from last flop to pin hold no logic, about 100 ps, which leaves
room for that wire.


11 Figures from runs
====================

The figures below come from runs and are not yet known.

============================================== ==============
Figure                                         Result
============================================== ==============
Cells and flops of the first synthesis         not yet run
Mean cell area                                 not yet run
Partition and top outline at RTL freeze        not yet run
Clock insertion delay of the partition         not yet run
Power of the sustained workload                not yet run
Static drop of each level                      not yet run
Throughput and empty-port latency              not yet run
============================================== ==============
