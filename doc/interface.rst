.. ============================================================================
.. interface.rst   Karst-EGS ports, registers and visible behaviour
.. ============================================================================

=========================
Karst-EGS Interface
=========================

Karst-EGS schedules four egress ports. Packets arrive on four enqueue
streams at the west edge, are sorted by the byte count of their flow into
eight strict priority levels and a calendar of buckets in each level, and
leave as descriptors on four dequeue streams at the east edge under credit.
This document gives everything that is seen at the ports and registers of
the top, ``egs_top``, and of the port partition, ``egs_port``. It is
written to be verified from.

1 Conventions
=============

All signals are active high unless the name ends in ``_n``. Every stream
signal of the core is sampled on the rising edge of ``clk``. A transfer on
a valid/ready stream happens in a cycle in which both are high. A cycle is
one period of ``clk`` (1.12 ns). ``BUCKETS`` is the number of buckets in
each level (6 in this design, 4 to 12 accepted). ``D`` is the number of
descriptors in the pool (2,048).

2 Top ports
===========

The table below lists every port of ``egs_top``.

================== ===== ====== ======= ==================================================
Port               Dir   Width  Clock   Function
================== ===== ====== ======= ==================================================
clk                in    1      --      core clock, 892.9 MHz
rst_n              in    1      async   core reset, active low
hclk               in    1      --      AHB-Lite clock, 500 MHz, asynchronous to clk
hresetn            in    1      async   AHB-Lite reset, active low
tck                in    1      --      JTAG clock, 50 MHz, asynchronous to both
trst_n             in    1      async   JTAG reset, active low
enqP_valid         in    1      clk     enqueue word valid, port P = 0..3
enqP_ready         out   1      clk     enqueue word accepted
enqP_data          in    96     clk     enqueue word (section 3.1)
deqP_valid         out   1      clk     descriptor valid, one per cycle at most
deqP_data          out   64     clk     descriptor (section 3.2)
deqP_credit        in    1      clk     one credit returned in each cycle it is high
ahb_hsel           in    1      hclk    AHB-Lite slave select
ahb_haddr          in    16     hclk    byte address
ahb_htrans         in    2      hclk    transfer type
ahb_hwrite         in    1      hclk    write when high
ahb_hsize          in    3      hclk    transfer size, only 3'b010 (word) is legal
ahb_hwdata         in    32     hclk    write data, data phase
ahb_hready         in    1      hclk    previous transfer complete on the bus
ahb_hrdata         out   32     hclk    read data
ahb_hreadyout      out   1      hclk    this slave's transfer done
ahb_hresp          out   1      hclk    0 OKAY, 1 ERROR
jtag_tms           in    1      tck     test mode select
jtag_tdi           in    1      tck     test data in
jtag_tdo           out   1      tck     test data out, changes on the falling edge
scan_en            in    1      --      scan shift enable, 0 in functional use
test_mode          in    1      --      test mode, 0 in functional use
scan_in            in    34     --      scan chain inputs (section 9)
scan_out           out   34     --      scan chain outputs (section 9)
================== ===== ====== ======= ==================================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

3 Streams
=========

3.1 Enqueue
-----------

Each enqueue word describes one packet. Its fields are given below.

============ ======== ==========================================================
Field        Bits     Meaning
============ ======== ==========================================================
flow_key     95:50    flow identifier, hashed to a counter index
meta         49:38    carried to the descriptor unchanged
length       37:24    packet length in bytes, 1 to 16,383
handle       23:0     packet buffer handle, carried unchanged
============ ======== ==========================================================

``enqP_ready`` is driven from a register. It is low while the core is in
reset, while the port initialises after reset (section 6.4), while memory
BIST is started (section 7), and whenever the port can not take a packet.
A word offered while ``enqP_ready`` is low is not taken, and the source
must hold it. With the aging interval 0 or at least 3, each port sustains
two enqueues in every three cycles for every traffic pattern whose flows
spread over the counter banks (section 5.2). The worst pattern, every
packet on a different word of one counter bank, still gets one enqueue in
every two cycles.

3.2 Dequeue
-----------

Each descriptor on ``deqP_data`` is valid in the cycle that ``deqP_valid``
is high. There is no ready: the port sends only with a credit in hand.

