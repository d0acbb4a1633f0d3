Frozen RTL routed with the new grid (route-c4-3)
================================================

This run takes the RTL at its freeze (the R20 fix of the sequencer is its last change) through
the flow with the two flow changes of this round: setup repair by sizing at placement, and the
power grid of run ir-c4-1. ``make gds`` ran on 4 threads; ``make equiv`` then proved the final
netlist equal to the RTL in 46 s.

Placement
---------

At placement, before the clock tree, the worst paths of route-c4-2 were not deep logic. The
worst one, in the forward engine's scatter, spent 139 ps in a single INVx1 that drove five
adders behind a flop's QN (slew 138 ps), and the inverse engine's first rotation, the
dequantizer tree and the output queue were similar::

  SDFHx1 .../g_out[1].shifted_q[5]/QN   fanout 5   14.8 fF  171.1 ps
  rebuffer4106/Y (INVx1)                fanout 5    7.8 fF  139.0 ps   slew 137.8 ps
  ...                                                                  slack -67.4 ps

Placement now runs ``repair_timing -setup`` after ``repair_design`` and before the legal
placement, with register copies off so that every register keeps its name. Sizing and a few
buffers took ``func`` and ``mbist`` from -67.4 ps to +15.2 ps on the same netlist, for 15 um2
more area, and to +12.9 ps with the R20 fix. The run before the grid change (commit 7e1e885 on
the earlier RTL) ended at +4.4 ps setup and +9.3 ps hold after extraction.

Figures
-------

=====================================  =========  =========  ===========
stage                                  setup WNS  hold WNS   design area
=====================================  =========  =========  ===========
detailed placement (ideal clocks)      +12.9 ps   -11.6 ps   33,158 um2
behind the tree, repaired              +7.2 ps    +10.1 ps
global route, repaired                 +3.3 ps    +10.1 ps
final, extracted                       +9.5 ps    +7.0 ps
=====================================  =========  =========  ===========

The figures are the flow's own (SS for setup, FF for hold, 5% OCV, ``func``; ``mbist`` is the
same, and ``shift`` has 2.18 ns of setup slack and +7.0 ps of hold).

=============================  ==============================================================
item                           value
=============================  ==============================================================
synthesis                      129,457 cells, 33,549 registers
placed                         61.9% of the 53,582 um2 core (cells 22,883, taps 269, macros
                               10,005 um2)
final netlist                  145,020 standard cells (112,476 RVT, 32,544 LVT, no SLVT),
                               36 macros
hold buffers                   about 5,650 behind the tree, 2,900 on the global routes
scan                           16 chains of 2,096 or 2,097 flops, one lockup latch
global route                   no edge over capacity, 19.3% of the tracks used
router markers                 0
equivalence                    final netlist equal to the RTL (scan_en held at 0), 46 s
=============================  ==============================================================
