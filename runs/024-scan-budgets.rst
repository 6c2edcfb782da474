.. ============================================================================
.. 024-scan-budgets.rst   Partition scan budgets with the top's wire
.. ============================================================================

===================================================
Run 024: Partition Scan Budgets with the Top's Wire
===================================================

1 Cause and change
==================

Run 023's top missed at ``scan_out[22]`` and ``scan_out[15]`` because the
partition's own scan budget of 40% left no room for the top's wire from a
south partition to the north pins. The partition's scan ports now take
40% of the clock and 250 ps for that wire: 650 ps at 1.0 GHz, which leaves
316 ps inside the partition, and 698 ps at 892.9 MHz (commit ``f1eb4e7``,
Karst-EGS Specification, section 10.2). Nothing else changed.

2 Results
=========

Both levels routed clean. The flow's final reports read as below.

============================= ===================== =====================
Figure                        Run 023               Run 024
============================= ===================== =====================
Partition setup, SS           +8.0 ps               +1.6 ps
Partition hold, FF            +17.1 ps              +16.3 ps
Top global route overflow     638 tracks            932 tracks
Top setup, SS                 -14.2 ps              +0.4 ps
Top hold, FF                  +16.1 ps              +18.3 ps
``scan_out[22]`` slack, SS    -14.2 ps              +90.0 ps
============================= ===================== =====================

The partition's slack fell because its scan paths now compete for the
repair. The whole sign-off run of ``egs_port_1000`` on this partition
passed every check but ``record``, which had no row yet for the new
configuration: setup +7.4 ps, hold +18.0 ps, 16.2 mW in the sustained
workload. The top was not signed off on this layout.

Read with the flow's own extraction, four credit inputs still missed on
the top, by up to 3.5 ps.

.. code-block:: text

   CREDIT 0 setup -3.526977 hold 21.709167
   CREDIT 1 setup -2.758056 hold 21.084350
   CREDIT 2 setup -1.178100 hold 21.814270
   CREDIT 3 setup  0.158081 hold 21.179916

Each path holds two hold buffers, the input buffer and the reset gate
ahead of ``credit_q``, and the register's clock comes 60 ps before the
mean in the east region.

3 What followed
===============

Run 025 adds the closing stage, which swaps cells on paths short of 10 ps
of setup to a faster threshold voltage on the routed database. On this
top it swapped 7 cells and took the credit inputs to +7.7 ps, with hold at
16.0 ps.
