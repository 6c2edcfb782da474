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
one period of ``clk`` (1.12 ns at 892.9 MHz, 1.0 ns in the 1000 grade,
section 11). ``BUCKETS`` is the number of buckets in
each level (6 in this design, 4 to 12 accepted). ``D`` is the number of
descriptors in the pool (2,048).

2 Top ports
===========

The table below lists every port of ``egs_top``.

================== ===== ====== ======= ==================================================
Port               Dir   Width  Clock   Function
================== ===== ====== ======= ==================================================
clk                in    1      --      core clock, 892.9 MHz or 1.0 GHz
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
ahb_htrans         in    2      hclk    transfer type, bit 1 alone is read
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
scan_en            in    1      clk     scan shift enable, 0 in functional use
test_mode          in    1      --      test mode, 0 in functional use
scan_in            in    34     clk     scan chain inputs, bit 33 on hclk (section 9)
scan_out           out   34     clk     scan chain outputs, bit 33 on hclk (section 9)
================== ===== ====== ======= ==================================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
``test_mode`` is static. Because SEQ is taken as NONSEQ and BUSY as IDLE,
``ahb_htrans[0]`` is not read.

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
must hold it. Each port sustains two enqueues in every three cycles for
every traffic pattern whose flows spread over the counter banks (section
5.2), at every aging interval that AGING can hold. Flows spread when their
counter indices are hashed at random, or when packets on new words use the
four counter banks equally, in turn or in any order, with no more than
eight consecutive packets on one bank. Traffic in which one bank takes
half or more of the packets on new words, or more than eight of them in a
row, can get fewer (Karst-EGS Specification, section 5.4). The worst
pattern, every packet on a different word of one counter bank, gets one
enqueue in every two cycles with the sweep off (AGING interval 0), and
about 0.38 a cycle at an interval of 5. An interval of 1 to 4 cycles would
take counter pipeline cycles from enqueue, so a write of 1 to 4 stores 5.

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
Four ports that drain backlogs at once, with nothing arriving, send fewer
(Karst-EGS Specification, section 5.3).
A packet that enters an empty port, with credit in hand, raises
``deqP_valid`` at most 14 cycles after the cycle of its enqueue transfer at
the west pins, with the other three ports at full load.

A port that holds packets but no credit raises ``deqP_valid`` at most 5
cycles after the cycle in which ``deqP_credit`` returns a credit, when its
earlier descriptors have all left, it has taken no packet in the 16 cycles
before the credit and the other three ports are idle. The credit is
registered at the east edge in the next cycle and counted by the port in
the cycle after, the pick reaches the top and reads its descriptor bank in
the third cycle, and the descriptor is valid at the east pins in the fifth.
Traffic on the other ports can add a wait at the descriptor bank.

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
0x0100-0x0147  port 0         section 4.2, offset from the base
0x0200-0x0247  port 1         section 4.2
0x0300-0x0347  port 2         section 4.2
0x0400-0x0447  port 3         section 4.2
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
0x28   AGING        RW   0x0001_0000  bits 15:0 interval in cycles (0 = off, a write of 1 to 4 stores 5), bits 20:16 decay shift k
0x2C   OCC_SCALE    RW   0x0000_0000  bits 2:0 s, the occupancy limit is the pool's free count times 2^s
0x30   CREDIT       RW   0x0000_0000  write: count = bits 7:0, enables credit return; read: bits 7:0 count, bit 8 enabled
0x34   OCCUPANCY    RO   0x0000_0000  bits 11:0 descriptors held by the port
0x38   ENQ_COUNT    RO   0x0000_0000  packets taken, wraps at 2^32
0x3C   DEQ_COUNT    RO   0x0000_0000  packets picked, wraps at 2^32
0x40   STATUS       RO   0x0000_0000  bit 0 ready (initialisation done and not held by BIST)
====== ============ ==== ============ ==============================================================

Offset 0x44 holds no register. An access to it is answered OKAY, reads 0
and ignores writes. A register write takes effect between packets, and a
packet is processed wholly with the old or wholly with the new value
(section 8.5).

