.. ============================================================================
.. integration.rst   Notes for placing Karst-EGS in the chip
.. ============================================================================

==============================
Karst-EGS Integration Notes
==============================

Karst-EGS is handed over as one hardened block, ``egs_top``, which
contains four placed copies of the hardened port partition ``egs_port``.
The block schedules four 400GbE ports, and the switch carries 16 of them.
It takes enqueue from the traffic manager at its west edge, sends
descriptors to the packet buffer at its east edge, and is configured over
AHB-Lite and tested over JTAG at its north edge. Its ports and registers
are specified in Karst-EGS Interface, and its structure and budgets in
Karst-EGS Specification.


1 Hand-off views
================

The views below are built by the Makefile from a clean checkout, for the
block and for the partition. None has been built yet.

==================== ======================================= =============
View                 Content                                 Status
==================== ======================================= =============
GDS                  ``egs_top`` with the partitions merged  not yet run
LEF                  abstract of ``egs_top`` and of          not yet run
                     ``egs_port``
Liberty              timing model of each level at SS, TT    not yet run
                     and FF
Netlist              final Verilog netlist of each level     not yet run
SPEF                 extracted parasitics of each level      not yet run
SDC                  constraints of each level in ``func``,  not yet run
                     ``bist`` and ``shift``
Bump and grid plan   section 3, with the static drop result  not yet run
Memory BIST          the BIST run on the final netlist       not yet run
==================== ======================================= =============

The SRAM macros (``fakeram_256x64`` and ``fakeram7_256x32``) come from the
ASAP7 kit as LEF and Liberty only. The GDS therefore holds them as empty
cells, and the chip's owner must merge the memory layout that replaces
them, with the same outline and pins. Their Liberty has a typical view
only, so timing through the macros rests on that view, derated by 10%,
and is an estimate.


2 Placing the block
===================

The block is a rectangle of about 256 x 250 um (0.064 mm2), an estimate
until RTL freeze sets the die from the measured areas. Its pins lie on
three edges, as listed below.

====== ====================================================================
Edge   Pins
====== ====================================================================
West   ``enqP_valid``, ``enqP_ready``, ``enqP_data``
East   ``deqP_valid``, ``deqP_data``, ``deqP_credit``
North  ``ahb_*``, ``jtag_*``, ``scan_*``, ``test_mode``, clocks and resets
====== ====================================================================

The west edge faces the traffic manager and the east edge the packet
buffer's read scheduler, since the port budgets assume these distances.
The block is placed in orientation R0 with its lower-left corner 24 um
from the nearest bump in x and y (section 3). Another orientation moves
the bumps against the grid and needs the grid rebuilt. The block routes
signals on M1 to M7 and carries its power grid on M8 and M9, so chip
signals do not cross it.


3 Bump and grid plan
====================

Supply enters the block only at the package's bumps. The bump plan that
the block's grid assumes is listed below.

============================== ============================================
Item                           Value
============================== ============================================
Pitch                          48 um in x and y
Pattern                        VDD and VSS alternating in both directions
Pad                            16 um
Offset                         24 um from the lower-left corner in x and y
Bumps on the block             25 (five columns, five rows), estimate
Current at 1.25 x power        about 268 mA, estimate
============================== ============================================

The chip's owner confirms which net the bump nearest the lower-left
corner carries, because the grid is built for one parity of the
checkerboard. The static drop limit is 3% (21 mV) per rail at 1.25 times
the peak-workload power, shared as 0.5% in the partition and 1.9% in the
top at the workload's power. The measured drop is not yet run.


4 Clocks and resets
===================

The block has three clocks and three resets, all entering at the north
edge. They are listed below.

========== ============= ============================================================
Port       Frequency     Requirement at the chip
========== ============= ============================================================
clk        892.9 MHz     core clock, balanced to the block's clock pin
hclk       500 MHz       AHB-Lite clock, asynchronous to clk
tck        50 MHz        JTAG clock, asynchronous to both, may be stopped
rst_n      async         core reset, active low, synchronised inside
hresetn    async         AHB-Lite reset, active low, synchronised inside
trst_n     async         JTAG reset, active low, acts with tck stopped
========== ============= ============================================================

The clock insertion delay of the block, which the chip's tree needs, is
not yet run. The port budgets at each edge are given in Karst-EGS
Specification, section 10.1, counted from the mean clock arrival at the
block's port registers.

The resets may be asserted and released in any order. After ``rst_n``,
software waits for STATUS bit 0 of each port, which is set at most 260
core cycles after the release, and writes CREDIT for each port once the
packet buffer has drained. Registers can be written at any time. While the
core is in reset, register accesses get an ERROR response.


5 Test access
=============

5.1 JTAG and memory BIST
------------------------

Each block has a TAP (Karst-EGS Interface, section 7), with a
4-bit instruction register. ``jtag_tdo`` changes on the falling edge of
``tck``, so the TAPs of several blocks can be chained from TDO to TDI.
Memory BIST of all 32 macros runs as follows.

1. Load BIST_CTRL and shift 1 into it. The ports close at once.
2. Wait at least 2,600 core cycles (2.9 us, or 146 cycles of ``tck``).
3. Load BIST_STATUS and capture it. All five done bits are 1 and all
   five fail bits are 0 on a good block.
4. Shift 0 into BIST_CTRL. The ports initialise for up to 260 core cycles.
5. Write CREDIT for each port.

5.2 Scan
--------

The block has 33 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to
27 are the partitions' (seven each), 28 to 31 the top's ``clk`` chains
and 32 its ``hclk`` chain. Shift runs at 100 MHz on ``clk`` and ``hclk``
with ``scan_en`` and ``test_mode`` high. Each flop inverts the bit it
passes on. Chain lengths (at most 1,200 flops) are not yet run. In
functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.


6 Status
========

The block is not signed off, and no view has been built. The open items
are listed in the README.