============ ======== ==========================================================
Field        Bits     Meaning
============ ======== ==========================================================
level        63:61    level that the packet was appended to, 0 to 7
flow_hash    60:50    counter index of the flow (section 5.1)
meta         49:38    from the enqueue word
length       37:24    from the enqueue word
handle       23:0     from the enqueue word
============ ======== ==========================================================

3.3 Credit
----------

Each port holds a credit count of 8 bits. A descriptor sent east takes one
credit; the count is taken at the pick, a few cycles before
``deqP_valid``. Each cycle in which ``deqP_credit`` is high returns one
credit. The count resets to 0 with credit return disabled. Software writes
the CREDIT register (section 4.2) after the packet buffer has drained: the
write sets the count and enables credit return. Credits returned while
return is disabled are dropped. A count that would pass 255 stays at 255.
The sequence is the same after ``rst_n`` and after memory BIST.

3.4 Throughput and latency
--------------------------

With every port offered an enqueue in two of every three cycles and
credits returned promptly, each port takes at least 666 enqueues and
sends at least 666 descriptors in every 1,000 cycles of a steady window.
A packet that enters an empty port, with credit in hand, raises
``deqP_valid`` at most 14 cycles after the cycle of its enqueue transfer at
the west pins, with the other three ports at full load.

4 Registers
===========

4.1 Access
----------

The registers are reached over the AHB-Lite slave on ``hclk``. A transfer
is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY get a zero-wait OKAY. Every taken transfer is a single word:
``ahb_hsize`` other than 3'b010, an address whose two low bits are not
zero, or an address outside the map below gets an ERROR response and no
effect. A legal access crosses to ``clk`` and back, so ``ahb_hreadyout``
is low for several ``hclk`` cycles before an OKAY. An ERROR takes the
usual two cycles, ``ahb_hresp`` high with ``ahb_hreadyout`` low and then
high. Read data is valid on ``ahb_hrdata`` in the last cycle of an OKAY
read. Writes to read-only registers are taken with OKAY and change
nothing. Bits not listed read as 0.

The address map is given below.

============== ============== ===========================================
Address        Block          Registers
============== ============== ===========================================
0x0000-0x000B  top            section 4.3
0x0100-0x0143  port 0         section 4.2, offset from the base
0x0200-0x0243  port 1         section 4.2
0x0300-0x0343  port 2         section 4.2
0x0400-0x0443  port 3         section 4.2
============== ============== ===========================================

4.2 Port registers
------------------

Each port has the registers below, at the port's base plus the offset.
They are reset by ``rst_n`` only. Memory BIST leaves the writable ones as
they are and resets CREDIT, OCCUPANCY and the statistics.

====== ============ ==== ============ ==============================================================
Offset Name         Type Reset        Function
====== ============ ==== ============ ==============================================================
0x00   THRESHOLD0   RW   0x0000_1000  level threshold 0, bytes
0x04   THRESHOLD1   RW   0x0000_2000  level threshold 1
0x08   THRESHOLD2   RW   0x0000_4000  level threshold 2
0x0C   THRESHOLD3   RW   0x0000_8000  level threshold 3
0x10   THRESHOLD4   RW   0x0001_0000  level threshold 4
0x14   THRESHOLD5   RW   0x0002_0000  level threshold 5
0x18   THRESHOLD6   RW   0x0004_0000  level threshold 6
0x1C   SHIFT_LO     RW   0x0A0A_0A0A  offset shift of levels 0 to 3, bits 4:0, 12:8, 20:16, 28:24
0x20   SHIFT_HI     RW   0x0A0A_0A0A  offset shift of levels 4 to 7, same fields
0x24   HASH_SEED    RW   0x0000_0000  hash seed (section 5.1)
0x28   AGING        RW   0x0001_0000  bits 15:0 interval in cycles (0 = off), bits 20:16 decay shift k
0x2C   OCC_SCALE    RW   0x0000_0000  bits 2:0 s, the occupancy limit is the pool's free count times 2^s
0x30   CREDIT       RW   0x0000_0000  write: count = bits 7:0, enables credit return; read: bits 7:0 count, bit 8 enabled
0x34   OCCUPANCY    RO   0x0000_0000  bits 11:0 descriptors held by the port
0x38   ENQ_COUNT    RO   0x0000_0000  packets taken, wraps at 2^32
0x3C   DEQ_COUNT    RO   0x0000_0000  packets picked, wraps at 2^32
0x40   STATUS       RO   0x0000_0000  bit 0 ready (initialisation done and not held by BIST)
====== ============ ==== ============ ==============================================================