4.3 Top registers
-----------------

The top's registers are listed below. They are reset by ``rst_n``.

====== ============ ==== ============ ==============================================================
Offset Name         Type Reset        Function
====== ============ ==== ============ ==============================================================
0x00   ID           RO   0x4547_5301  design identifier, a constant
0x04   POOL_FREE    RO   0x0000_0800  bits 11:0 free descriptors in the pool
0x08   BIST_STATUS  RO   0x0000_0000  bits 4:0 done, bits 12:8 fail; bit 0 top, bits 1 to 4 ports 0 to 3
====== ============ ==== ============ ==============================================================

POOL_FREE and BIST_STATUS are registered copies, a cycle behind the pool's
free count and the engines' bits. POOL_FREE counts a descriptor sent to a
port's allocation queue as free until the port takes it.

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
interval cycles, in the order of ``w`` from word 0 and on round, and sets
each of its two counts ``c`` to ``c - (c >> k)``. A visit that can't enter
the counter pipeline before the next one is due is merged with it.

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
where head is the head as rotated by the cycles before. When a level's
head bucket is empty and another bucket of the level is not, the head
moves to the next non-empty bucket in increasing order, modulo
``BUCKETS``. A rotation in the cycle of an append moves the head no
further than that append's bucket: the head goes to the nearer of the next
occupied bucket and the append's. A bucket keeps its packets in arrival
order.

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
answers last until ``hclk`` sees the core leave reset, at most 9 ``clk``
and 3 ``hclk`` cycles after ``rst_n`` is released at the pin: the bridge's
core reset flag falls eight ``clk`` edges after the release and crosses two
``hclk`` stages, and each synchroniser on the way can take one cycle more
to resolve. A transfer whose address phase is sampled later is answered
normally, after about 10 ``hclk`` cycles of wait states while the two
halves of the bridge clear.

6.4 Initialisation
------------------

After the core leaves reset, and after memory BIST is stopped, each port
clears its 1,024 counter words, which takes 260 cycles at most. Its ready
stays low until then, and STATUS bit 0 reads 0. Registers can be accessed
throughout.

6.5 JTAG reset
--------------

``trst_n`` resets the TAP asynchronously, with or without ``tck``
running, to Test-Logic-Reset with IDCODE selected. Test-Logic-Reset,
through ``trst_n`` or TMS, clears the BIST start (section 7), so a run in
progress stops as if the start were cleared.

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

Requests meet on one address or resource in the places below. For each
the outcome is given, or that the order is free, with the RTL module that
decides it.

8.1 Pool banks
--------------

Each of the 16 pool banks serves one access a cycle. The cases at the banks
are listed below.

+----------------------------+------------------------------------------------------+------------------------------+
| Case                       | Outcome                                              | RTL                          |
+============================+======================================================+==============================+
| Requests of several ports  | One is served. An urgent write goes first, then the  | ``egs_pool_desc_arbiter``,   |
| for one descriptor bank in | queued dequeue read of an urgent packet, then the    | ``egs_pool_round_robin``     |
| one cycle                  | reads of ports whose east queue holds one entry at   |                              |
|                            | most, then other reads, then other writes. Ports of  |                              |
|                            | one class take turns, from the one after the port    |                              |
|                            | served last. The others wait in their queues and     |                              |
|                            | none is lost.                                        |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Requests of several ports  | One is served. A next-pointer read goes first, then  | ``egs_pool_next_arbiter``,   |
| for one next bank in one   | the bank's own free-list write or read, then link    | ``egs_pool_round_robin``     |
| cycle                      | writes. Ports of one class take turns as above.      |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Dequeue read and           | The read returns the data of the write. If the write | ``egs_east_queue``,          |
| descriptor write of one ID | still waits in the port's queue, the read waits      | ``egs_pool_write_queue``     |
|                            | until the write heads its lane, takes its data and   |                              |
|                            | cancels it.                                          |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Next-pointer read and link | The read returns the value of the last earlier link  | ``egs_calendar``,            |
| write of one entry         | write. The partition holds the read until the write  | ``egs_pool_read_queue``      |
|                            | has reached its pins, and the top's read waits for   |                              |
|                            | the queued write or takes its value as above.        |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Requests of two ports for  | Do not occur. Only the port that holds a descriptor  | ``egs_pool_free_queue``,     |
| one entry                  | writes and reads its entries, and a descriptor       | ``egs_pool_free_list``       |
|                            | changes hands only after every request of its last   |                              |
|                            | owner and of the free list to its entries has been   |                              |
|                            | served (section 8.3).                                |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Reads and writes of one    | A read may pass writes, and requests of one kind     | ``egs_pool_desc_arbiter``,   |
| port to different entries  | keep their order.                                    | ``egs_pool_next_arbiter``    |
| of a bank                  |                                                      |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Dequeue reads of one port  | The reads are sent one a cycle in pick order and     | ``egs_east_queue``           |
| at banks with different    | each bank returns its data in the next cycle, so     |                              |
| waits                      | descriptors leave east in pick order.                |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Memory BIST and functional | Do not meet. The pool is held in reset while its     | ``egs_ctl_reset``,           |
| accesses                   | engine runs.                                         | ``egs_pool``                 |
+----------------------------+------------------------------------------------------+------------------------------+

