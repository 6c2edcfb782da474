.. ============================================================================
.. spec.rst   Karst-EGS specification, floorplan and clocking
.. ============================================================================

=========================
Karst-EGS Specification
=========================

Karst-EGS is a four-port calendar-queue egress scheduler in ASAP7 at
892.9 MHz (1.12 ns), with a second speed grade at 1.0 GHz (1.0 ns) on the
same layout. One port partition, ``egs_port``, is hardened once and
placed four times (``u_port0`` to ``u_port3``) under the shared top,
``egs_top``. A partition counts the bytes of each flow, turns the count into
one of eight strict levels and a bucket of that level's calendar, and picks
the next packet for its port. The top holds the pool of 2,048 descriptors in
16 SRAM banks, the crossbar between the ports and those banks, the edge
registers, the AHB-Lite registers, memory BIST and the JTAG port. What is
seen at the ports and registers is specified in Karst-EGS Interface. This
document describes the structure behind it and derives its sizes and
budgets. Where it differs from the requirements, the requirements stand.

The main sizes of the two levels are listed below. Cells and flops are
those of the synthesis at RTL freeze (commit ``2b8d961``, run 010).

==================== ================ ========================== ==========
Item                 ``egs_port``     ``egs_top`` alone          Block
==================== ================ ========================== ==========
Instances            4                1                          1
Cells, planned       22,531           24,252                     114,376
Cells, ceiling       44,000           30,000
Flops                5,628            5,524                      28,036
SRAM macros          4 of 256x64      8 of 256x64, 8 of 256x32   32
Signal layers        M1 to M6         M1 to M7
Utilization          54%              52%
Scan chains          7                5 on clk, 1 on hclk        34
==================== ================ ========================== ==========

The first plan was 22,000 cells in the partition and 15,000 in the top.
The planned counts are now those of the synthesis at RTL freeze, and
section 1.4 explains the difference in the top. Release 2.2's synthesis
gives 23,131 cells and 5,940 flops in the partition, whose counter write
buffer holds eight words, and 25,114 cells and 5,571 flops in the top,
with the bridge's own access word and the TAP's status stages.

``BUCKETS``, the number of buckets in a level, is 6. The requirements plan
8 and accept 4 to 12 with the same throughput. The buckets set most of the
partition's area, so ``BUCKETS`` is the parameter that holds the partition
to its planned size. Synthesis of one RTL snapshot at 5, 6, 7 and 8
buckets gave 19,939, 22,531, 24,865 and 26,987 cells (5,012 to 6,860
flops), and 6 is the nearest to the planned 22,000, which the partition's
floorplan (section 8.1) is derived from. One more bucket in every level
adds 616 flops to the partition, a bucket of 76 and one head bit in each of
the eight levels. With six buckets the offset saturates at 5, and the
reference model and the testbench run with the same setting.


1 Units
=======

1.1 Partition
-------------

The partition contains the units below, in the order a packet meets them.

================== ====================== =================================================
Unit               Module                 Function
================== ====================== =================================================
Ingress            ``egs_ingress``        two-entry skid buffer on ``enq_*``
Allocation queue   ``egs_alloc_queue``    four free descriptor IDs from the top, occupancy
Hash               ``egs_hash``           11-bit counter index from flow key and seed
Counters           ``egs_counter``        2,048 byte counters, read-modify-write
Aging              ``egs_aging``          sweep that decays the counters
Classifier         ``egs_classify``       level and offset from the count
Append queue       ``egs_append_queue``   four packets from counter lookup to append
Calendar           ``egs_calendar``       levels, buckets, rotation and picker
Request buffers    ``egs_cal_request``    two entries for each kind of pool request
Credit             ``egs_cal_credit``     credit count of the port
Registers          ``egs_port_regs``      port registers on ``cfg_*``, statistics
BIST engine        ``egs_mbist``          March C- on the four counter banks
================== ====================== =================================================

The calendar's levels and buckets are ``egs_cal_level`` and
``egs_cal_bucket``.

1.2 Top
-------

The top contains the units below. All but the last six lie in the pool,
``egs_pool``.

================== ============================ ===========================================
Unit               Module                       Function
================== ============================ ===========================================
West slices        ``egs_west_slice``           register slice for each enqueue stream
Request queues     ``egs_pool_write_queue``,    each port's descriptor writes, link writes
                   ``egs_pool_read_queue``      and next-pointer reads
Bank arbiters      ``egs_pool_desc_arbiter``,   one access a cycle at each bank
                   ``egs_pool_next_arbiter``
Crossbar           ``egs_pool``                 selects between the ports and the banks
Free lists         ``egs_pool_free_list``,      free IDs of each bank, and freed IDs that
                   ``egs_pool_free_queue``      wait on their port's reads
Allocator          ``egs_pool_allocator``       free IDs to the partitions
East queues        ``egs_east_queue``           dequeue reads in pick order, east registers
Reset control      ``egs_ctl_reset``            reset synchronisers, reset pipeline, BIST hold
AHB-Lite slave     ``egs_ahb_slave``            address decode and responses on ``hclk``
Bridge             ``egs_bridge``               request and acknowledge between ``hclk``
                                                and ``clk``
Top registers      ``egs_top_regs``             ID, POOL_FREE, BIST_STATUS
TAP                ``egs_tap``                  IEEE 1149.1 TAP on ``tck``, BIST control
BIST engine        ``egs_mbist``                March C- on the 16 pool banks
================== ============================ ===========================================

The arbiters are built from ``egs_pool_round_robin``. SRAMs are reached
only through ``egs_sram_256x64`` and ``egs_sram_256x32``, clock gates
through ``egs_clock_gate``, synchronisers through ``egs_sync`` and reset
synchronisers through ``egs_reset_sync``.

1.3 Cells by unit
-----------------

The tables below divide the synthesized netlists of run 010 (RTL of commit
``2b8d961``) by unit, as ``make cells-top`` and ``make cells-port`` print
them. Registers, clock gates and macros are placed by their instance names.
A gate is counted with the one unit that it feeds, else with the one unit
that feeds it, else with the unit of the nearest register, macro or pin
that it reaches. The selects in front of the pool's banks and those of the
read data back to the ports count as the crossbar. The hash, the
classifier's offset and the calendar's selects count with the unit that
forms them, although their registers lie one unit further on. The area is
that of the standard cells alone. The flops needed are the storage of each
unit's function, the entries and widths of the RTL times the number of
copies, as the table script's unit lists derive them.

The top's 24,252 cells divide as below.

================================= ======== ======= ========== ==============
Unit                              Cells    Flops   Area um2   Flops needed
================================= ======== ======= ========== ==============
Bank arbiters                     935      128     108.0      128
Request queues                    5,874    2,356   1,030.0    2,332
Allocator                         747      120     106.2      120
Free lists                        4,666    1,140   673.3      1,140
Crossbar                          5,019    0       650.9      0
West slices                       1,976    780     309.5      780
East queues                       2,433    372     312.5      372
Edge registers                    550      264     91.6       264
AHB-Lite slave, bridge, registers 857      238     123.9      184
TAP                               210      66      35.8       66
BIST                              898      49      96.4       49
Reset and clock gates             80       11      18.6       11
Scan                              6        0       0.4        0
Clock tree                        1        0       0.0        0
Total                             24,252   5,524   3,557.1    5,446
================================= ======== ======= ========== ==============

The edge registers are the output and credit registers of the east queues.
The reset row holds the top's 52 clock gates, whose enables count with the
units they gate. The scan row holds the tie-offs of the top's own scan
outputs, and the clock tree row is the inverter of ``tck`` for the TAP's
falling-edge registers. The flops needed are derived below.

================================= =============================================== ======== ========
Unit                              Each copy                                       Copies   Flops
================================= =============================================== ======== ========
Bank arbiters                     four arbiters of 4 bits                         8 banks  128
Request queues                    write 4 x 76 + 13, link 6 x 22 + 19,            4 ports  2,332
                                  read 3 x 27 + 33, read hold 1
Allocator                         generator 8, pair choice 4, count 3, ID 12,     4 ports  120
                                  take 1, and 8 for the shared deal
Free lists                        stash 4 x 8 + 11, fresh 9, list 17, link        8 banks  1,140
                                  queue 34, pop 2, arbiter 4, with a free
                                  queue of 4 x 14 + 8 for each port and the
                                  free count of 12
West slices                       2 x 96 + 3                                      4 ports  780
East queues                       4 x 17 + 25                                     4 ports  372
Edge registers                    64 + 1 + 1                                      4 ports  264
AHB-Lite slave, bridge, registers slave 50, bridge 134                            1        184
TAP                               46, status synchroniser 20                      1        66
BIST                              sequencer 33, macro compares 16                 1        49
Reset and clock gates             three synchronisers of 2, pipeline 5            1        11
================================= =============================================== ======== ========

No function needs the 78 flops above that. The link queues' urgent bits
(24) are only ever written with 0, because link writes are never urgent.
The top registers' copies of the pool's free count and of the engines'
done and fail bits (22) repeat registers that the read could take
directly. The AHB-Lite slave's read data register (32) holds the word that
the bridge's own read data register already holds.

The partition's 22,531 cells divide as below.

