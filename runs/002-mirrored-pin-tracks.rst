.. ============================================================================
.. 002-mirrored-pin-tracks.rst   Partition pins on the mirrored copies
.. ============================================================================

===================================
Run 002: Pins of Mirrored Copies
===================================

1 Failure
=========

The first top floorplan stopped while placing the south-west copy::

   [INFO FLW-0932] u_port0 at (1.080 198.720) R0
   [INFO FLW-0932] u_port1 at (222.588 198.720) MY
   [ERROR MPL-0005] Couldn't align pin u_port2/scan_out[6] from the
                    RightWayOnGridOnly layer M6 with the track-grid.

2 Cause
=======

The partition's pins lie on M4 and M6 of its east edge, and the southern
copies are mirrored in y (MX and R180). With the platform's tracks, M4 has a
y offset of 12 nm on a 48 nm pitch and M6 16 nm on 64 nm. A pin of a copy
mirrored at height Y lands on the top's tracks only if Y = 24 mod 48 nm for
M4 and Y = 32 mod 64 nm for M6. The first gives an odd multiple of 8 nm and
the second an even one, so no placement puts both layers on track.

3 Fix
=====

``flow/scripts/tracks.tcl`` moves the M4 y offset to 16 nm, the offset of M6,
in both levels. Both conditions then become Y = 32 mod 192 nm, which
``place_macro`` meets by moving the copy by a few tracks. Each copy starts
0.192 um inside its core corner, so the move stays inside the core. The
abstract writer also gives no SYMMETRY, so the placement gate refused the MY,
MX and R180 copies. ``flow/scripts/abstract.tcl`` now adds SYMMETRY X Y,
which every row cell of the kit allows.

The table below shows the top floorplan before and after.

=========================== ====================== =======================
Item                        Before                 After
=========================== ====================== =======================
Copies placed               2 of 4 (MPL-0005)      4 of 4
u_port2 origin (um)         not placed             (1.272, 1.280), MX
Placement gate, macros      5 faults               pass
=========================== ====================== =======================

Routing to the mirrored pins is not tried yet. The top is not routed.