8.2 Counter banks
-----------------

Each port's four counter banks serve one access a cycle. The cases at the
counters are listed below.

+----------------------------+------------------------------------------------------+------------------------------+
| Case                       | Outcome                                              | RTL                          |
+============================+======================================================+==============================+
| Lookup read and write-     | The read is served. An entry of another bank drains  | ``egs_counter``              |
| buffer drain on one bank   | instead, or the drain waits.                         |                              |
| in one cycle               |                                                      |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Packets on one counter     | Each packet sees every earlier packet's length, in   | ``egs_counter``              |
| word                       | the order the packets were taken. A packet right     |                              |
|                            | behind another on the same word takes the sum from   |                              |
|                            | the write buffer.                                    |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Lookup of a word that is   | The lookup waits until an entry drains, and the      | ``egs_counter``,             |
| not in a full write buffer | ingress holds the words behind it.                   | ``egs_ingress``              |
+----------------------------+------------------------------------------------------+------------------------------+
| Aging visit and packet for | The visit goes first, except that a packet that      | ``egs_counter``,             |
| the lookup in one cycle    | waited behind a visit goes ahead of the next one.    | ``egs_aging``                |
+----------------------------+------------------------------------------------------+------------------------------+
| Aging decay and packet on  | The packet sees the count before or after the decay, | ``egs_counter``              |
| one word                   | as the order at the lookup decides. Neither the      |                              |
|                            | decay nor the length is lost. The order of that      |                              |
|                            | packet against the flow's earlier ones is free       |                              |
|                            | (section 5.6).                                       |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Packets and the clear      | Do not meet. No packet is taken while the banks are  | ``egs_counter``,             |
| after reset, or memory     | cleared or tested, and the clear waits until the     | ``egs_port``                 |
| BIST                       | engine releases the banks.                           |                              |
+----------------------------+------------------------------------------------------+------------------------------+

8.3 Free lists and link writes
------------------------------

The cases on free descriptors and next entries are listed below.