================================= ======== ======= ========== ==============
Unit                              Cells    Flops   Area um2   Flops needed
================================= ======== ======= ========== ==============
Ingress                           404      195     73.9       195
Allocation queue and occupancy    318      73      46.7       73
Hash                              115      0       17.1       0
Counters                          2,345    451     328.8      451
Aging                             159      27      20.1       27
Classifier                        915      73      116.0      73
Append queue                      879      322     138.6      322
Calendar buckets                  10,881   3,648   1,832.0    3,648
Calendar heads and picker         2,924    48      370.2      48
Pool request buffers              955      276     137.8      276
Credit                            73       9       8.6        9
Registers and statistics          1,804    466     256.8      466
BIST                              424      39      46.9       39
Reset and clock gates             328      1       84.0       1
Scan                              7        0       0.5        0
Total                             22,531   5,628   3,478.0    5,628
================================= ======== ======= ========== ==============

The buckets hold three quarters of the partition's flops and half of its
cells. Each of the 144 sub-lists compares its head with its tail to tell a
one-entry list, and each head register takes either an appended ID or a
next pointer. The 315 clock gates of the reset row gate every head and
tail register, the append slots and the counter's stages.

After layout (run 010, layout of commit ``7a64669``) the routed top holds
47,160 cells. Of these, 25,139 belong to the units above, 357 are clock
tree buffers, 7,861 hold buffers, 13,797 other repair buffers, and six are
tie cells that drive nothing, left where the top's scan outputs were
stitched. Of the hold buffers, 6,573 lie on scan paths alone. The routed
partition holds 26,738 cells: 22,462 in its units, 509 clock tree buffers,
2,185 hold buffers (1,087 on scan paths alone), 1,575 other repair buffers
and seven such tie cells.

1.4 Top against its plan
------------------------

The top's plan of 15,000 cells came with the requirements' estimate,
before its RTL was written, and gave no split by unit. Synthesis gave
24,252 cells, 62% more. Three units hold 15,559 of them, and two of these
hold structure that the first plan did not have.

The request queues (5,874 cells, 2,356 flops) did not exist in the plan,
in which each port's pool requests waited in the partition's request flops
and reached the banks straight from there. The top as built takes every
request into a queue of its own, so that each ready it returns comes from
a register and a port can write two banks in one cycle (section 3.2). Each
queued read also compares its ID with the queued writes of its port, to
wait for a write to the same entry or take its data.

The plan's free list was a head, a tail and a count for each bank, about
250 flops, with a pass over the next banks after each reset. As built, each
bank also keeps a stash of four IDs, a fresh pointer that replaces the
pass, and a queue of two link writes, and each port keeps a queue of four
freed IDs that wait for its earlier reads (section 3.1). The free lists
take 4,666 cells and 1,140 flops.

The crossbar's 5,019 cells follow from its widths. It selects the 64-bit
write data of four ports and the BIST engine in front of each descriptor
bank, and an eight-way select of the 64-bit descriptors and 11-bit next
pointers for each port. The west slices (1,976 cells) hold two 96-bit words
for each port, because a slice whose ready comes from a flop must catch the
word that arrives while its ready falls. The east queues (2,433 cells) also
take read data from queued writes (section 3.3).

The top's planned size is therefore corrected to the 24,252 cells of the
synthesis, and the block's to 114,376. The ceiling of 30,000 cells is 24%
above the corrected plan. The mean cell area is 0.147 um2 in the top and
0.154 um2 in the partition, and section 8 derives both outlines from the
measured areas.


2 Port partition
================

2.1 Enqueue pipeline
--------------------

A packet passes one stage a cycle. The ingress holds two words, so that
``enq_ready`` can be driven from a flop. A packet is taken from the
ingress head when the allocation queue holds an ID, the occupancy is below
its limit and the counter's lookup stage is free. In that cycle the hash
forms its counter index (Karst-EGS Interface, section 5.1), and the index,
the ID and the packet's fields enter the lookup register. The lookup stage
finds the counter word in the write buffer or reads its bank, and reserves
a slot of the append queue, which takes the packet's fields. The update
stage adds the length. The classifier finds the level in one cycle and the
offset in the next, and the offset completes the packet's slot. The
calendar then appends the packet from the head of the append queue and
sends the descriptor write to the pool. Section 5.6 gives the cycle of each
stage.

Each register value is read by one stage only, the seed by the hash and
the thresholds and shifts by the classifier's level stage, which keeps the
level's threshold and shift for the offset. A packet therefore sees either
the old or the new value of each register, as the interface requires.

2.2 Counters
------------

The 2,048 counters of 32 bits lie two to a word in four 256x64 banks. Index
``h`` selects word ``h[10:1]``, bank ``h[2:1]`` and address ``h[10:3]``.
A write buffer of eight words holds the words that packets and aging
visits have touched and that are not yet written back. A lookup whose word
is in the buffer takes it from there and does not read the bank. A miss
reads the bank and takes a free entry at once, so the packets behind it
hit that entry. A lookup waits while all eight entries are taken, even
when one of them holds its word, which keeps the word compare off the
take path to the ingress. The update stage writes its sum into the entry
at the end of its cycle, which forwards it to the next packet on the same
word, so back-to-back packets of one flow see each other's lengths. One
entry a cycle drains into a bank that the lookup does not read, those of
other banks than the lookup's first. An entry on the lookup's own bank
drains only in a cycle in which the lookup does not proceed. Counters
saturate at 2^32 - 1.

The aging sweep visits one word every interval, in word order from word 0,
so the banks take turns. A visit enters the read-modify-write pipeline as
a separate operation and decays both counts of its word. The write buffer
therefore covers a decay and a packet on one word, and neither is lost. A
packet that waits behind a visit goes ahead of the next visit, and a tick
that finds the previous visit still waiting is merged with it.

2.3 Classifier
--------------

The level is the number of thresholds at or below the count. The level
stage compares the count with the seven thresholds and keeps the count,
the level's lower threshold and the level's shift in registers. The offset
stage subtracts the lower threshold, shifts the difference right and
saturates it at ``min(7, BUCKETS - 1)``, which is 5. Only three bits are
shifted out, and any bit at or above 2^(shift + 3) saturates the offset,
through a mask formed from the shift register alone. A count below its
level's lower threshold, which needs thresholds out of order, takes offset
0.

2.4 Calendar
------------

Each of the eight levels holds ``BUCKETS`` buckets and a head. A bucket is
three linked sub-lists, each with head and tail IDs, a valid flag and a
waiting flag in flops, and an append turn and a pop turn for the bucket.
Appends take the sub-lists in turn, and pops take them in the same turn, so
the bucket stays in arrival order. A sub-list holds exactly one entry when
its head equals its tail, so no count is kept. A bucket holds 76 flops. The
next pointers of the lists are in the top's next banks.

The head is kept one-hot and always names the bucket as rotated for the
state in the flops. A rotation is computed at the end of the cycle whose
pops and appends cause it. When a pop empties the head bucket, the head
moves to the nearest occupied bucket past it, or to the bucket of an
append in the same cycle if that is nearer. An append to the head bucket
counts as non-empty, and an append to an empty level moves the head to its
own bucket.

An append goes to bucket ``(head + offset) mod BUCKETS`` of its level, so
it sees every rotation of the cycles before it (Karst-EGS Interface,
section 5.4). It sends a link write ``next[tail] = new`` unless the
sub-list was empty. When a pop takes the only entry of a sub-list in the
cycle that an append targets it, the new ID becomes head and tail, and
neither the link write nor the next-pointer read is sent.

Append, pick and rotation read the ``8 x BUCKETS`` buckets in one cycle.
The bucket state is grouped by level, and its selects are built as a stage
within each level followed by a stage across levels. In the floorplan the
levels lie side by side in the middle of the partition (section 8.1).

2.5 Picker
----------

The picker serves the lowest-numbered non-empty level, at most once a
cycle. It pops the sub-list in pop turn of that level's head bucket. If
that sub-list waits for its next pointer, the pick waits too. A pick needs
a credit in hand, room in the pick buffer and room in the read buffer, all
from the partition's own flops, and no CREDIT write in the same cycle. Its
ID leaves on ``pool_pick_*`` and waits there until the top reserves an
output queue entry (``pool_pick_ready``). If the sub-list holds more
entries, the picker also sends a next-pointer read tagged with level,
bucket and sub-list, and the sub-list waits for the response.

The credit count is decremented at the pick and incremented for each
``deq_credit``. A pick and a returned credit in one cycle leave it as it
is, and it saturates at 255. It resets to 0 with credit return disabled,
and the CREDIT register sets it and enables return (Karst-EGS Interface,
section 3.3).

2.6 Pool interface
------------------

The partition keeps the allocation queue of four IDs and a buffer of two
entries for each kind of pool request: descriptor write, link write,
next-pointer read and pick. The head entry drives the pins until the top
takes it. The second entry catches a request while the head waits, so the
append and pick decisions see only the buffers' own flops and never a
ready from the pool. A request that the top must see after another is held
off the pins until the earlier one has reached them. The read of
``next[X]`` waits for a link write to ``X`` that is not yet taken, and the
pick of ``X`` waits for the descriptor write of ``X`` and for its own
next-pointer read.

The descriptor write carries ``pool_dwr_urgent`` when the port held no
descriptor as the packet was taken, which gives it first place at its bank
(section 3.2). The occupancy rises when a packet is taken from the ingress
and falls in the cycle after the top takes its pick. A packet is taken only
while the occupancy is below ``pool_free_count`` times 2^s (OCC_SCALE), a
limit registered in the cycle after the free count arrives.

