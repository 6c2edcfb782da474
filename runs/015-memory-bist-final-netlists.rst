.. ============================================================================
.. 015-memory-bist-final-netlists.rst   Memory BIST of both routed netlists
.. ============================================================================

============================================
Run 015: Memory BIST of the Routed Netlists
============================================

1 Setup
=======

The routed netlists of both levels were simulated without delays, with
the kit's cell models and the testbench's SRAM models. They are the final
layouts of commit ``e4c3b23``, built from the RTL of commit ``2b8d961``,
and are the same files in both builds of run 014, section 5. Their
sha256 is listed below.

=================================== ==================================================================
Netlist                             sha256
=================================== ==================================================================
``egs_port`` ``6_final.v``          ``652b63dedd4e92a89b58fe927ceef37b49622db8efe84a3a0b425c2a092b891f``
``egs_top`` ``6_final.v``           ``894480d091437261064f5313f662aaec042144fed55f76c17d96eae12ef52957``
=================================== ==================================================================

The benches and make targets are those of commit ``2c8f8ca``, unchanged
since. The run was made with ``make bist-final SIM_THREADS=2`` and
``make bist-final-cases SIM_THREADS=2``. The record was first made on the
netlists signed off in run 010 (sha256 beginning ``ce10dd92`` and
``0461302d``) at three threads, with the same cycles and results as below.

The top netlist, with the partition netlist in its four instances, is
driven only at its pins, with the AHB-Lite side idle and no traffic. After
the resets, IDCODE is read, start is set through BIST_CTRL, and
BIST_STATUS is read about every 268 cycles until all five done bits are
set.
Ten further runs then read BIST_STATUS once each, at a chosen cycle, until
each engine's done is known to the cycle. Each run is ended by clearing
start, after which done and fail must read 0. The partition has no TAP,
so its netlist is also run alone with start, done and fail at its pins. A
monitor on the pins of each of the 32 macros records the operations and
addresses that reach it while the engines run.

2 Results
=========

The engines, their banks and the measured cycles are listed below. The
cycles of the top run count ``clk`` edges from the Update-DR that sets
start to the first edge at which the TAP's status synchroniser takes done.
The partition alone counts from the edge that takes start to done at its
pin.

======== ================================================ ======== ====== ======
Engine   Banks                                            Accesses Cycles Result
======== ================================================ ======== ====== ======
top      ``u_pool.g_bank[0..7].u_desc_ram``, 256x64;      2,560    2,569  pass
         ``u_pool.g_bank[0..7].u_next_ram``, 256x32       each
port0    ``u_port0.u_counter.bank[0..3].u_bank``, 256x64  2,560    2,570  pass
port1    ``u_port1.u_counter.bank[0..3].u_bank``, 256x64  2,560    2,570  pass
port2    ``u_port2.u_counter.bank[0..3].u_bank``, 256x64  2,560    2,570  pass
port3    ``u_port3.u_counter.bank[0..3].u_bank``, 256x64  2,560    2,570  pass
port     ``u_counter.bank[0..3].u_bank``, partition alone 2,560    2,566  pass
======== ================================================ ======== ====== ======

Every bank received the elements that ``egs_mbist`` lists for March C-,
each over all 256 words: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0. That is ten accesses a word, 2,560 in 2,560 consecutive cycles, in
all 32 banks at once. No fail bit was set and no status bit was unknown.

The cycle counts follow from the RTL as below. The top's four cycles are
the two flops of the start synchroniser and the two distribution stages
of the core reset block, and a partition adds the register on its done
output.

.. code-block:: text

   partition alone   1 idle + 2,560 accesses + 4 drain + 1 done register = 2,566
   top engine        4 start + 1 idle + 2,560 + 4 drain                  = 2,569
   port engines      4 start + 2,566                                     = 2,570

All are within the bound of 2,600 cycles of Karst-EGS Interface, section
7.2. At 1.12 ns a run takes 2.9 us.

Lines of the top run's log:

.. code-block:: text

   poll   2348 cycles after start  done 00000  fail 00000
   poll   2616 cycles after start  done 11111  fail 00000
   probe  2569 cycles after start  done 00001
   probe  2568 cycles after start  done 00000
   probe  2570 cycles after start  done 11111
   bank   top    u_pool.g_bank[7].u_next_ram.u_macro      fakeram7_256x32   2560 accesses  cycles 6 to 2565  up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
   bank   port3  u_port3.u_counter.bank[3].u_bank.u_macro fakeram_256x64    2560 accesses  cycles 6 to 2565  up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
   engine top    16 banks  March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)  2569 cycles  pass
   engine port0   4 banks  March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)  2570 cycles  pass
   BIST FINAL PASS  5 engines, 32 banks, March C-, within 2600 cycles

