.. ============================================================================
.. 031-rate-probe.rst   Rates of other bank orders and of four drained backlogs
.. ============================================================================

===================
Run 031: Rate probe
===================

Karst-EGS Interface, section 3.1, defined spread traffic by the longest
run of consecutive packets on one counter bank. A bound on runs does not
bound the share of packets that one bank takes, and Specification 5.3 gave
no rate for four ports that drain backlogs at once. The rate probe
(``make probe-rates``) measured both on release 2.2's RTL, which is
unchanged since commit ``caf8f3b``, at 1.12 ns.

1 Method
========

The probe copies the bench, applies ``tests/cases/rate_probe.patch`` and
runs the 112 cases of ``tests/cases/rate_probe.cases``, eight at a time.
The patch adds named bank orders to the rate phase (``+rate_pattern``) and
a drain test (``+test=drain_backlogs``). The rate cases keep the rate
phase's source, windows and settings (Karst-EGS Specification, section
5.4.2). Each drain round takes 300 packets on every port into one bucket
with credit withheld, waits 64 quiet cycles, and writes CREDIT 255 to
ports 0 to 3 in turn with a random gap of 0 to 15 cycles before each
write. Every credit returns a cycle after its descriptor. Four seeds of ten
rounds gave 160 drains.

2 Results
=========

The tables are in Karst-EGS Specification, sections 5.3 and 5.4.2. The
probe's summary:

.. code-block:: text

   pattern         run    int 0    int 5    int 7    int 8   int 16   int 32
   eight_one         0     1606     1350     1446     1450     1548     1569
   eight_scatter     0     2000     1793     1873     1918     2000     2000
   hashed            0     2000     2000     2000     2000     2000     2000
   in_turn         1-8     2000     2000     2000     2000     2000     2000   (eight rows)
   least_used      1-8     2000     2000     2000     2000     2000     2000
   least_used        8     2000     2000     2000     2000     2000     2000
   one_bank          0     1518     1140     1248     1283     1401     1459
   pair              8     2000     2000     2000     2000     2000     2000
   random_other    1-8     2000     2000     2000     2000     2000     2000
   random_other      8     2000     2000     2000     2000     2000     2000
   two_one           0     1822     1809     1935     1939     1830     1849

   Drains of 300 descriptors: 160 in 40 rounds, mean 430 cycles (0.698 a cycle),
     worst 481 cycles (0.624 a cycle)
     with 1 draining: 0.959 to 1.000 a cycle by port, over 1854 port-cycles
     with 2 draining: 0.909 to 0.925 a cycle by port, over 4264 port-cycles
     with 3 draining: 0.750 to 0.805 a cycle by port, over 5808 port-cycles
     with 4 draining: 0.654 to 0.673 a cycle by port, over 56824 port-cycles

Every order that uses the four banks equally, with no more than eight
consecutive packets on one bank, took the full 2,000 at every interval, as
did hashed flows and two banks alternating in runs of eight. Each order in
which bank 0 takes half or more of the packets fell short at interval 5,
and all of them but eight and eight singles fell short with the sweep off
too. Interface 3.1 now defines spread traffic by equal use and runs of up
to eight, which excludes the three short orders of eight and one, two and
one, and eight and eight singles. The worst pattern, every packet on one
bank, takes 0.38 enqueues a cycle at interval 5, against one in two with
the sweep off.

Four ports draining at once popped 0.65 to 0.67 descriptors a cycle each,
and a whole drain of 300 took up to 481 cycles. The bench's backlog run,
with every port offered a word in every cycle, reads 747 per 1,000 cycles
(run 030), so the drain without arrivals is the slower case. Its cause was
not traced. Specification 5.3 now gives the figure and says that the 2/3
there is the rate of paced ports.

3 Changes to the probe during the run
=====================================

The first form of ``least_used`` drew a run's bank from all four, so a
bank could start a round where the last round ended and take 16 packets
in a row. That form gave 1,984 to 1,995 at intervals 5 to 8. It now draws
from the banks other than the last run's. In the first form of the drain
test the four seeds gave the same 40 drains, because a single bucket's
traffic takes no bank choice from the bench's seed. The random gaps before
the credit writes were added for that.

4 Not run
=========

The probe ran at 1.12 ns only, and on the RTL only. Rates are counted in
cycles, but the bench is not the same cycle for cycle at both grades
(Karst-EGS Verification Plan, section 1). Only the orders above were
measured, and a bank share between a third and a half was not. The
summary script was seen to fail on a copy of the logs with one case
missing, one port's figure removed and a drain log cut short.