2.7 Initialisation and BIST
---------------------------

The scheduler reset of the partition is ``rst_n`` or ``bist_start``,
registered once. It clears the enqueue pipeline, the calendar, the request
buffers, the credit count, the occupancy and the statistics, and it closes
the ports. The allocation queue takes ``rst_n`` and ``bist_start``
without that register, because the top's pool leaves reset in step with
them and may send an ID at once. The writable registers are reset by
``rst_n`` only.

When the scheduler reset ends, and once the BIST engine has released the
banks, the partition clears its 1,024 counter words, one address of all
four banks a cycle. That takes 256 cycles, and the port is ready 257
cycles after its reset input is released. ``enq_ready`` and STATUS bit 0
stay low until then. The BIST engine runs on
``rst_n`` alone, so a BIST start does not stop it.


3 Top
=====

3.1 Descriptor pool
-------------------

The pool holds 2,048 descriptors. Descriptor ``d`` lies in bank ``d[2:0]``
at address ``d[10:3]``, both in the eight 256x64 descriptor banks and in
the eight 256x32 next banks. Bits 10:0 of a next word hold the next
pointer.

Each bank keeps its free IDs in three places. A stash of four IDs feeds
allocation, and freed IDs enter it first. A fresh pointer hands out the IDs
of the bank not used since reset, so no pass over the next banks is needed
after reset or BIST, and all 2,048 descriptors are free at once. A list
linked through the next bank, with head and tail in flops, takes freed IDs
while the stash is full. An empty stash is refilled one ID at a time from
the fresh pointer, or else from the list. A push writes the old tail's next entry
through a queue of two link writes, and a pop reads the head's next entry
only when that queue is empty, so the read returns every earlier write. The
list is pushed only with the stash full and popped only with it empty, so
a push and a pop never meet on a one-entry list, and a one-entry list is
popped without a read.

A descriptor is freed by its dequeue read. Each port keeps a queue of four
freed IDs, each with the count of next-pointer reads that its port had
queued at that read. An ID goes to its bank only when those reads, the read
of its own next entry among them, have been served. An ID therefore
reaches a stash, and so a port, only after every free-list write and read
of its next entry has been served.

The allocator fills each partition's queue of four. In each cycle the
eight banks are dealt to the ports in pairs, port ``p`` taking banks
``2p + k`` and ``2p + k + 1`` (modulo 8) for a pseudo-random ``k``, so
ports never ask for one bank together. Each port then takes the bank of
its pair with more free IDs ready, or one drawn from a sequence of its own.
Banks taken in a fixed turn can place a whole level of one port in one
bank and halve its dequeue rate, which the random choice avoids.

The free count, which the ports and POOL_FREE read, counts the IDs in the
stashes, behind the fresh pointers and in the lists, and those sent to a
partition that it has not yet taken.

3.2 Crossbar
------------

The crossbar gives each of the 16 banks one access a cycle. Each port's
requests wait in queues of their own in the top. Descriptor writes wait in
two lanes of two entries and link writes in two lanes of three, one lane
for the banks of even number and one for odd. Next-pointer reads wait in a
queue of three, and dequeue reads in the port's east queue (section 3.3).
The head of each lane and of each read queue asks for its bank, so a port
can ask for six banks in one cycle: two descriptor banks and two next banks
for writes, and one of each for reads. A read taken into an empty queue
asks in the same cycle. Every ready to a
partition comes from a register.

Each bank serves requests in the order of priority below, and ports of
equal priority in turn.

====== ===================================== ================================
Order  Descriptor bank                       Next bank
====== ===================================== ================================
1      urgent write                          next-pointer read
2      queued dequeue read of an urgent      the bank's free-list write or
       packet                                read
3      dequeue read of a port whose east     link write
       queue holds one entry at most
4      other dequeue read
5      other write
====== ===================================== ================================

A queued read claims its bank, and writes that are not urgent do not ask
for a claimed bank. A read of an entry for which a write of the same port
is still queued waits until that write heads its lane, then takes the
write's data and cancels it, which saves both bank accesses. This holds for
next-pointer reads after link writes and for dequeue reads after
descriptor writes, so an urgent write that meets the read of its own ID is
forwarded to it. Reads pass writes to other entries. The rules that
follow are those of Karst-EGS Interface, section 10.2.

3.3 Edge logic
--------------

Each enqueue stream passes a register slice in the top
(``egs_west_slice``) that drives ``enqP_ready`` from a flop, holds two
words and feeds the partition's ingress in the next cycle. Its ready
follows the partition's own ready a cycle late, so no word is taken while
the port behind it is in reset or clearing its counters.

Each port has an east queue of four picked IDs and an output register at
the east edge. The queue sends its dequeue reads one a cycle in pick
order, and every bank returns its data in the next cycle, so descriptors
reach the output register in pick order and the queue holds IDs alone. A
pick taken into an empty queue is normally read in the same cycle. A read whose
descriptor write is still queued takes the write's data instead, and is
held in any cycle in which a bank read returns, to keep the order. A read
is also held while the port's free queue is full, and while a next-pointer
read waits at the partition's pins, so that the read of the descriptor's
next entry is queued before the free queue counts what it waits for. Each
credit input is registered at the east edge before it reaches the
partition. The 260 output registers are held at the corridor's east end.

3.4 Register access
-------------------

The AHB-Lite slave runs on ``hclk``. A legal access is passed to ``clk``
by a request and acknowledge handshake through ``egs_sync``. The bridge
loads its own copy of the access word as it raises the request and keeps
it until the next request. On ``clk`` it reaches the top registers, or a
partition over ``cfg_*``, where it completes two cycles after ``cfg_req``.
Counted from the RTL's registers with the clocks at 2.0 and 1.12 ns, a
legal access holds HREADYOUT low for 8 or 9 ``hclk`` cycles (at 1.0 ns the
core side takes fewer nanoseconds, and the count can only fall) to a
partition register and for about 7 to a top register. The testbench does
not measure it.

Each reset is also synchronised into the other domain. The bridge clears
its request and acknowledge state on both sides while either reset is
asserted, and the host side raises no new request until the core side has
echoed that clear. The access word has no reset, so a host reset never
changes it under an access that the core may still start, and a write cut
by ``hresetn`` is carried out whole or not at all. While the core is in
reset, as seen from ``hclk``, a legal access gets an ERROR response and a
write is dropped.

A transfer taken in the synchroniser's tail after ``hresetn`` rises is held
with HREADYOUT low and served on release. The flop that holds it and the
HREADYOUT flop are reset at the pin, because the synchronised reset cannot
tell a new assertion from that tail. A transfer held when ``hresetn`` falls
again is dropped, and HREADYOUT rises at once.

3.5 JTAG and BIST control
-------------------------

The TAP runs on ``tck`` from flops with asynchronous reset on ``trst_n``,
so it resets with ``tck`` stopped, and it is left off the scan chains. Its
BIST start is a level, synchronised into ``clk`` for the five engines (one
in the top for the 16 pool banks, one in each partition). Their done and
fail bits are synchronised back into ``tck`` for capture. While the start
is set, the ports are closed and the scheduler is held in reset (section
6.3). ``trst_n`` clears the start. The pool is held in reset while its
engine runs, so the engine's accesses are merged into each bank's inputs
with an OR. The partition's banks take them through a select.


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

Any other block number gets an ERROR response, as does an offset of 0x0C
or more in the top and of 0x48 or more in a partition. Offset 0x44 of a
partition lies past its last register. It is answered OKAY, reads 0 and
ignores writes.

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
rate, 892.9 MHz. The 1000 grade gives the same rate with 12% to spare,
since throughput is counted in cycles. The testbench's sustained workload measured 666 enqueues
and 666 dequeues per 1,000 cycles on its slowest port (run 010).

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

A dequeue read that takes its data from a queued write saves both
accesses, so the descriptor banks carry less than the table. Freed IDs
mostly pass through the stashes without touching the next banks, and the
fresh pointers serve the first 2,048 allocations after reset without a
read. The free lists write the next banks while the pool drains, in place
of link writes, and read them while it fills, in place of next-pointer
reads, so the next banks stay at about 67%.

5.3 Bucket pop rate
-------------------

A port paced at two enqueues in three cycles (Karst-EGS Interface, section
3.4) must pop 2/3 of a descriptor a cycle even when all its traffic sits
in one bucket. A sub-list popped in cycle t loads the read buffer, its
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
budget for it is set late (section 10.2). The design has the turnaround of
three and reads first. The testbench's backlog run, with all of a port's
traffic in one bucket and every port offered a word in every cycle,
measured 747 dequeues per 1,000 cycles on the slowest port (run 030).

Four ports that drain backlogs from one bucket each at once, with nothing
arriving, share the banks unpaced, and the 2/3 above is not promised for
them. The rate probe (``make probe-rates``, run 031) takes 300 packets on every
port with credit withheld, and then writes CREDIT 255 to ports 0 to 3 in
turn, returning each credit a cycle after its descriptor. The figures
below come from 160 such drains.

================================= ===================================
Ports draining at once            Descriptors a cycle, each port
================================= ===================================
1                                 0.96 to 1.00
2                                 0.91 to 0.93
3                                 0.75 to 0.81
4                                 0.65 to 0.67
================================= ===================================

