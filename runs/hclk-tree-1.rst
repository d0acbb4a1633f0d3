Insertion delay of hclk (hclk-tree-1)
=====================================

The mean clock arrival of ``hclk`` at SS fell from 203.5 ps in release 1.1 (views-4) to 161.5 ps
in release 1.2 (views-6), and the Liberty models carry that insertion delay to the chip. We
compared the ``hclk`` trees of the two layouts to find which stages changed and why, and reran
the tree stage and global placement to see whether the figure holds from build to build.

Release 1.1's layout is the build of signoff-c4-14 and release 1.2's that of signoff-c4-15. The
release clones (release-1.1, release-1.2) wrote databases identical to these at every stage, so
each release has one layout. The tree's cells, places and fanouts come from the DEF of the tree
stage and the final DEF, which agree (repair and routing touch no ``hclk`` tree cell), and the
wire lengths from the final DEF's routes. The arrivals come from an OpenROAD session on each
release's hand-off netlist with its SS SPEF and the ``func`` constraints, read as
``flow/clock_arrivals.tcl`` reads them, with the arrival at every pin of the tree. That session
gave the views' means again (203.5 and 161.5 ps).

What changed
------------

Both trees have a BUFx16f root near the pin, one trunk to the register file and five buffer
levels down to every register. The lockup latch of chain 0 hangs on a branch of its own. The 466
registers (the register file and the fabric side of the crossings) did not move. Between the
two layouts at the tree stage a register moved by 2.3 um at the median and 23 um at most, and
their mean place is the same to 0.1 um.

====================================  ===============================  ===============================
Figure                                release 1.1                      release 1.2
====================================  ===============================  ===============================
buffer levels, pin to register        5                                5
buffers                               27                               24
level 1 (root)                        BUFx16f                          BUFx16f
level 2                               BUFx8                            BUFx12f
level 3                               2 BUFx8                          2 BUFx12f
level 4                               2 BUFx12f, 1 BUFx4 (latch)       3 BUFx12f, 1 BUFx8 (latch)
leaves                                19 BUFx8 of 16 to 27 registers,  15 BUFx12f of 22 to 34
                                      1 BUFx4 (latch)                  registers, 1 BUFx12f (latch)
``hclk`` pin                          x = 60.0, y = 0.0 um             x = 60.0, y = 0.0 um
root buffer                           x = 66.3, y = 10.0 um            x = 63.6, y = 1.1 um
pin to root, routed                   16.4 um                          4.8 um
root to level 2, routed               121.1 um                         126.6 um
trunk, pin to leaf inputs, routed     401.7 um                         368.7 um
leaf nets, routed                     507.1 um                         546.9 um
registers, placed at                  x = 119 to 197, y = 62 to 86 um  x = 130 to 195, y = 57 to 87 um
registers at SS: mean, min, max       203.5, 202.0, 204.8 ps           161.5, 159.8, 162.8 ps
lockup latch at SS                    191.7 ps                         152.8 ps
registers at FF: mean (views)         120.2 ps                         100.6 ps
tree stage's own latency estimate     217.4 to 219.1 ps                174.7 to 176.5 ps
====================================  ===============================  ===============================

Delay of each stage at SS along the trunk to the register file, in ps (mean of early and late,
averaged over the buffers of a level on that trunk):

========================================  ==============  ==============  ==========
Stage                                     release 1.1     release 1.2     change
========================================  ==============  ==============  ==========
pin to root input (budget driver, wire)   15.7            9.6             -6.1
root, BUFx16f                             28.5            25.5            -3.0
trunk to level 2                          11.8            14.4            +2.6
level 2                                   42.2 (BUFx8)    29.3 (BUFx12f)  -12.9
wire to level 3                           3.0             3.4             +0.4
level 3                                   35.7 (BUFx8)    23.6 (BUFx12f)  -12.1
wire to level 4                           2.0             1.7             -0.3
level 4                                   25.3 (BUFx12f)  24.1 (BUFx12f)  -1.2
wire to leaves                            2.0             1.7             -0.3
leaves                                    36.2 (BUFx8)    26.8 (BUFx12f)  -9.4
leaf to register                          1.0             1.3             +0.3
mean arrival                              203.5           161.5           -42.0
========================================  ==============  ==============  ==========

