.. ============================================================================
.. 027-east-descriptors-inside.rst   East descriptor banks beside the lane
.. ============================================================================

=================================================
Run 027: East Descriptor Banks beside the Lane
=================================================

1 Failure
=========

On the layout of release 2.0 (run 025) the floorplan check failed the top
on one item, placed and routed:

.. code-block:: text

   FAIL  orientation: 1 found
           u_pool.g_bank\[2\].u_desc_ram.u_macro (R0) turns its pins away from its logic

Bank 2's descriptor macro stood in the east outer column, its pins facing
west into the 4.32 um pin channel, which the keep-outs fill. The 440 cells
on its nets of 64 pins or fewer lay about half a micron behind that pin
edge on average, by the check's own rule on the placed top. They were
not spread around the macro but gathered at its south-west corner and
below its body, in the strip above the corridor and in the corridor
itself.

============================== ======= ========================
Cells on bank 2's nets         Count   Mean x (pin edge 180.5)
============================== ======= ========================
Crossbar, read data            240     181.1 um
BIST, read data compare        122     180.9 um
Crossbar, write data drivers   62      183.9 um
Address, enables, buffers      16      165 to 180 um
============================== ======= ========================

The read data goes east, to the dequeue output registers at the east
edge, and the write data comes from the pool's write payload registers,
which lie in the corridor east of the spine. Placed for wire alone, the
readers and drivers settled between the pins and those ends, behind the
edge. The west banks, whose pins face east, had their readers 13 to 22 um
in front. Two timing-driven placements of run 025 put them in front but
overflowed global routing.

2 Change
========

The east side of the spine now puts each descriptor macro beside the
crossbar lane and its next macro in the outer column (commit
``d0fdcf8``). The west side is unchanged, the outline, the bank rows and
the orientations are the same, and the east descriptors' pins now face
the lane directly.

With the new placement, the placement repair left one net of the top's
``scan_en`` tree on 65 scan flops, one more than the floorplan check
allows. The split that bounded the tree after the clock-tree stage since
run 023 now runs from a script of its own after the placement repair as
well (commit ``3c68469``). It split that net and the widest placed net
is 45. The partition's placed database is unchanged by it, and its
layout equals run 025's by sha256.

3 Results
=========

The floorplan check passes every item on both levels, placed and routed.
Each bank's readers lie in front of its pin edge by the distances below
(the check's rule, placed top), against run 025's placed top.

============================== ============== ==============
Macro                          Run 025        Run 027
============================== ============== ==============
Bank 2 descriptor              -0.58 um       +1.48 um
Bank 6 descriptor              +1.72 um       +1.86 um
Bank 3 and 7 descriptors       +5.12, +13.83  +3.33, +3.16
West descriptors, least        +13.41 um      +13.33 um
Next macros, least (bank 0)    +0.55 um       +0.94 um
============================== ============== ==============

The layout figures moved as below. The closing stage swapped 8 cells
(9 in run 025), from -4.7 ps to +16.7 ps of setup by its own extraction.

================================== ============== ==============
Top figure                         Run 025        Run 027
================================== ============== ==============
Utilisation, placed and routed     51.0%, 55.0%   50.9%, 54.8%
Global route overflow              751 tracks     330 tracks
Tightest global route area         111%           110%
Worst setup at global route        -20.2 ps       -26.8 ps
Setup, slow corner, final report   +16.9 ps       +18.9 ps
Hold, fast corner, final report    +12.0 ps       +12.5 ps
Routed wire length                 551,873 um     544,054 um
Detailed route violations          0              0
================================== ============== ==============

Every crossing of section 8.2 in the specification keeps its length but
one: the east descriptors are 13 um further from the dequeue output
registers (bank 7 from 266.9 to 275.5 um), while the longest, from bank
5 in the west, is 303.7 um as before. The sign-off runs of the four
configurations on this layout are in run 028.

The margins of the orientation rule stay small. Bank 2's descriptor
passes by 1.5 um and bank 0's next macro by 0.9 um, so a placement that
moves a few readers can fail the item again.