A whole drain of 300 descriptors took 430 cycles on average and 481 at
worst, so each of four ports draining at once pops at least 0.62
descriptors a cycle.

5.4 Counter banks
-----------------

Hashed flows load each counter bank at 33%. Traffic whose packets all hit
different words of one bank needs one read and one write a packet on that
bank, so with the sweep off it gets one enqueue in two cycles. It meets
backpressure on ``enq_ready`` and is not lost. The testbench's counter
bank run measured 506 enqueues per 1,000 cycles for such traffic (run
030).

The aging sweep takes one lookup cycle a visit, and the lookup stage takes
one request a cycle, a visit or a packet. Every visit misses, because the
sweep reads each word once a round, and takes an entry of the write
buffer that must be written back (section 2.2). Entries drain one a
cycle, and only into cycles without a read on their bank. While every
entry is taken the lookup waits, and a cycle lost there is lost to enqueue
for good. A quarter of the visits also fall on any one bank, so traffic
on new words of one bank gets less than one enqueue in two cycles once the
sweep runs (section 5.4.2).

5.4.1 Aging interval floor
~~~~~~~~~~~~~~~~~~~~~~~~~~

At an interval of 3 the sweep and the sustained rate of two enqueues in
three cycles need every lookup cycle. A written interval of 1 to 4 is
therefore stored as 5, so that no value of the register leaves a port
below two enqueues in three cycles. The table below gives the slowest
port's enqueue rate with the sustained workload for each interval as
written, in windows of 3,000 cycles. It was measured on the RTL of
release 1.4, which stored the interval as written and had a four-entry
write buffer, with a copy of the testbench extended by these intervals,
the paced source with six seeds and the full load with three. The paced
source offers two words in three cycles, so 666 is its highest figure,
and the full-load source offers a word every cycle, which shows the
margin.

======== ========================= =========================
Interval Paced source, per 1,000   Full load, per 1,000
======== ========================= =========================
0        666                       786 to 793
3        582 to 613                578 to 617
4        656 to 666                678 to 693
5        666                       718 to 745
6        666                       709 to 724
8        666                       724 to 732
16       666                       755 to 763
======== ========================= =========================

From an interval of 5 the port holds two enqueues in three cycles with at
least 6% to spare at full load. At 4 it has only 2% to 4%, and a paced
window fell to 656, which is why 5 is the floor. The interval of 6 is
slower than 5 and 8 because the append queue's four slots also filled in
about 7% of its cycles.

The testbench's calendar run writes intervals of 1 and 3 with the paced
workload and requires at least 666 for each in windows of 1,500 cycles,
and at least 666 at an interval of 5 under full load. In run 030 it read
666, 666 and 774. A paced window can show no more than 666, so the bound
has no margin at stored 5. With bench seeds 1 to 12 the paced windows
read 666 in windows of 1,500 and of 3,000 cycles (run 030).

5.4.2 Write buffer and bank order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry of the write buffer is held for three cycles at least, from its
lookup to its drain, and longer while the lookups read its bank. When all
waiting entries lie on the bank that the lookup reads, no entry drains in
that cycle. Four entries filled, and the lookup waited, with packets on
new words sent to the four banks in turn in runs of three to eight on
each (run 030). The buffer therefore holds eight entries.

The tables below give the words taken of 2,000 offered in 3,000 cycles
after 1,500 cycles of warm-up, by the slowest of the four ports, at
1.12 ns. The source offers a word in two of every three cycles and holds
up to eight words. Pool and credits answer at once, OCC_SCALE is 7, the
aging shift is 3, lengths are 60 to 1,600 bytes and every packet is on a
new counter word. A word offered in the window's last cycles can be taken
just after it, so 1,999 is a full rate. The first table comes from the
testbench's rate run (``+test=rate_runs +rate_run=N +rate_interval=K``),
with the four banks in turn (run 030).

=========== =========== =========== =========== =========== =========== ===========
Eight       Interval 0  Interval 5  Interval 6  Interval 7  Interval 8  Interval 16
=========== =========== =========== =========== =========== =========== ===========
Runs of 3   2,000       2,000       2,000       2,000       2,000       2,000
Runs of 4   2,000       2,000       2,000       2,000       2,000       2,000
Runs of 6   2,000       2,000       2,000       2,000       2,000       2,000
Runs of 8   2,000       2,000       1,999       2,000       2,000       2,000
Runs of 10  2,000       1,830       1,845       1,839       1,875       1,880
Runs of 12  1,999       1,634       1,710       1,713       1,733       1,887
Runs of 16  1,845       1,513       1,600       1,559       1,637       1,724
=========== =========== =========== =========== =========== =========== ===========

The rate probe (``make probe-rates``, run 031) measured the other orders
below in the same way.

===================================== ======= ======= ======= ======= ======= =======
Banks of consecutive packets          Int. 0  Int. 5  Int. 7  Int. 8  Int. 16 Int. 32
===================================== ======= ======= ======= ======= ======= =======
Four banks in turn, runs of 1 to 8    2,000   2,000   2,000   2,000   2,000   2,000
Least used bank other than the last,  2,000   2,000   2,000   2,000   2,000   2,000
runs of 1 to 8 drawn, or of 8
Random bank other than the last,      2,000   2,000   2,000   2,000   2,000   2,000
runs of 1 to 8 drawn, or of 8
Random bank for every packet          2,000   2,000   2,000   2,000   2,000   2,000
Banks 0 and 1 in turn, runs of 8      2,000   2,000   2,000   2,000   2,000   2,000
Eight on bank 0, then one on bank     1,606   1,350   1,446   1,450   1,548   1,569
1, 2 or 3 in turn
Two on bank 0, then one on bank 1,    1,822   1,809   1,935   1,939   1,830   1,849
2 or 3 in turn
Eight on bank 0, then eight single    2,000   1,793   1,873   1,918   2,000   2,000
packets on banks 1 to 3
Every packet on bank 0                1,518   1,140   1,248   1,283   1,401   1,459
===================================== ======= ======= ======= ======= ======= =======

Packets on new words that use the four banks equally, in turn or in any
order with no more than eight consecutive packets on one bank, keep two
enqueues in three cycles at every interval measured, and so do hashed
flows. That is the spread traffic of Karst-EGS Interface, section 3.1.
A bank that takes half or more of the packets can fall short, even in
runs of eight or fewer, because each of its packets reads and writes it and
the sweep's visits and the single drain of the write buffer take further
cycles there. Every packet on one bank gets 0.38 enqueues a cycle at an
interval of 5.

5.5 Output queue
----------------

An output queue entry is held from the pick to the cycle the descriptor
leaves the output register, about three cycles plus the wait at the
descriptor bank. At 2/3 a cycle and a mean wait under one cycle, a port
needs 2/3 x 4 = 2.7 entries, which the four entries cover.

5.6 Latency budget
------------------

The path of a packet entering an empty port is listed below, in cycles
after its enqueue transfer at the west pins, with the other three ports at
full load. The requirement is 14 cycles.

===== ================= ==========================================================
Cycle Unit              Work
===== ================= ==========================================================
1     West slice        the word leaves the slice for the partition
2     Ingress           packet taken with its ID, index hashed into the lookup
3     Counter lookup    write buffer hit or bank read, append slot reserved
4     Update            length added and written to the buffer entry
5     Classifier        level
6     Classifier        offset into the append slot
7     Append            bucket linked, urgent descriptor write into its buffer
8     Pick              pick into its buffer, descriptor write at the top
9     East queue        pick at the top, descriptor taken from the queued write
10    Output            ``deqP_valid`` high at the east pins
===== ================= ==========================================================

The nominal latency is therefore 10 cycles, which the testbench measured
(run 010, ``+test=latency``). When the descriptor write has already
reached its bank, the dequeue read goes to the bank in cycle 9 and the
output follows in cycle 11. The only wait on this path is at the
descriptor bank, where the read can meet the reads of the three other
ports. The empty port's read has priority, which normally removes the
wait, but when several ports are empty at once up to three reads can still
be served ahead of it. The worst case is 11 + 3 = 14 cycles.

5.7 Pool sharing
----------------

With all ports stalled for credit and s = 0, each port holds o
descriptors, where o must stay below the free count 2,048 - 4o. Each port
therefore stops near 2,048 / 5 = 409, and about 400 descriptors stay free
for a port that has credit again. The free count reaches the ports a cycle
late and counts the IDs in the allocation queues as free until a port
takes them (section 3.1), so the exact stop can differ by a few. With two and then three ports stalled, the others
measured 666 dequeues per 1,000 cycles (run 010).

5.8 Critical paths
------------------

The counter's read-modify-write loop must add the length and forward the
sum within one cycle. The planning figures below were used for this and
for the port budgets of section 10.

=========================================== ==========
Planning figure, slow corner                Value
=========================================== ==========
One level of simple gates                   65 ps
Repeated wire, M4 to M7                     1 ps/um
Flop clock to output                        60 ps
SRAM clock to output, with 10% derate       264 ps
SRAM setup, with 10% derate                 55 ps
=========================================== ==========