The three levels that went from BUFx8 to BUFx12f give 34.4 ps of the 42.0 ps. The root buffer,
placed 10 um up the south band in release 1.1 and next to the pin in release 1.2, gives another
9.1 ps, and the longer first trunk wire takes back 2.6 ps.

Cause
-----

The tree stage's result depends only on the placed database that it starts from. With release
1.1's placed database and release 1.2's scripts it built release 1.1's tree, byte for byte, and
with release 1.2's database and release 1.1's scripts release 1.2's tree. None of release 1.2's
script changes reaches the tree directly. The port hold chains and the SLVT pin flops come in
behind the tree, in repair, and the tree stage reads the constraints with no port tolerance.

The placed databases first differ at global placement. The floorplan and scan swap wrote the same
DEF in both releases. Release 1.2 reads the SLVT LEF from the floorplan on, so its database holds
the SLVT cells, and every stage reads their Liberty. The timing-driven global placement then came
out slightly different, though SLVT cells are barred from the optimizers and none is placed. The
area of its first virtual repair was 311.356 um2 against 311.064 um2 and the final HPWL
660,933 um against 661,917 um. With only one of the two present (release 1.2's database with
release 1.1's scripts, or release 1.1's database with release 1.2's), global placement wrote
release 1.1's DEF exactly.

From there every cell lands a little differently, and the tree builder groups the registers into
leaves and sizes each level by its load. On release 1.2's placement it made 15 larger register
leaves of BUFx12f instead of 19 of BUFx8, and sized the two levels above them up as well. We did
not trace inside the tree builder why so small a change of placement turns that choice.

Stability
---------

The same inputs give the same tree. We reran the tree stage at 4 threads in a separate folder
with release 1.2's scripts (f05f559) on the placed database and chain list of its build, and it
wrote a byte-identical database, DEF and chain order. The same rerun with release 1.1's scripts
(8f00bfb) gave the same result for release 1.1. A rerun of release 1.2's global placement wrote
the same DEF. The two clean builds of each release (signoff-c4-14 and release-1.1, signoff-c4-15
and release-1.2) had identical databases at every stage too, and their tree stages had the input
hash that the release commits' scripts give.

The figure does not hold against a small change of placement, though. We reran global
placement, the scan stitch, legal placement and the tree stage with release 1.2's scripts and
only the placement seed changed (2 and 3 against 1):

============  ======  ===============  ===========================  ===========================
Placement     Levels  Leaves           Registers, mean place        Tree stage's latency
============  ======  ===============  ===========================  ===========================
release 1.1   5       20 (BUFx8)       x = 160.5, y = 74.4 um       217.4 to 219.1 ps
release 1.2   5       16 (BUFx12f)     x = 160.4, y = 74.4 um       174.7 to 176.5 ps
seed 2        4       13 (BUFx12f)     x = 161.9, y = 69.7 um       162.6 to 164.3 ps
seed 3        4       13 (BUFx12f)     x = 146.4, y = 68.0 um       153.4 to 156.5 ps
============  ======  ===============  ===========================  ===========================

The views' mean read 14.8 ps (release 1.1) and 14.1 ps (release 1.2) below the midpoint of the
tree stage's estimate. Four placements of the same netlist thus span about 60 ps of ``hclk``
insertion delay by that estimate, so the chip must take it from the models of each delivered
layout, as the Integration chapter asks.

Not checked
-----------

* The seed layouts were neither repaired nor routed, so their sign-off arrivals were not measured.
  Their figures are the tree stage's own estimate on placement wires.
* The per-stage delays were read at SS only. The FF means are those of the views.
* The ``clk`` tree changed as well (depth 7 to 9 levels against 8 to 11, 1,076 buffers against
  1,116), but its mean at SS moved only from 326.3 to 326.9 ps, and it was not broken down.
* The ``hclk`` registers are placed near the middle of the die (the table above), not in the
  south band where the Specification's floorplan puts the register file. That holds in both
  releases and in both seeds, and it sets the 120 to 130 um trunk. It was left as it is.
