.. ============================================================================
.. 030-release-2.2.rst   Release 2.2, its mends and its sign-off
.. ============================================================================

====================
Run 030: Release 2.2
====================

Release 2.2 mends three faults of release 2.1's RTL and one of its clock
tree, and is laid out anew at both levels. Each mend has a test in the
project's testbench that fails on release 2.1's RTL and passes on 2.2's,
at 1.12 and at 1.0 ns.

1 Enqueue rate under the aging sweep
====================================

Karst-EGS Interface, section 3.1, asks for two enqueues in three cycles
for flows spread over the counter banks at every AGING interval. With
every packet on a new counter word and the banks in turn in runs of three
at interval 5, or of four at interval 7, the ports of release 2.1 took
about 1,810 and 1,728 of 2,000 words offered in 3,000 cycles.

Cause. Each packet whose word is not in the counter's write buffer, and
each sweep visit, takes an entry at the lookup and writes it in the update
stage, and the entry drains one a cycle for all banks, never into the bank
that the lookup reads. An entry is held three cycles at least, longer
while the packets behind it read its bank, and the four entries filled.
The lookup then waited for space, and each cycle lost there is lost to
enqueue.

Mend (``rtl/egs_counter.sv``). The buffer holds eight entries. A lookup
waits for a free entry even on a hit, which keeps the word compare off the
take path to the ingress. The bank's address and write enable follow the
lookup's bank and the drain onto it, so that the compare drives only the
bank's enable, and the bank data joins the operand select last. The
partition's utilisation is raised to 55.35% to keep its outline, with
4,091 um2 of cells against 3,915.

Test. The counter bank run (``+test=counter_bank``) goes on with the rate
phase, the two cases above on every port, each port to take 1,998 of
2,000, and then runs of 16 that fill the buffer. On release 2.1's RTL:

.. code-block:: text

   BENCH FAIL port 0 cycle 7774: banks in runs of 3 at AGING interval 5, took 1809 of 2000
     words offered two in three cycles over 3000 cycles with 191 offers lost to a full source,
     expected at least 1998 taken and none lost

Every port took 2,000 on release 2.2. The rates of both buffers for runs
of 3 to 16 at intervals 0, 5 to 8 and 16 are tabled in Karst-EGS
Specification, section 5.4; runs of up to eight keep the full rate with
eight entries, which Interface 3.1 now names as the limit of spread
traffic. The calendar run's paced windows at written intervals 1 and 3
(stored 5) read 666 with bench seeds 1 to 12, in windows of 1,500 and of
3,000 cycles, and its full-load figure at interval 5 rose from 736 to 757
to 783.

The top's mutant 7 of this draw holds the buffer's space flag at 1, so
that a lookup fires into a full buffer. No run filled eight entries, and
it survived. The runs of 16 added to the rate phase fill the buffer, and
on a copy of the RTL with that change the run failed with 283 checks at
1.12 ns, packets leaving a level low after their words lost a write-back.

2 AHB-Lite transfer held across hresetn
=======================================

Karst-EGS Interface, section 6.2: a transfer may start in the first
``hclk`` cycle after ``hresetn`` is released, a transfer in progress when
it is asserted is abandoned, and ``ahb_hreadyout`` is high during the
reset. A write to THRESHOLD2 of port 3 taken in the synchroniser's tail
after a release, and cut by a new ``hresetn``, kept ``ahb_hreadyout`` low
through the reset, and afterwards the slave carried out the held write
with whatever HWDATA then showed.

Cause. The slave saw only the synchronised reset, so it could not tell a
new assertion from the tail of the last one, and its reset branch kept the
held transfer while HREADY was low.

Mend (``rtl/egs_ahb_slave.sv``). The hold flag and HREADYOUT are flops
reset at the ``hresetn`` pin, so a held transfer is dropped and HREADYOUT
rises as soon as the pin falls. In the cycle of the release the master
drives IDLE and both flops load their reset values, so the release needs
no synchroniser. The crossing is listed in the top's sign-off
configuration with that reason.

Test. The resets run (``+test=resets``) goes on with the write cut within
its wait states for 3, 4 and 5 cycles, HREADY taken from
``ahb_hreadyout`` in every cycle. On release 2.1's RTL:

.. code-block:: text

   BENCH FAIL cycle 5876: hreadyout 0 at hclk edge 1 of 3 with hresetn low, after a write cut
     in its wait states
   BENCH FAIL cycle 5936: THRESHOLD2 of port 3 reads 50324335 after a write of 000993c0 cut by
     hresetn 3 cycles low, expected 0671ed5a or 000993c0

3 Bridge access word under hresetn
==================================

Karst-EGS Specification, section 6.4, lists the bridge's access word as
a crossing held stable, and the SDC bounds its paths to one core period on
that ground. An ``hresetn`` in the cycle after the bridge raised its
request cleared the slave's word while the core, which had already
synchronised the request, could still start the access and load the word
with its bits in flight.