At 892.9 MHz the loop from the bank was the worst setup path of the routed
partition, with +12.5 ps of slack (run 010), and its 32-bit add of a
14-bit length took 537 ps of the 1,042 ps path. The add is now split at
the length's 14 bits. The upper 18 bits and the upper bits plus one are
formed beside the low add, whose carry picks them, and a carry that
overflows the upper bits saturates the count as before. The loop's
longest path then runs through the aging decay's shift and subtract. Its
budget at 1.0 ns is listed below against that path on the routed
partition of run 025, from the bank's data output to a write buffer
entry.

=========================================== ========== ==========
Step                                        Budget     Routed
=========================================== ========== ==========
SRAM clock to output                        264 ps     240 ps
Operand select (bank, buffer, forward)      130 ps     88 ps
Decay shift and 32-bit subtract             440 ps     442 ps
Word select into the entry                  60 ps      46 ps
Setup and setup uncertainty                 70 ps      68 ps
Clock, bank after entry, less common path   --         72 ps
Total, against 1,000 ps                     964 ps     955 ps
=========================================== ========== ==========

The decision to forward is made from the word addresses one cycle
earlier, so it is not on this path.

The east interface leaves 1,000 - 730 - 34 = 236 ps inside the block at
1.0 GHz (356 ps at 892.9 MHz), so the output registers and the credit
registers are placed at the east pins.

Timing plan at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's RTL and scripts were first laid out against the 1.0 GHz
constraints (run 022). Each class of path that failed there is listed
below with its worst slack after placement, after the tree and on the
routed database of run 022, its fix, the area that the fix was allowed,
and its routed slack on the layout of run 025. Slacks are read by the
flow at the slow corner, with placement parasitics up to the tree and
extracted ones after routing. The partition's classes come first.

============================================ ========= ========= ========= ===================================== ========= =========
Class of path                                Placed    Tree      Routed    Fix                                   Area      Run 025
============================================ ========= ========= ========= ===================================== ========= =========
Next-pointer response (``pool_nrsp_tag``)    --        -36.9 ps  -34.8 ps  SLVT on the tag decode and the        none      +5.6 ps
to the 144 sub-list head gates                                             head gates
Counter loop, bank into a buffer entry       --        -24.2 ps  -19.1 ps  Add split at 14 bits, synthesis       2.3 um2   +45.0 ps
                                                                           derate of 5%, SLVT
Counter result to the classifier's level     --        -34.5 ps  -8.3 ps   Synthesis derate of 5%, SLVT          0.1%      +18.0 ps
Classifier to an append slot's class         --        -23.1 ps  -16.1 ps  Synthesis derate of 5%, SLVT          0.1%      +16.9 ps
Level heads to the link write's head gate    --        --        -17.4 ps  SLVT                                  none      +46.2 ps
Picker over the 48 bucket lists              -8.7 ps   --        --        SLVT                                  none      +48.3 ps
============================================ ========= ========= ========= ===================================== ========= =========

The top's classes are listed below in the same way. The top of run 022
did not route (section 8.2 and run 022), so its routed column is empty.

============================================ ========= ========= ========= ===================================== ========= =========
Class of path                                Placed    Tree      Routed    Fix                                   Area      Run 025
============================================ ========= ========= ========= ===================================== ========= =========
Partition pool requests to the pool queues   -73.7 ps  --        --        Repair after the tree, SLVT           none      +48.4 ps
Pool pick to the descriptor banks' address   -41.0 ps  --        --        Repair after the tree, SLVT           none      +29.1 ps
and write data (crossbar between macros)
Next bank to a partition's                   -68.0 ps  --        --        Repair after the tree, SLVT           none      +66.3 ps
``pool_nrsp_next``
East edge, credit inputs (236 ps inside)     -64.1 ps  -49.8 ps  --        Credit registers in the east region,  none      +14.0 ps
                                                                           closing swaps
East edge, dequeue outputs (236 ps inside)   --        --        --        East region as before                 none      +38.1 ps
West edge, enqueue (461 ps inside)           --        --        --        None needed                           none      +65.8 ps
Partition ``scan_out`` to the north pins     -95.1 ps  --        --        Partition scan budget of 40% and      none      +97.5 ps
                                                                           250 ps (section 10.2)
============================================ ========= ========= ========= ===================================== ========= =========

Timing-driven placement at 1.0 ns pulled the crossbar's critical nets
into the mouth of the east corridor, and the top of run 022 overflowed
global routing by 7,829 tracks there and did not route. The top is now
placed for wire alone, and its timing is repaired after the tree. It
overflowed by 751 tracks in run 025 and routed clean. With the east
descriptor banks beside the lane (run 027) it overflowed by 330 tracks;
the table's classes were not read again on that layout, whose worst
slacks are given in section 11.

Threshold-voltage plan
~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT. SLVT is left to the layout: the repair
after the tree may swap any cell on a path that misses the clock, and the
closing stage on the routed database swaps cells on paths with less than
10 ps of setup slack (``flow/scripts/eco_closure.tcl``). A swap keeps the
cell's footprint, so no area is spent. The SLVT cells of the routed
partition of run 025 lie on the classes above: about 830 in the bucket
lists behind the next-pointer response and the picker, 190 in the counter
loop, 150 buffers on scan paths and 50 in the classifier. The share at
each level, against the specification's 28%, is given in section 11.
RVT is kept wherever slack allows.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The core clock has two speed grades, the specification's 892.9 MHz and
the 1000 grade at 1.0 GHz. Function, throughput and latency in cycles are
the same in both. One layout of each level is built against the 1.0 GHz
constraints and serves both grades. It is signed off against the 892.9 MHz
limits, which are unchanged, and against the limits of the 1000 grade.

The block has the three clocks below, asynchronous to each other. Only
``clk`` differs between the grades.

====== ========== ========== ========== =====================================================
Clock  892.9 MHz  1000 grade Pin edge   Domain
====== ========== ========== ========== =====================================================
clk    1.12 ns    1.0 ns     north      scheduler, pool, edge logic, register targets, BIST
hclk   2.0 ns     2.0 ns     north      AHB-Lite slave and the bridge's host side
tck    20 ns      20 ns      north      TAP
====== ========== ========== ========== =====================================================

These are the periods of the ``func`` and ``bist`` modes. The modes of
section 6.2 are given at 892.9 MHz, and in the 1000 grade they differ only
in ``clk``, which is 1.0 ns in ``func`` and ``bist``. The shift mode runs
``clk`` and ``hclk`` at 10 ns in both grades.

Setup uncertainty is 34 ps and hold uncertainty 8 ps for each clock.
Setup and hold are met at SS (0.63 V, 100 C) and at FF, with 5% OCV, in
each mode and at each grade. The top's tree balances its port registers
and the partitions' clock pins against the insertion delay that the
partition's timing view gives. The mean clock arrival at a partition's port
registers and at the top registers they exchange data with must differ by
at most 30 ps at each corner. The partition's tree is built of SLVT
buffers, as most of the top's is, so that the two trees keep that balance
from the slow corner to the fast one.

The mean clock arrival at the port registers of each routed level is
listed below, from the sign-off runs of run 030 at 892.9 MHz.

========== ====== ========== ========== ==========
Level      Clock  SS         TT         FF
========== ====== ========== ========== ==========
egs_port   clk    171.5 ps   127.4 ps   103.6 ps
egs_top    clk    304.3 ps   223.6 ps   178.5 ps
egs_top    hclk   60.7 ps    44.2 ps    35.2 ps
egs_top    tck    71.8 ps    50.9 ps    39.8 ps
========== ====== ========== ========== ==========

Timed flat across the hierarchy, each partition's port registers lie
within 15.6 ps of the top registers on their paths at the slow corner and
within 11.4 ps at the fast corner (run 030, ``make check-clock-levels``,
the same at both grades).

6.2 Modes
---------

The modes are set by case analysis as listed below.

====== ========= =========== ========= ========= =========
Mode   scan_en   test_mode   clk       hclk      tck
====== ========= =========== ========= ========= =========
func   0         0           1.12 ns   2.0 ns    20 ns
bist   0         0           1.12 ns   2.0 ns    20 ns
shift  1         1           10 ns     10 ns     20 ns
====== ========= =========== ========= ========= =========

The BIST selects in front of the banks follow a register behind the BIST
start synchroniser, so no case analysis holds them. Both arms, engine and
functional logic, are timed at the full core clock in ``func`` and in
``bist``, whose constraints are the same.

6.3 Resets
----------

Each reset enters its domain through a two-flop reset synchroniser, which
asserts at once and releases on the second clock edge. The core reset is
then pipelined through two more registers to the top's logic and to the
four partitions, so the whole core leaves reset in one cycle. Logic after
the synchronisers uses synchronous reset, because ASAP7's scan flops have
none. The TAP is the exception and resets asynchronously on ``trst_n``, as
do the two AHB-Lite slave flops of section 3.4 on ``hresetn``.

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
and after the BIST hold, the ports initialise for 257 cycles and software
must write CREDIT once the packet buffer has drained. A core reset during a
BIST run stops the engines and clears done and fail. If the start is still
set when the reset ends, the run begins again.

6.4 Clock-domain crossings
--------------------------

The crossings are listed below. Each is bounded in timing to one ``clk``
period.