+----------------------------+------------------------------------------------------+------------------------------+
| Case                       | Outcome                                              | RTL                          |
+============================+======================================================+==============================+
| Frees of several ports to  | One is taken a cycle, the ports in turn. The others  | ``egs_pool_free_list``,      |
| one bank in one cycle      | wait in their ports' free queues.                    | ``egs_pool_free_queue``      |
+----------------------------+------------------------------------------------------+------------------------------+
| Free and allocation at one | The freed ID enters the bank's stash while           | ``egs_pool_free_list``       |
| bank in one cycle          | allocation takes the stash's oldest ID, if it holds  |                              |
|                            | one. Which free ID a port gets next is free.         |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Push and pop on a bank's   | Never on a one-entry list, because the list is       | ``egs_pool_free_list``       |
| free list                  | pushed only while the bank's stash is full and       |                              |
|                            | popped only while it is empty. A pop reads the next  |                              |
|                            | entry only after the bank's queued link writes are   |                              |
|                            | written.                                             |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Allocations of two ports   | Do not occur. The banks are dealt to the ports in    | ``egs_pool_allocator``       |
| from one bank              | pairs each cycle.                                    |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| A port's link write and    | Do not occur. A descriptor is freed only after its   | ``egs_pool_free_queue``,     |
| the free list's write or   | port's earlier next-pointer reads, its own among     | ``egs_pool_free_list``       |
| read of one next entry     | them, have been served, and it reaches a port only   |                              |
|                            | after every free-list write and read of its next     |                              |
|                            | entry has been served.                               |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Reuse of a freed           | The new owner's data and links are never taken by    | ``egs_pool_free_queue``,     |
| descriptor                 | the old owner's requests or the free list's.         | ``egs_pool_free_list``       |
+----------------------------+------------------------------------------------------+------------------------------+

8.4 Calendar
------------

The cases in a port's calendar are listed below.

+----------------------------+------------------------------------------------------+------------------------------+
| Case                       | Outcome                                              | RTL                          |
+============================+======================================================+==============================+
| Pop and append on one sub- | The new packet follows the popped one. When the pop  | ``egs_cal_bucket``           |
| list                       | takes the only entry, the new ID becomes head and    |                              |
|                            | tail, and neither the link write nor the next-       |                              |
|                            | pointer read is sent. No descriptor is lost or sent  |                              |
|                            | twice.                                               |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Append in a rotation cycle | The bucket is taken from the head as rotated by the  | ``egs_cal_level``            |
|                            | cycles before (section 5.4).                         |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Pick and append on one     | The pick takes the oldest packet, and the new one    | ``egs_cal_bucket``           |
| bucket                     | waits its turn.                                      |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Pick of a sub-list that    | The pick waits, and the level is not skipped         | ``egs_cal_bucket``,          |
| waits for its next pointer | (section 5.5).                                       | ``egs_calendar``             |
+----------------------------+------------------------------------------------------+------------------------------+

8.5 Register writes during traffic
----------------------------------

Register writes can arrive at any time. Their outcome during traffic is
listed below.

+----------------------------+------------------------------------------------------+------------------------------+
| Case                       | Outcome                                              | RTL                          |
+============================+======================================================+==============================+
| THRESHOLDn, SHIFT_LO or    | Read once for each packet, in the classifier's level | ``egs_classify``             |
| SHIFT_HI write             | stage, so each packet sees either the old or the new |                              |
|                            | value of each register. Which packets in flight see  |                              |
|                            | the new value, and their order against the flow's    |                              |
|                            | earlier packets, is free.                            |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| HASH_SEED write            | Read once for each packet as it is taken from the    | ``egs_hash``,                |
|                            | ingress. Packets of one flow before and after the    | ``egs_counter``              |
|                            | write may count in different counters, and their     |                              |
|                            | order is free.                                       |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| AGING write                | The interval takes effect at once. A visit still     | ``egs_aging``,               |
|                            | waiting when the interval becomes 0 is dropped. Each | ``egs_counter``              |
|                            | visit decays by the shift that holds in its update   |                              |
|                            | cycle.                                               |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| OCC_SCALE write            | The limit takes the new scale in the next cycle. A   | ``egs_alloc_queue``          |
|                            | packet taken in between is judged against the old    |                              |
|                            | limit.                                               |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| CREDIT write               | The count is loaded in the second cycle after the    | ``egs_port_regs``,           |
|                            | write's cfg_req, and return is enabled. No pick is   | ``egs_cal_credit``,          |
|                            | made in that cycle, and a credit that reaches the    | ``egs_calendar``             |
|                            | count in that cycle is dropped, so software writes   |                              |
|                            | CREDIT while no credit is in flight.                 |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Read of OCCUPANCY,         | Returns the value of one cycle during the access.    | ``egs_port_regs``,           |
| ENQ_COUNT, DEQ_COUNT or    | Whether a packet of the cycles around it is counted  | ``egs_top_regs``             |
| POOL_FREE during traffic   | is free.                                             |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Accesses to two blocks     | Do not meet. The slave takes one access at a time,   | ``egs_ahb_slave``,           |
|                            | and the bridge starts the next only after the last   | ``egs_bridge``               |
|                            | has been acknowledged.                               |                              |
+----------------------------+------------------------------------------------------+------------------------------+

