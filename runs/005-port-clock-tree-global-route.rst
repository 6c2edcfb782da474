.. ============================================================================
.. 005-port-clock-tree-global-route.rst   Partition through global routing
.. ============================================================================

==========================================
Run 005: Partition Clock Tree and Routes
==========================================

1 Setup
=======

The placed partition of run 001 (26,974 cells) went on with ``make cts-port``
and ``make grt-port``. Repair waits until the tree is built, so that the port
budgets count from the mean clock arrival: ``flow/scripts/cts_post.tcl``
reads the SDC again with the tree marked as built, leaves ``scan_en`` free so
that shift paths get hold repair too, and repairs setup and hold with a hold
margin of 20 ps. Clock wires are priced at M5's resistance.

2 Results
=========

The table below follows the worst setup slack at the slow corner through the
stages.

====================== ============ ============ ==================
Stage                  WNS (ps)     TNS (ps)     Notes
====================== ============ ============ ==================
Placement              -62.8        -420         ideal clock
Tree, before repair    n/a          n/a          2,347 endpoints fail
Tree, after repair     -14.7        n/a          hold +20.0 ps
Global route           +3.5         0            estimated wires
====================== ============ ============ ==================

The tree has 316 ps of insertion at the flops. Repair at the tree inserted
1,960 hold buffers, mostly on the scan paths between neighbouring flops, and
swapped 3,946 cells to LVT; global routing added 258 more. The router's
congestion was gone after three extra passes, with the tightest spot at 95%
of what detailed routing can fill and no overflow. No antenna violation was
found.

3 Open
======

Detailed routing, extraction and the fast corner's hold on extracted wires
were not run. The SRAM clock pins still hang on the register tree as the
builder placed them.