================================ ============ ============ ===============
Signal                           From         To           Scheme
================================ ============ ============ ===============
bridge request                   hclk         clk          synchroniser
bridge host clear                hclk         clk          synchroniser
bridge access word               hclk         clk          held stable
bridge acknowledge               clk          hclk         synchroniser
bridge clear echo                clk          hclk         synchroniser
bridge read data                 clk          hclk         held stable
core reset state                 clk          hclk         synchroniser
BIST start                       tck          clk          synchroniser
BIST done and fail (10 bits)     clk          tck          synchroniser
``rst_n``, ``hresetn``           pin          its domain   reset
``hresetn``, slave hold          pin          hclk         asynchronous
``trst_n``                       pin          tck          asynchronous
================================ ============ ============ ===============

The bridge's access word is loaded as the request rises and is kept, also
through a host reset, until the next request. That request waits for the
core's acknowledge or for its echo of the host clear, after which the core
can no longer start the old access. The read data is loaded with the
acknowledge and is not changed until the next request. Done and fail are
synchronised one by one. In a run fail rises at least one ``clk`` cycle
before done, and the TAP holds fail one ``tck`` sample longer than done as
they fall, so that a capture taken as a clear arrives never shows done
without its fail. The core reset state is held for three cycles after the core
reset ends, so that ``hclk`` always samples it. The slave's hold flag and
HREADYOUT are cleared and set at the ``hresetn`` pin, and they load their
reset values in the cycle of the release. Sign-off's crossing check of the
top passed (run 010).


7 Test
======

7.1 Scan
--------

Full scan covers all flops of ``clk`` and ``hclk``. The chains keep to one
clock, hold at most 1,200 flops and end on no synchroniser's first stage.
The TAP, the first two stages of each reset synchroniser and the two
AHB-Lite slave flops that reset at the ``hresetn`` pin are left off.
Flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. ASAP7's scan flop has only an
inverted output, so each flop inverts the bit it passes on.

The partition's flops are listed below by group, from the synthesis of run
010 at ``BUCKETS`` = 6.

============================================= ========
Group                                         Flops
============================================= ========
Buckets, 48 x 76                              3,648
Level heads, 8 x 6                            48
Enqueue pipeline to the append queue          1,141
Pool request buffers                          276
Registers and statistics                      466
Credit, BIST and reset                        49
Total                                         5,628
============================================= ========

The count of seven chains was fixed in the ports of ``egs_port`` from the
estimate at eight buckets, 7,094 flops, of which six chains would have left
only 106 to spare. At six buckets the seven chains hold 804 flops each
(run 010, ``make check-scan-top-final``). A bucket in each level costs 616
flops, so the seven chains allow ``BUCKETS`` up to 10.

The top has 5,330 flops on ``clk``, of which 5,328 are on five chains of
1,065 or 1,066 (four would need 1,332 each), and 126 on ``hclk``, on one
chain. Its 66 TAP flops and the first two stages of its two reset
synchronisers are left off. That makes 34 chains in all, with 27,966
flops, and all of them shift (run 010).

7.2 Memory BIST
---------------

March C- makes ten accesses to each word (w0, r0 w1, r1 w0, r0 w1, r1 w0,
r0), so one engine needs 10 x 256 = 2,560 cycles with its macros in
parallel. Each engine takes one cycle to start and four to drain its last
compare, 2,565 in all, within the interface bound of 2,600 cycles. At
1.12 ns a run takes 2.9 us, and 2.6 us at 1.0 ns. The engines run in the ``bist`` mode at the
functional clock. Each compares every read with the expected bit over two
cycles, the next banks' upper 32 bits aside. The gate-level testbench of
sign-off, memory BIST among its runs, passed on both netlists (run 010).


8 Floorplan
===========

The figures of this section are those of the layout of commit ``b7a7319``
(run 012, variant (c)). They were read from the flow's floorplan logs,
from the floorplan check on the placed levels and from the routed
databases.

8.1 Partition
-------------

The partition's core holds its standard cells, taps and SRAMs at 55.35%
utilization, within 3 points of the plan's 54%, which keeps the outline
of release 2.0 with the eight-entry write buffer (section 5.4.2). The
outline script derives it from the synthesized cell area,
with every flop counted as its scan flop, and from an estimate of the taps.
A 256x64 macro is 16.72 x 42.0 um (702 um2).

.. code-block:: text

   cells     4,091 um2 from synthesis
   taps        102 um2 estimated
   SRAMs     4 x 702 um2                           = 2,809 um2
   core      (4,091 + 102 + 2,809) / 0.5535        = 12,650 um2
   shape     height over width 0.957               = 114.97 x 110.03 um
   grid      0.432 um sites, 2.16 um row pairs     = 115.344 x 110.160 um, 12,706 um2
   die       core and a 1.08 um margin             = 117.504 x 112.320 um, 13,198 um2
   placed    make check-floorplan, run 030         = 55.6%

These are the figures of release 2.2's synthesis. The shape is set by the
top. A lower partition shortens the spine, whose
north end held almost no cells with run 010's partition of 104.976 x
125.280 um. Near 117 x 112 um the top's die meets its area goal with both
dies' aspects within 1.3 (run 012).

The four counter banks form a 2 x 2 group at the west edge, opposite the
pins, all MY so that their pins face east toward the logic. Banks 0 and 1
take the inner column (x 22.120 um) and banks 2 and 3 the outer one
(x 1.080 um). Banks 0 and 2 lie at y 1.108 um, at the corridor end of the
pin edge, and banks 1 and 3 at y 44.164 um. Wires from the outer column
cross the inner one on M5 and M6, because the macros block M1 to M4 only.
In the routed partition the calendar buckets fill the half away from the
corridor end, in one cluster for each level that also holds the level's
head and picker cells. The hash, counters and aging lie at the banks' pin
edge. The registers, classifier, ingress, append queue and pool interface
lie between them and the pin edge.

The 375 signal pins lie on the east edge, on M4 and M6, in the regions
listed below. Each region is a share of the edge counted from its low
end, which faces the top's corridor in every copy.

================ ======= ===============================================
Share of edge    Pins    Ports
================ ======= ===============================================
0.02 to 0.30     99      ``enq_*``, ``deq_credit``
0.30 to 0.74     183     ``pool_*``
0.74 to 0.78     2       ``clk``, ``rst_n``
0.78 to 0.98     91      ``cfg_*``, ``bist_*``, ``scan_*``
================ ======= ===============================================

8.2 Top
-------

The top is a cross. A vertical spine between the partitions holds the 16
pool banks and the crossbar, and a horizontal corridor across the middle
carries enqueue from the west edge and dequeue and credit to the east
edge. Its area at 52% over the core less the four partitions follows from
the placed cells. A 256x32 macro is 8.36 x 42.0 um (351 um2).

.. code-block:: text

   cells       5,332.8 um2 placed (3,956 um2 from synthesis)
   taps           73.5 um2 placed
   SRAMs       8 x 702 + 8 x 351 um2                     = 8,426.9 um2
   outside     (5,332.8 + 73.5 + 8,426.9) / 0.52         = 26,602 um2
   partitions  4 x 117.504 x 112.320 um                  = 52,792 um2
   core        26,602 + 52,598                           = 79,200 um2

The outline is the smallest cross, which comes within half a point of
that. Its spine holds, from each partition's pin edge inward, a side
channel, a descriptor and a next column with a pin channel between them
and a 2.16 um keep-out, and a 10.8 um crossbar lane in the middle. Its corridor
leaves half of the M4 and M6 tracks (20.83 and 15.63 a um) to the 392
enqueue bits of the west arm, which outnumber the east arm's 264. Each
partition stands 0.192 um inside its core corner, so that its pins can be
moved onto the top's tracks.

.. code-block:: text

   spine       2 x (4.32 + 16.72 + 4.32 + 8.36 + 2.16) + 10.8  = 82.56 um
   corridor    392 / (0.5 x 36.46 tracks a um)                 = 21.50 um
   width       2 x (117.504 + 0.192) + 82.56                   = 317.952 um
   height      2 x (112.320 + 0.192) + 21.50 = 246.52 um       -> 248.400 um
   bump pad    die edge 319.248 um clears the pad at x 312 um  -> 317.952 um
   core        317.952 x 248.400 um                            = 78,979 um2
   die         320.112 x 250.560 um                            = 80,207 um2
   placed      make check-floorplan-top, run 030               = 50.8% of 26,187 um2

The height is taken up to the 2.16 um row pairs. With release 1.5's
narrower partition the width grew by two 0.432 um steps until the east
edge cleared the bump pad of the column at x 312 um (section 9.1). With
release 2.0's partition the cross reaches that width itself, so the top's
outline is unchanged. The larger partitions leave 194 um2 less around
them, and the top is placed at 50.9%, within the 3 points of its 52%
target. A narrower spine crowds the crossbar lane and lost 25 ps at
global routing (run 011). The outline script's own estimate counts the
synthesized cells and reads 48.7%, because placement's repairs add about
a third to the cell area. The outlines of both levels are listed
below.

================================ ======================= =======================
Figure                           ``egs_port``            ``egs_top``
================================ ======================= =======================
Die                              117.504 x 112.320 um    320.112 x 250.560 um
Die area and goal                13,198 and 13,230 um2   80,207 and 80,550 um2
Core                             115.344 x 110.160 um    317.952 x 248.400 um
Aspect, long side over short     1.046                   1.278
Utilization, placed              54.2% of 12,706 um2     50.9% of 26,187 um2
Utilization, routed              56.6%                   54.8%
================================ ======================= =======================