Mend (``rtl/egs_bridge.sv``). The bridge keeps its own copy of the word
(42 flops), loaded as the request rises and kept, through a host reset
too, until the core acknowledges or echoes the clear, since the next
request waits for both. The copy has no reset. The assertion
``word_held`` holds it stable while the request or the clear is up. The
SDC comments and the crossing's reason say so. Of the other held
crossings, the read data is loaded with the acknowledge and changes only
on a new access. The BIST done and fail bits, each synchronised alone and
cleared together, could be captured as done without fail across a clear.
The TAP now holds fail one ``tck`` sample longer than done as they fall.
A first form that also delayed done by a sample moved the first read of
done over JTAG to 2,630 cycles, past the 2,600 that the routed-netlist BIST
check allows, and was not kept.

Test. The resets run goes on with a write of AGING of port 2 cut by
``hresetn`` 1 to 10 ``hclk`` edges after its address phase, AGING to read
its old or the new value. On release 2.1's RTL with ``word_held`` put on
the slave's word, which the core then read, the assertion fired in the
resets run's own ``hresetn`` cases, before the phases that follow them,
at both periods, and in the bridge phase run alone at its first cut.
AGING read its old or new value on both releases, since in zero delay the
core always took the cleared word.

4 Clock arrival between the levels
==================================

The own check of clock levels now measures the figure of Karst-EGS
Specification, section 6.1, a partition's port registers against the top
registers they exchange data with, and holds it to 30 ps at each corner
and grade. Release 2.1 missed it by 15.9 ps at the fast corner. The
partition's tree is now built of SLVT buffers (run 029). A case that
gives ``u_port0``'s tree buffers 0.7 of their delay, so that its port
registers are clocked early, fails the new item alone.

5 Layout
========

The partition's layout is new, with the eight-entry buffer and the SLVT
tree, on release 2.1's outline. The top's is new with the partition's
views, the slave, the bridge and the TAP. The partition's closing stage
found +10.7 ps of setup and made no swap (release 2.1: +5.4 ps and three
swaps). The top's started from -3.4 ps and swapped six cells, to +14.0 ps.

========================================= =============== ===============
Figure                                    Release 2.1     Release 2.2
========================================= =============== ===============
Partition cells, synthesis and placed     22,378, 27,081  23,131, 27,267
Top cells, synthesis and after layout     24,859, 45,146  25,114, 45,326
Partition utilisation at placement        54.2%           55.6%
Top global route overflow                 330 tracks      430 tracks
Partition clock insertion, SS             242 ps          172 ps
Top clock insertion, SS                   357 ps          304 ps
SLVT share, partition, top and flat       5.4, 11.2, 7.1% 6.0, 10.2, 7.3%
========================================= =============== ===============

6 Release run
=============

A clean clone of commit ``caf8f3b``, with the lock folder beside it, ran
``make signoff SIGNOFF_FLAGS="--release -j 12"`` in 81 minutes,
exit 0. Its GDS and DEF of both levels equal those of the step-by-step
build by sha256 (partition GDS ``e7261c19``, DEF ``a9bb32e6``; top GDS
``69851753``, DEF ``90806ef5``).

.. code-block:: text

   SIGNOFF PASS egs_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS egs_port_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS egs_top_1000: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS: 20 passed, 0 open, 0 failed        (GRADE=892)
   OWN CHECKS: 20 passed, 0 open, 0 failed        (GRADE=1000)
   VIEWS CHECK PASS

Their figures against those of release 2.1 (run 028) are below.

============================================== ================ ================
Figure                                         Release 2.1      Release 2.2
============================================== ================ ================
Partition setup, SS, 892.9 MHz and 1.0 GHz     +67.6, +7.6 ps   +80.5, +20.5 ps
Partition hold, FF                             +18.0 ps         +16.0 ps
Top setup, SS, 892.9 MHz and 1.0 GHz           +141.5, +21.5 ps +138.3, +18.4 ps
Top hold, FF                                   +10.5 ps         +19.2 ps
Flat setup, 892.9 MHz and 1.0 GHz              +140.4, +20.4 ps +138.4, +18.4 ps
Flat hold                                      +8.7 ps          +17.3 ps
Levels, port registers against top, worst      45.9 ps          15.6 ps
Power of the block, 892.9 MHz and 1.0 GHz      109.6, 122.2 mW  110.2, 123.0 mW
Drop of the top, 892.9 MHz and 1.0 GHz         1.548, 1.721%    1.561, 1.740%
Own drop at 1.25 x, 892.9 MHz                  0.40 + 1.41%     0.42 + 1.41%
Own drop at 1.25 x, 1.0 GHz                    0.45 + 1.58%     0.47 + 1.58%
Mutants, top, all and control, 1.0 GHz         93.3, 90%        93.3, 85%
============================================== ================ ================

The levels figure of release 2.1 is that of run 029's rebuild, measured by
the check that release 2.2 brings. Sign-off's DRC deck ran on its first
draw of windows only (36 of the partition's 144, 172 of the top's 858),
with no violation outside the rules that stock blocks break too (17,359
and 197,685 markers). The mutant survivors are listed in Karst-EGS
Verification Plan, section 9.1. The record check compared each run's
figures with runs/signoff.csv, renewed on the step-by-step build before
the top's TAP change of commit ``9f27379``, and every figure lay within
2%.