A repeat of ``make bist-final`` took 9 s on two threads, the top's ten
further runs included.

3 Failing cases
===============

The check was run on copies of the SRAM models listed below, each of
which must fail it.

=================== ============================================ ==================================
Case                Change to the model copy                     Result
=================== ============================================ ==================================
stuck_256x64        bit 42 of word 93 stuck at 1, every 256x64   all five engines and the partition
                                                                 alone report fail
stuck_256x32        bit 31 of word 200 stuck at 0, every 256x32  the top engine reports fail, the
                                                                 partition alone passes
unknown_read        word 17 of every 256x32 reads unknown        the top engine's fail bit reads
                                                                 unknown, and the eight next banks
                                                                 show an unknown read in each
                                                                 element
=================== ============================================ ==================================

Lines of the first case:

.. code-block:: text

   FAIL  partition netlist alone  see .../stuck_256x64/port.log
     FAIL  port reports fail 1
   engine top    16 banks  March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)  2569 cycles  FAIL
     FAIL  top reports fail 1
     FAIL  port0 reports fail 1
   BIST FINAL FAIL
   PASS  memory BIST fails on tests/cases/bist_stuck_256x64.patch

Bit 31 of a next word is written 0 and never read by traffic, so the
second case shows that the engine compares that bit, which only BIST
reaches. All three cases failed as their expected lines require, in 24 s
on two threads.

4 Faults in the sign-off configurations
=======================================

Two faults were added to the configuration of each level and confirmed
with ``signoff run ... --only faults -j 3``, one level at a time, in the
first run of this record. Each level's run took 4.5 minutes, the clean
bench included. The faults are listed below.

========================== ======== ============================== ==========================================
Fault                      Level    Change in the copy             Caught by
========================== ======== ============================== ==========================================
counter_bank_stuck_bit     egs_port bit 63 of word 200 held at 0   ``+test=bist``, done 11111 fail 11110, the
                                    in the counter banks' model    other nine runs pass
drain_append_off_rotation  egs_port an append in the cycle that    ``+test=order`` and six other runs, on the
                                    drains the head bucket is left assertion that the head bucket is occupied
                                    out of the head's rotation
next_bank_stuck_bit        egs_top  bit 31 of word 200 held at 1   ``+test=bist``, done 11111 fail 00001, the
                                    in the next banks' model       other nine runs pass
empty_append_off_rotation  egs_top  an append to an empty level    ``+test=order`` and seven other runs, on
                                    leaves the head where it was   the same assertion
========================== ======== ============================== ==========================================

The ``faults`` checks of the release build's whole runs caught all four
on the final layouts, with the same done and fail bits as above, and a
third fault of the partition added since (``append_from_old_head``,
caught by ``+test=order``). The top's ``gatesim`` in the same build
passed ``+test=bist`` and ``+test=bist_length`` on the routed netlist.

No break of the free-list rule was planted. With the pop's wait for
queued link writes removed and the pop read served ahead of them, all
ten bench runs passed, and a probe in the free lists counted no pop
started while a link write was queued. The free list is pushed only when
the stash is full and popped only when it is empty, which keeps the two
apart.

The design review's case S1 on its own, an append in the drain cycle
while a later bucket is occupied, also passed all ten runs when planted
(the head moved past the appended bucket). The planted break is the wider
one, which the head assertion catches.

5 Not checked
=============

- Delays. The netlists ran without SDF, so this shows function only. The
  timing of the BIST paths rests on sign-off's ``bist`` mode.
- The SRAMs are the testbench's models, not the macros' own views. Only
  the stuck bits and the unknown read above were injected. Coupling,
  address decoder and retention faults were not simulated.
- BIST was run on an idle netlist. A start in mid-traffic, ``trst_n``
  during a run and a core reset during a run were not simulated here. The
  bench's ``+test=bist`` covers the first two, and sign-off's ``gatesim``
  runs it on the final netlist as well.
- ``tck`` was stopped between TAP operations and ran at 50 MHz otherwise.
  The status synchroniser was sampled only away from ``clk`` edges.
- The March elements are compared with the list in the engine's source.
  The monitors show what reaches the macros, but not how the engine masks
  the 256x32 banks' upper bits, which no pin of those macros carries.
- The free-list rule and case S1 of the design review are not reached by
  any bench run, as section 4 shows.