The partitions fill the quadrants, placed as listed below so that each pin
edge faces the spine and its enqueue end faces the corridor.

============ ============ ============ ========================
Instance     Quadrant     Orientation  Lower-left corner
============ ============ ============ ========================
u_port0      north-west   R0           (1.272, 137.088) um
u_port1      north-east   MY           (201.336, 137.088) um
u_port2      south-west   MX           (1.272, 1.376) um
u_port3      south-east   R180         (201.336, 1.376) um
============ ============ ============ ========================

The spine is 82.560 um wide between the partitions. Its strips are listed
below from west to east. Beside the banks only the lane holds rows.

======================== ========== ========= ==================================================
Strip                    From x     Width     Holds
======================== ========== ========= ==================================================
Side channel             118.776    4.128     wires from the partition's pins
West descriptor column   122.904    16.720    256x64 of banks 0, 1, 4 and 5, MY
Pin channel              139.624    4.320     wires from the descriptor pins
West next column         143.944    8.360     256x32 of banks 0, 1, 4 and 5, MY
Crossbar lane            152.304    15.504    11.2 um of rows between the keep-outs
East descriptor column   167.808    16.720    256x64 of banks 2, 3, 6 and 7, R0
Pin channel              184.528    4.320     wires from the next pins
East next column         188.848    8.360     256x32 of banks 2, 3, 6 and 7, R0
Side channel             197.208    4.128     wires from the partition's pins
======================== ========== ========= ==================================================

The west side puts the descriptor column outside, the east side next to
the lane. The descriptors' read data goes east, to the dequeue output
registers and through the crossbar. With the east descriptors outside, as
up to release 2.0, their readers gathered in the corridor below their
bodies, behind their pin edges, and the floorplan check failed bank 2 on
orientation (run 025). Beside the lane the same readers lie in front of
the pins (run 027).

Bank b lies in the north half for b < 4, on the west side for b mod 4 < 2
and next to the corridor for even b. Each pair of banks is centred on two
neighbouring bump rows, so that a bank draws its current from the bumps
above it. The pairs are placed as listed below.

========= ====================== ==================== ===============
Banks     Descriptor, next x     Lower edge y         Bump rows
========= ====================== ==================== ===============
0, 1      122.904, 143.944 um    147.028, 195.028 um  168, 216 um
2, 3      167.808, 188.848 um    147.028, 195.028 um  168, 216 um
4, 5      122.904, 143.944 um    51.028, 3.028 um     72, 24 um
6, 7      167.808, 188.848 um    51.028, 3.028 um     72, 24 um
========= ====================== ==================== ===============

The banks of a pair are 6.0 um apart. The north pairs start 9.87 um above
the corridor and leave 12.45 um at the north end, where the AHB-Lite
slave, the bridge, the top registers and the TAP lie near their pins and
reach down the lane. The south pairs end 20.37 um below the corridor. In
the routed top the lane holds the request queues, the BIST engine and the
crossbar's selects toward the banks. The crossing of spine and corridor
holds most of the crossbar (2,989 of its 4,873 cells) and many free list
and request queue cells.

The corridor is 23.39 um high between the partitions, and the layout
scripts take it as y 113.400 to 137.160 um. Its arms are listed below.

============ ====================== ===========================================================
Arm          x                      Holds
============ ====================== ===========================================================
West         1.080 to 118.776 um    ``enq*`` pins, west slices of ports 0, 1 and 2, allocator,
                                    two fifths of the free lists
East         201.336 to 319.032 um  ``deq*`` pins, east queues, two thirds of the bank arbiters,
                                    east output region
============ ====================== ===========================================================

The east output region is an exclusive placement region of 16.0 x 23.76
um at the corridor's east end (x 303.032 to 319.032 um). It holds the 260
dequeue output registers (``deq_data_q``, ``deq_valid_q``) and the four
credit registers (``credit_q``, from release 2.0) 1.1 to 17.1 um
from their pins, because those ports have 356 ps inside the top at
892.9 MHz and 236 ps at 1.0 GHz against 730 ps outside. The long wire
from the banks then falls in the full-cycle path behind the registers.

The west slices are left to the placer. A region for them inside the
spine, where the corridor meets it, took 570 um2 of the rows between the
north and south bank pairs and left 1,388 of 2,917 congestion tracks in
the last 10 um of the west arm. A region at the spine end of the west arm
crowded the slices' wires over the south partition's top edge, and global
routing failed at 361% in its tightest area. Without a region the
congestion total fell to 1,114 and the routed top met setup by 25.1 ps
(run 012). The slices of ports 0, 1 and 2 lie in the west arm, between
x 15 and 121 um, and that of port 3 near its pins at the spine.

The longest crossings in one cycle are listed below. The planned lengths
are those of the first floorplan, and the built ones are distances
between pins in x plus y on the routed top.

=============================================== ========== ==========
Path                                            Planned    Built
=============================================== ========== ==========
West slice to a partition pin                   191 um     168 um
Crossbar select to a partition pin              158 um     139 um
Next bank to a partition pin                               266 um
East credit register to ``u_port0``             286 um     55 um
Register bridge to a south partition            278 um     272 um
Descriptor bank to a dequeue output register               304 um
=============================================== ========== ==========

8.3 Channels and orientation
----------------------------

A channel is the gap between two blocks (SRAMs or partitions), cut
wherever a third block stands in it. Each open stretch must be at most
10 um wide unless it holds cells. The channels as built are listed below.

=================================== ========= =====================================
Channel                             Width     Cells
=================================== ========= =====================================
Partition to descriptor column      4.128 um  none, the keep-outs cover it
Descriptor to next column           4.320 um  none, the keep-outs cover it
Banks of a pair                     6.000 um  five rows across the spine
West next to east descriptor column 15.504 um crossbar lane
Partition's bank columns            4.320 um  none
Partition's bank rows               1.056 um  none
=================================== ========= =====================================

The side channels were planned for the partitions' pin buffers, but the
partitions' 0.192 um offset and the keep-outs leave no rows there. Those
buffers lie in the corridor and the lane, and the routed top shows no
violation beside the partitions.

A macro's signal pins must face the cells they connect to. The outward
normal of the pin edge must point toward the centroid of those cells,
leaving out nets of more than 64 pins (clock and reset). A partition
serves units on several sides, and a few wide buses can pull the centroid
of all its cells behind its pin edge. A partition must therefore face the
logic of most of its nets, each net judged by the centroid of its own
cells. The partitions must also take the orientations of section 8.2. The
pool banks are MY in the west columns and R0 in the east ones, so that
every bank's pins face the middle of the spine, and the counter banks are
MY. The floorplan check passes both levels on this rule, placed and
routed (run 030).

8.4 Utilization and aspect
--------------------------

Utilization is the area of the standard cells, taps and SRAM macros over
the core area less the footprints of the hardened partitions. Flops count
as the scan flops that are placed. Filler and decap cells, which routing
adds, are not counted. It is measured on the placed design by the floorplan
check (``make check-floorplan``, ``make check-floorplan-top``) and must lie
within 3 points of the target, 54% for the partition and 52% for the top.
The same check holds each die's aspect, its long side over its short one,
to 1.3.


9 Power grid
============

9.1 Bumps and straps
--------------------

Supply enters only at the package's bumps, on a 48 um grid with VDD and
VSS alternating in both directions. The die's lower-left corner lies
24 um from the nearest bump in x and y, and each bump has a 16 um pad. A
pad that the die's edge cuts feeds nothing, so the top's outline grows
until no edge falls inside a pad. The die of 320.112 x 250.560 um holds
seven columns and five rows, 35 bumps, of which 18 are VDD and 17 VSS.

Each bump line holds both nets, so the top runs a pair of 2.0 um straps
(VDD and VSS) under each bump column on M9 and under each bump row on M8,
with three more pairs between neighbouring lines, a pair every 12 um. Each
pad feeds only its own net's strap. M7 straps of 0.544 um at 5.4 um run
over everything and join the partitions' M6 straps with V6 arrays. The
partitions have M1 and M2 rails, M5 straps of 0.12 um at 4.32 um and M6
straps of 0.288 um at 8.64 um, which are their supply pins. The SRAMs'
M4 supply rails are reached by M5 straps of 0.12 um at 2.16 um over each
macro. The bump map, every strap and via and the feed points are given in
Karst-EGS Power Plan, sections 1 to 4.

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
top's is fed at five points under each bump pad, on the strap of that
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

On the sign-off workload the SRAMs' Liberty gives 2.55 mW for a 256x64 and
2.53 mW for a 256x32, an estimate because their models are typical only.
Sign-off's analysis, which takes the Liberty figure, therefore carries
more SRAM current than the requirement's. The measured power of the whole
block is listed below.

==================================== ============ ============
Case                                 Power        At 0.7 V
==================================== ============ ============
Workload, Liberty SRAMs (estimate)   110.0 mW     157 mA
Workload, requirement's SRAMs        86.0 mW      123 mA
1.25 x, requirement's SRAMs          107.5 mW     154 mA
==================================== ============ ============

9.4 Measured drop
-----------------

The figures of this section and of section 9.3 are taken from run 017,
on the layouts of commit ``7e2ff48``. Its top centres the first M6 strap
on the offset that the grid script finds from the bank edges and runs its
M8 and M9 pairs every 12 um. The
project's drop runs (``make ir-port``, ``make ir-top`` and
``make ir-top-workload``) take the workload's cell power and the
requirement's SRAM figures. Their worst nodes are listed below.

