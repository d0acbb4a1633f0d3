Four columns routed (route-c4-2)
================================

This is the first run of the whole flow on the lane as it works at ``COLUMNS`` = 4, from
commit c224597: the engines at four columns, the lean collars, the timing fixes of the
quantizer, SSE, sequencer and port outputs, and the outline resized for the smaller design.
``make gds`` ran from an empty build folder on 4 threads.

Outline
-------

The first try kept the 774 rows of the eight-column outline, and the placed design filled only
50.6% of the core (cells 22,831 um2, taps 298, macros 10,005 over 65,509 um2). The same formula
as in the specification (section Floorplan) then gave 700 rows::

  A = (23,090 + 10,005) / 0.62 = 53,379 um2, H = 188.6 um -> 700 rows
  utilization    61.8% (cells 22821, taps 269, macros 10005 over core 53582 um2; 60 to 64%)  PASS
  outline        die 286.74 x 191.16 um, width over height 1.500                              PASS

Global routing
--------------

With a fifth of each layer's tracks held back (a tenth on M6), global routing left three gcell
edges one track over the adjusted capacity beside the south macro row near (93, 22 to 28) um,
while the layers as a whole were 16% used, and the router reported free tracks on every one of
them. With M6's reserve dropped (its straps already block their tracks), one edge was still one
track over after repair, at (109, 13) um in the south band. The reserve is now 15% on M2 to M7
and none on M6, and no edge is over capacity. The busiest gcells, at (142.5, 20.5) um, are at
120% of what detailed routing can fill, and 1.7% of the die is above 100%. The router left no
marker.

Figures
-------

=====================================  =========  =========  ==========
stage                                  setup WNS  hold WNS   design area
=====================================  =========  =========  ==========
detailed placement (ideal clocks)      -67.4 ps   -11.8 ps   33,096 um2
behind the tree, repaired              0.8 ps     10.0 ps
global route, repaired                 6.9 ps     10.1 ps
final, extracted                       7.6 ps     7.9 ps     34,219 um2
=====================================  =========  =========  ==========

The figures are the flow's own (SS for setup, FF for hold, 5% OCV, ``func``; ``mbist`` is the
same and ``shift`` has 2.2 ns of setup slack). At placement the worst paths are in the forward
engine's scatter (-67.4 ps), the inverse engine's first rotation (-57.2 ps), the dequantizer tree
(-45.3 ps) and the output queue (-34.2 ps), which repair behind the tree closes.

=============================  ==============================================================
item                           value
=============================  ==============================================================
synthesis                      129,321 cells, 33,533 registers
final netlist                  146,222 standard cells (no SLVT), 36 macros
``clk`` latency at SS          279.7 ps at the first macro, 437.1 ps at the latest flop
``hclk`` latency at SS         145.7 to 181.1 ps, skew 35.4 ps
hold buffers                   116 behind the tree, about 9,400 on the global routes
scan                           16 chains of 2,095 or 2,096 flops, one lockup latch
router markers                 0
wall time                      46 s synthesis, 3 min placement, 2 min 45 s tree and repair,
                               2 min 48 s routing, 1 min final views and GDS
=============================  ==============================================================

Most hold buffers go in on the global routes, where the extracted wires of the macros' input
paths and of the scan chains show the short paths that the placement wires hid. The macros
hang on their own branch, as in route-c4-1.

Not run here: the scan shift simulation of the routed netlist and the four-state reset check
of the routed netlist (``make checks`` runs them on the placed design).