8.6 Credit returns
------------------

Credits returned on ``deqP_credit`` meet resets and picks as listed below.

+----------------------------+------------------------------------------------------+------------------------------+
| Case                       | Outcome                                              | RTL                          |
+============================+======================================================+==============================+
| Credit returned while      | Dropped. The count stays 0 with return disabled.     | ``egs_cal_credit``,          |
| rst_n or the BIST hold is  |                                                      | ``egs_east_queue``           |
| asserted                   |                                                      |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Credit returned after      | Dropped.                                             | ``egs_cal_credit``           |
| reset and before the first |                                                      |                              |
| CREDIT write               |                                                      |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Credit returned in the     | The count is left as it is.                          | ``egs_cal_credit``           |
| cycle of a pick            |                                                      |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Credit returned at a count | Dropped, the count stays at 255.                     | ``egs_cal_credit``           |
| of 255                     |                                                      |                              |
+----------------------------+------------------------------------------------------+------------------------------+

8.7 BIST start during traffic
-----------------------------

Setting the BIST start meets traffic and register accesses as listed below.

+----------------------------+------------------------------------------------------+------------------------------+
| Case                       | Outcome                                              | RTL                          |
+============================+======================================================+==============================+
| BIST start with traffic    | From the eighth cycle after start is set the ports   | ``egs_ctl_reset``,           |
| present                    | are closed. Packets in flight are lost and every     | ``egs_port``, ``egs_pool``   |
|                            | descriptor is free again. After start is cleared the |                              |
|                            | block behaves as after rst_n, the writable port      |                              |
|                            | registers aside, and software writes CREDIT again.   |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| BIST start during a        | The access completes, because neither the bridge nor | ``egs_bridge``,              |
| register access            | the registers are reset by BIST. CREDIT, OCCUPANCY   | ``egs_port_regs``            |
|                            | and the statistics read their reset values while the |                              |
|                            | start is set.                                        |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| BIST start while the       | The clear stops, and starts again from word 0 when   | ``egs_counter``              |
| counters clear after reset | the engine has released the banks.                   |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| trst_n during a BIST run   | Clears the start, so the run stops and the ports     | ``egs_tap``                  |
|                            | initialise as after any BIST.                        |                              |
+----------------------------+------------------------------------------------------+------------------------------+
| Core reset during a BIST   | Stops the engines and clears done and fail. If start | ``egs_mbist``                |
| run                        | is still set when the reset ends, the run begins     |                              |
|                            | again.                                               |                              |
+----------------------------+------------------------------------------------------+------------------------------+

An AHB-Lite access during a reset is answered as sections 6.2 and 6.3 give.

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