=============================== ====== ================ ================ ==========
Figure                          Net    At 1.0x          At 1.25x         Limit at
                                                                           1.25x
=============================== ====== ================ ================ ==========
``egs_port``                    VDD    0.324%           0.405%           0.625%
``egs_port``                    VSS    0.172%           0.215%           0.625%
``egs_top``                     VDD    0.96%            1.20%            2.375%
``egs_top``                     VSS    1.13%            1.41%            2.375%
Partition cell, both levels     VSS    7.77 mV, 1.11%   9.71 mV, 1.39%   3.0%
Worst instance of the block     VSS    7.90 mV, 1.13%   9.88 mV, 1.41%   3.0%
=============================== ====== ================ ================ ==========

The partition cell's figure adds the top's drop at the partition to the
partition's own. The worst instance of the block is a pool SRAM at the
spine's south end.

The project's analysis of the top reads the partitions' nodes lower than
sign-off does on the same powers, so the requirement's case is also
bounded with sign-off's own figures. With the SRAMs' Liberty power, which
draws at least the requirement's current at every load, sign-off gives the
partition 0.243% (VDD) and the top 1.58% (VSS, at ``u_port2``) on the
workload, against 0.5% and 1.9%. Both are the figures of the whole
sign-off runs of release 1.2 (run 017), in which each partition counts in
the top with its own run's power. Scaled by 1.25 and added, sign-off's
figures bound the requirement's case at 15.16 mV (2.17%) against 21 mV.
The analyses, the worst nodes and the drop maps are given in Karst-EGS
Power Plan, sections 5 and 6.


10 Port budgets
===============

10.1 Top
--------

The top's port budgets are those of the requirements, counted from the
mean clock arrival at the registers. They are kept in ps at both grades.
Most of the east budget is wire across the die, which a faster clock does
not shorten. Scaled by the period, the west and east budgets would leave
only 451 ps (505 x 1.0/1.12) and 652 ps outside the block, which that wire
can not meet. The shorter period is taken from the time inside the block
instead. The budgets are listed below with the time left inside after the
setup uncertainty at each grade.

============ =================================== ============ ============ ============
Edge         Ports                               Budget       Left inside  Left inside
                                                              1.12 ns      1.0 ns
============ =================================== ============ ============ ============
West         ``enqP_*``                          505 ps       581 ps       461 ps
East         ``deqP_*``                          730 ps       356 ps       236 ps
North        ``ahb_*``                           1.0 ns       966 ps       966 ps
North        ``jtag_*``                          40% of tck   11.97 ns     11.97 ns
North        ``scan_en``, chains 0 to 32         40% of clk   638 ps       566 ps
North        chain 33                            40% of hclk  1.17 ns      1.17 ns
============ =================================== ============ ============ ============

The time left inside for the scan ports is given at the functional clocks.
The 236 ps left at the east edge at 1.0 GHz hold no wire across the die,
so the dequeue output registers and the credit registers are held together
in the east output region of section 8.2, next to their pins. The
asynchronous inputs ``rst_n``, ``hresetn`` and ``trst_n`` and the
clock-domain crossings of section 6.4 are bounded to one core period,
1,120 ps at 892.9 MHz and 1,000 ps at 1.0 GHz.

10.2 Partition
--------------

Each partition output is driven from a flop. The partition's budgets are
shares of the top's paths through its pins. Each path must fit one period
less the setup uncertainty, 1,086 ps at 892.9 MHz and 966 ps at 1.0 GHz,
with the planning figures of section 5.8 and the lengths of section 8.2.
The top's side of each path is wire and SRAM time, which the faster clock
does not shorten. At 1.0 ns the 120 ps that the grade removes therefore
come out of the partition's share and out of the margin that the top held
over its estimates, and the top keeps some margin on every path. The
shares are derived below for both grades.

===================== ================================================== ========= ========= ========= =========
Ports                 Other end in the top                               Budget    Left here Budget    Left here
                                                                           1.12 ns   1.12 ns   1.0 ns    1.0 ns
===================== ================================================== ========= ========= ========= =========
inputs from top flops 60 ps flop and up to 290 um of wire, 350 ps        400 ps    686 ps    400 ps    566 ps
``pool_nrsp_*``       264 ps SRAM, 195 ps return select, 158 um, 617 ps  700 ps    386 ps    640 ps    326 ps
pool requests         158 um, 325 ps crossbar select, 55 ps setup,       600 ps    486 ps    590 ps    376 ps
                      about 30 ps of hold buffers, 568 ps
other outputs         up to 278 um, 195 ps read select, 30 ps setup,     600 ps    486 ps    530 ps    436 ps
                      about 503 ps
``scan_*``            40% of the clock at the top's north pins, and      698 ps    388 ps    650 ps    316 ps
                      250 ps of wire from there to a south partition
                      (up to 290 um)
===================== ================================================== ========= ========= ========= =========

The inputs from top flops are ``rst_n``, ``enq_valid``, ``enq_data``,
``deq_credit``, ``pool_alloc_*``, ``pool_free_count``, the pool readies,
``cfg_*`` inputs and ``bist_start``. The pool requests are
``pool_dwr_*``, ``pool_lwr_*``, ``pool_nrd_*`` and ``pool_pick_*``, and
``pool_alloc_take`` is constrained with them. The top takes descriptor and
link writes into queue registers, while a next-pointer read or a pick that
finds its queue empty passes the crossbar to a bank in the same cycle,
which is the path budgeted above. The other outputs are ``enq_ready``,
``cfg_ack``, ``cfg_rdata``, ``bist_done`` and ``bist_fail``. The minimum
delay of each port is 0.

``pool_nrsp_next`` comes from the next bank in the cycle after the read,
which is why the response is late. The 386 ps left in the partition at
892.9 MHz, and 326 ps at 1.0 GHz, carry its fanout to the 144 sub-list
head registers and their setup.

The scan ports take 40% of the clock at the top's north pins and 250 ps
more for the top's wire from those pins to a south partition. Up to release
1.5 the partition took 40% of the clock alone, and its scan paths were
taken to be short enough to leave room for that wire. They were not, in
release 1.5's layout either. In run 023 the partition met its 40% with
395 ps from its last chain flop to ``scan_out``, the top added up to 148 ps
of wire from a south partition to the north pins, and at 1.0 ns the routed
top missed ``scan_out[22]`` and ``scan_out[15]`` by 14.2 and 11.3 ps. The
250 ps cover that wire at both grades.


11 Figures from runs
====================

The figures below come from run 030, the release run of release 2.2 at
commit ``caf8f3b``, built against the 1.0 GHz constraints. They are
read from the whole sign-off runs of the four configurations on that
layout, each of which ended SIGNOFF PASS under the release bars, from the
synthesis reports and from the project's own checks named, run with
``GRADE=892`` and ``GRADE=1000``.

================================================ ===================== =====================
Figure                                           ``egs_port``          ``egs_top``
================================================ ===================== =====================
Cells and flops of the synthesis                 23,131 and 5,940      25,114 and 5,571
Cells after layout                               27,267                45,326
Outline                                          117.504 x 112.320 um  320.112 x 250.560 um
Utilization at placement (floorplan checks)      55.6%                 50.8%
SLVT share (``make check-slvt``)                 6.0%                  10.2%, 7.3% flat
Clock insertion, SS                              172 ps                304 ps
Setup slack, worst mode, SS, at 892.9 MHz        +80.5 ps              +138.3 ps
Setup slack, worst mode, SS, at 1.0 GHz          +20.5 ps              +18.4 ps
Hold slack, worst mode and corner                +16.0 ps              +19.2 ps
Flat timing at 892.9 MHz and 1.0 GHz, setup      --                    +138.4 and +18.4 ps
(``make check-flat``)
Power of the sustained workload at 892.9 MHz     14.7 mW               110.2 mW, whole block
Power of the sustained workload at 1.0 GHz       16.4 mW               123.0 mW, whole block
Static drop at that power, 892.9 MHz             0.28%                 1.56%
Static drop at that power, 1.0 GHz               0.31%                 1.74%
Static drop at 1.25 times, SRAM figures of the   0.42% and 0.47%       1.41% and 1.58%
specification at each grade (own drop checks),
892.9 MHz and 1.0 GHz
================================================ ===================== =====================

The testbench, run by sign-off on the RTL at each grade's period,
measured the rates and the latencies below, the same at both levels.
Throughput and latency are counted in cycles. Three figures moved with the
period, because some of the bench's waits are timed in nanoseconds.

============================================ ================== ==================
Figure                                       892.9 MHz          1.0 GHz
============================================ ================== ==================
Enqueue and dequeue rate, slowest port       666 and 666        666 and 666
Dequeue rate, two and three ports stalled    666 and 666        666 and 666
Dequeue rate from one bucket                 747                762
Descriptors from one bucket, one port alone  64 in 64 cycles    63 in 64 cycles
Enqueue rate on one counter bank             506                506
Enqueue rate at aging intervals 1 and 3      666 and 666        666 and 666
Enqueue rate at aging interval 5, full load  774                777
Empty-port latency                           10 cycles          10 cycles
Latency after a returned credit              5 cycles           5 cycles
============================================ ================== ==================

Rates are given per 1,000 cycles.