A register write takes effect between packets: a packet is processed
wholly with the old or wholly with the new value. Which one is free.

4.3 Top registers
-----------------

The top's registers are listed below. They are reset by ``rst_n``.

====== ============ ==== ============ ==============================================================
Offset Name         Type Reset        Function
====== ============ ==== ============ ==============================================================
0x00   ID           RO   0x4547_5301  design identifier
0x04   POOL_FREE    RO   0x0000_0800  bits 11:0 free descriptors in the pool
0x08   BIST_STATUS  RO   0x0000_0000  bits 4:0 done, bits 12:8 fail; bit 0 top, bits 1 to 4 ports 0 to 3
====== ============ ==== ============ ==============================================================

5 Scheduling
============

5.1 Flow hash
-------------

The 46-bit flow key and the 32-bit seed give the 11-bit counter index
``h`` as follows, with + modulo 2^23.

.. code-block:: text

   x = key[22:0]  ^ seed[22:0]
   y = key[45:23] ^ {seed[8:0], seed[31:18]}
   s = x + y
   h = s[10:0] ^ s[21:11] ^ {10'b0, s[22]}

``h`` is the descriptor's ``flow_hash``.

5.2 Byte counters
-----------------

Each port holds 2,048 counters of 32 bits, two to a word, in four banks of
256 words. Counter ``h`` is in word ``w = h[10:1]``, half ``h[0]`` (bits
31:0 for 0, 63:32 for 1), bank ``w[1:0]``, address ``w[9:2]``. Every
packet adds its length to counter ``h``, which saturates at 2^32 - 1. The
next packet of the same flow sees the sum. The counters are 0 after reset
and after BIST.

The aging sweep, when its interval is not 0, visits one counter word every
interval cycles, in address order from word 0 and on round, and sets each
of its two counts ``c`` to ``c - (c >> k)``.

5.3 Level and offset
--------------------

The packet's count ``c`` is the counter after its own length is added.
Its level is the number of thresholds at or below ``c``, from 0 to 7.
Level 0 is served first. The offset is

.. code-block:: text

   lower  = (level == 0) ? 0 : THRESHOLD[level - 1]
   offset = min((c - lower) >> SHIFT[level], min(7, BUCKETS - 1))

where the subtraction is taken as 0 if ``c`` is below ``lower`` (this can
only happen when the thresholds are not ascending).

5.4 Calendar
------------

Each level is a calendar of ``BUCKETS`` buckets with a head bucket. A
packet is appended to bucket ``(head + offset) mod BUCKETS`` of its level,
where head is the head as it stands after any rotation in the same cycle.
When a level's head bucket is empty and another bucket of the level is
not, the head moves to the next non-empty bucket in increasing order,
modulo ``BUCKETS``. A bucket keeps its packets in arrival order.

5.5 Pick
--------

In each cycle the port picks at most one packet: the oldest packet of the
head bucket of the lowest-numbered non-empty level, and only with a credit
in hand and room in the port's output queue. The descriptor then leaves on
``deqP_data``. Descriptors of one port leave in the order of their picks.
A level whose head bucket is waiting on the pool for its next entry is not
skipped: the pick waits.

5.6 Order
---------

Packets of one flow leave in arrival order. The exceptions are a packet
that arrives after an aging decay of its counter, and a packet that
arrives after a write to THRESHOLDn, SHIFT_LO, SHIFT_HI or HASH_SEED of
its port, whose order against earlier packets of the flow is free.

5.7 Pool sharing
----------------

A port takes a packet only while its occupancy is below the pool's free
count times 2^s (OCC_SCALE). Occupancy counts descriptors from the
packet's take at the head of the ingress buffer to the cycle after its
pick. With every port stalled for credit and s = 0, each port settles
near 2,048 / 5 = 409 descriptors, and the others still find free ones.
Because the free count reaches the ports through registers while all of
them take packets, and up to four packets wait in a port's ingress, a
stalled port holds at most 441 descriptors (409 + 32).

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released synchronously inside
the design. It reaches the logic of the streams through a synchroniser and
a distribution pipeline, so from the fourth cycle after it is asserted,
and until the ports have initialised after its release (section 6.4),
every enqueue ready and every ``deqP_valid`` is low. A word taken in the
first three cycles is lost with the reset. The reset empties
every queue, frees every descriptor, clears the counters and credit, and
sets every register to its reset value. Packets in flight are lost.

6.2 AHB-Lite reset
------------------

``hresetn`` resets the AHB-Lite slave and the clock crossing. Traffic on
the streams goes on. A transfer in progress when ``hresetn`` is asserted
is abandoned; a write may or may not have taken effect.
``ahb_hreadyout`` is high during the reset. A transfer may start in the
first ``hclk`` cycle after ``hresetn`` is released, and it is answered
normally.

6.3 Access during core reset
----------------------------

While the core is in reset, as seen from ``hclk`` after synchronisation,
every legal transfer gets an ERROR response and a write is dropped. A
transfer in progress when ``rst_n`` is asserted ends with ERROR, or with
OKAY if it completed before the reset reached the bridge. The ERROR
answers last until ``hclk`` sees the core leave reset, about 3 ``clk``
and 2 ``hclk`` cycles after ``rst_n`` is released. The first transfer
after that is answered normally, after about 10 more ``hclk`` cycles of
wait states while the two halves of the bridge clear.

6.4 Initialisation
------------------

After the core leaves reset, and after memory BIST is stopped, each port
clears its 1,024 counter words, which takes 260 cycles at most. Its ready
stays low until then, and STATUS bit 0 reads 0. Registers can be accessed
throughout.

6.5 JTAG reset
--------------

``trst_n`` resets the TAP asynchronously, with or without ``tck``
running, to Test-Logic-Reset with IDCODE selected. It clears the BIST
start (section 7), so a run in progress stops as if the start were
cleared.

7 JTAG and memory BIST
======================

7.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 4'b0101. Instructions are listed below. Unused codes select
BYPASS.

====== ============ ======= ========================================================
Code   Name         DR bits Data register
====== ============ ======= ========================================================
0001   IDCODE       32      0x1E65_C001, captured
1000   BIST_CTRL    1       bit 0 start; captures the present start, takes effect at Update-DR
1001   BIST_STATUS  10      bits 4:0 done, bits 9:5 fail, captured; bit 0 top, 1 to 4 ports 0 to 3
1111   BYPASS       1       captures 0
====== ============ ======= ========================================================

Data shift least significant bit first.

7.2 BIST
--------

Setting start runs March C- on every word and bit of all 32 macros, in
five engines: one in the top for its 16 macros and one in each port for
its four. From the eighth cycle after start is set, and while it stays set,
every enqueue ready and every ``deqP_valid`` is low and the scheduler is held in reset: queues, pool, counters and
credit as after ``rst_n``, the writable port registers aside. An engine
sets its done bit when it finishes and its fail bit if any read differed.
Each engine takes 2,600 cycles at most. Clearing start clears done and
fail, releases the scheduler, and the ports initialise (section 6.4). A
run takes the macros' contents, so software must restore the credit
count afterwards (section 3.3). A core reset during a run stops the
engines and clears done and fail. If start is still set when the reset
ends, the run begins again.

8 Where requests meet
=====================

The outcome of each case in which requests meet on one resource is given
below.

==================================== ==================================================================
Case                                 Outcome
==================================== ==================================================================
two packets of one flow in a row     the second sees the first's sum (one-cycle forwarding)
packets on one counter word          each sees every earlier packet's length, in arrival order
aging decay and a packet on one word the packet sees either the count before or after the decay;
                                     the decay is never lost and the packet's length is never lost
pop and append on one sub-list       the new packet follows the popped one; no descriptor is lost or
                                     sent twice
append in a rotation cycle           the bucket is taken from the new head (section 5.4)
pick and append on one bucket        the pick takes the oldest packet; the new one waits its turn
reads and writes of one descriptor   a descriptor read for dequeue returns the data written at its
                                     enqueue
reuse of a freed descriptor          the new owner's data and links are never taken by the old
                                     owner's requests or the free list's
several ports on one pool bank       each bank serves one request a cycle; no request is lost
THRESHOLD, SHIFT or SEED write       takes effect between packets; order is free as in section 5.6
AHB-Lite access during a reset       section 6.3
BIST start with traffic present      ports close at once; packets in flight are lost; after the start
                                     is cleared the block behaves as after ``rst_n``, registers aside
==================================== ==================================================================

9 Scan
======

Scan shifts on the rising edge of ``clk`` and ``hclk`` with ``scan_en``
and ``test_mode`` high. Chains never mix clocks. ``scan_in[P*7+c]`` and
``scan_out[P*7+c]`` are chain ``c`` of port ``P`` (c = 0..6), bits 28 to
32 are the top's ``clk`` chains, and bit 33 is the top's ``hclk`` chain.
Each chain holds at most 1,200 flops. The scan flops have only an inverted
output, so each flop inverts the bit it passes on. The TAP, the reset
synchronisers' first two stages and the flops of the asynchronous JTAG
reset are not on chains.

10 Port partition
=================

10.1 Ports
----------

``egs_port`` is placed four times. Its ports are listed below. Every
output is driven from a register. ``rst_n`` here is synchronous, from the
top's reset pipeline. The port holds its own scheduler in reset while
``bist_start`` is high, and its BIST engine runs on ``rst_n`` alone.

================= ===== ====== ==============================================================
Port              Dir   Width  Function
================= ===== ====== ==============================================================
clk               in    1      core clock
rst_n             in    1      synchronous core reset, active low
enq_valid         in    1      enqueue word from the top's west slice
enq_ready         out   1      enqueue accepted
enq_data          in    96     enqueue word
deq_credit        in    1      one credit, from the top's credit register
pool_alloc_valid  in    1      a free descriptor for the port's allocation queue
pool_alloc_id     in    11     its ID
pool_alloc_take   out   1      the port took one ID from its queue
pool_free_count   in    12     free descriptors in the pool
pool_dwr_valid    out   1      descriptor write
pool_dwr_ready    in    1      descriptor write accepted
pool_dwr_id       out   11     descriptor ID
pool_dwr_data     out   64     descriptor word
pool_dwr_urgent   out   1      the port held no descriptor when this packet was taken
pool_lwr_valid    out   1      link write next[id] = next
pool_lwr_ready    in    1      link write accepted
pool_lwr_id       out   11     entry written
pool_lwr_next     out   11     value written
pool_nrd_valid    out   1      next-pointer read of next[id]
pool_nrd_ready    in    1      next-pointer read accepted
pool_nrd_id       out   11     entry read
pool_nrd_tag      out   9      sub-list that waits: level 8:6, bucket 5:2, sub-list 1:0
pool_nrsp_valid   in    1      next-pointer data returned
pool_nrsp_tag     in    9      the request's tag
pool_nrsp_next    in    11     next[id]
pool_pick_valid   out   1      a picked descriptor to be sent east
pool_pick_ready   in    1      pick accepted, an output queue entry is reserved
pool_pick_id      out   11     descriptor ID
cfg_req           in    1      register access, one cycle
cfg_we            in    1      write
cfg_addr          in    6      word offset (byte offset bits 7:2)
cfg_wdata         in    32     write data
cfg_ack           out   1      access done, one cycle, at least one cycle after cfg_req
cfg_rdata         out   32     read data, valid with cfg_ack
bist_start        in    1      BIST start, level
bist_done         out   1      port BIST done
bist_fail         out   1      port BIST fail
scan_en           in    1      scan shift enable
scan_in           in    7      chain inputs
scan_out          out   7      chain outputs
================= ===== ====== ==============================================================

10.2 Pool protocol
------------------

Every ready from the top comes from a register and means that a request
offered in that cycle is taken. A request stays offered, unchanged, until
it is taken. The top allocates IDs to a port's queue of four: it counts
the IDs it has sent and not seen taken, and sends while that count is
below four. ``pool_nrsp_valid`` comes in the cycle that the data is ready,
at least one cycle after the read is taken. The port must always take
it.

The top serves the requests under the rules below.

- Per bank, one source's requests are served in issue order, except that a
  next-pointer read may pass writes to other entries.
- A next-pointer read returns every earlier link write to that entry.
- A descriptor is freed, and its next entry written by the free list, only
  after every earlier request of the port that picked it has been served.
- A descriptor is handed to a port only after every free-list write and
  read of its next entry has been served.
- A descriptor read for dequeue returns the data of the descriptor write
  of the same ID.
- Each port's descriptors leave east in pick order.