================= ===== ====== ====== ========================================================
Port              Dir   Width  Clock  Function
================= ===== ====== ====== ========================================================
clk               in    1      --     core clock
rst_n             in    1      clk    synchronous core reset, active low
enq_valid         in    1      clk    enqueue word from the top's west slice
enq_ready         out   1      clk    enqueue accepted
enq_data          in    96     clk    enqueue word
deq_credit        in    1      clk    one credit, from the top's credit register
pool_alloc_valid  in    1      clk    a free descriptor for the port's allocation queue
pool_alloc_id     in    11     clk    its ID
pool_alloc_take   out   1      clk    the port took one ID from its queue
pool_free_count   in    12     clk    free descriptors in the pool
pool_dwr_valid    out   1      clk    descriptor write
pool_dwr_ready    in    1      clk    descriptor write accepted
pool_dwr_id       out   11     clk    descriptor ID
pool_dwr_data     out   64     clk    descriptor word
pool_dwr_urgent   out   1      clk    the port held no descriptor when this packet was taken
pool_lwr_valid    out   1      clk    link write next[id] = next
pool_lwr_ready    in    1      clk    link write accepted
pool_lwr_id       out   11     clk    entry written
pool_lwr_next     out   11     clk    value written
pool_nrd_valid    out   1      clk    next-pointer read of next[id]
pool_nrd_ready    in    1      clk    next-pointer read accepted
pool_nrd_id       out   11     clk    entry read
pool_nrd_tag      out   9      clk    sub-list that waits: level 8:6, bucket 5:2, sub-list 1:0
pool_nrsp_valid   in    1      clk    next-pointer data returned
pool_nrsp_tag     in    9      clk    the request's tag
pool_nrsp_next    in    11     clk    next[id]
pool_pick_valid   out   1      clk    a picked descriptor to be sent east
pool_pick_ready   in    1      clk    pick accepted, an output queue entry is reserved
pool_pick_id      out   11     clk    descriptor ID
cfg_req           in    1      clk    register access, one cycle
cfg_we            in    1      clk    write
cfg_addr          in    6      clk    word offset (byte offset bits 7:2)
cfg_wdata         in    32     clk    write data
cfg_ack           out   1      clk    access done, one cycle, exactly two cycles after cfg_req
cfg_rdata         out   32     clk    read data, valid with cfg_ack, 0 for a write
bist_start        in    1      clk    BIST start, level
bist_done         out   1      clk    port BIST done
bist_fail         out   1      clk    port BIST fail
scan_en           in    1      clk    scan shift enable
scan_in           in    7      clk    chain inputs
scan_out          out   7      clk    chain outputs
================= ===== ====== ====== ========================================================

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
  read may pass writes to other entries.
- A next-pointer read returns every earlier link write to that entry.
- A descriptor is freed, and its next entry written by the free list, only
  after every earlier request of the port that picked it has been served.
- A descriptor is handed to a port only after every free-list write and
  read of its next entry has been served.
- A descriptor read for dequeue returns the data of the descriptor write
  of the same ID.
- Each port's descriptors leave east in pick order.

11 Port timing
==============

Karst-EGS has two speed grades, the specification's 892.9 MHz and the 1000
grade at 1.0 GHz. They differ only in the period of ``clk``, and function,
throughput and latency in cycles are the same in both. The clocks of each
grade are listed below.

====== ========== ========== ========== ==========
Clock  892.9 MHz  1000 grade Shift mode Domain
====== ========== ========== ========== ==========
clk    1.12 ns    1.0 ns     10 ns      core
hclk   2.0 ns     2.0 ns     10 ns      AHB-Lite
tck    20 ns      20 ns      20 ns      JTAG
====== ========== ========== ========== ==========

The budgets of the top's edges are counted from the mean clock arrival at
the registers. The west, east and AHB-Lite budgets are given in ps and are
the same in both grades. The time left inside the block is the period less
the budget and the 34 ps setup uncertainty, and is listed below for each
grade.

======= ================================ ======= ============ ============ ============
Edge    Ports                            Clock   Budget       Left inside  Left inside
                                                              1.12 ns      1.0 ns
======= ================================ ======= ============ ============ ============
West    ``enqP_*``                       clk     505 ps       581 ps       461 ps
East    ``deqP_*``                       clk     730 ps       356 ps       236 ps
North   ``ahb_*``                        hclk    1.0 ns       966 ps       966 ps
North   ``jtag_*``                       tck     40% of tck   11.97 ns     11.97 ns
North   ``scan_en``, chains 0 to 32      clk     40% of clk   638 ps       566 ps
North   chain 33                         hclk    40% of hclk  1.17 ns      1.17 ns
======= ================================ ======= ============ ============ ============

The time left for the scan ports is given at the functional clocks. The
port budgets of ``egs_port`` at both grades are derived in Karst-EGS
Specification, section 10.2.
