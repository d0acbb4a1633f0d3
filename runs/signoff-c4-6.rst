Whole sign-off from a clean clone, without the stale rows (signoff-c4-6)
========================================================================

``make signoff THREADS=6`` ran in a clean clone of commit 5cfa769, which has the layout of
route-c4-5 unchanged (the RTL, constraints and flow of ee0b233) and the new limit on the die
area. It rebuilt the lane from synthesis to GDS, ran ``signoff run signoff/rdo_lane.toml -j 6``
and then our own checks, in 78 minutes with exit 0. It was run without ``--record``, and the
record check compared every figure with ``runs/signoff.csv`` of signoff-c4-5.

::

  PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, crossings 9/9,
        coverage 3/3, lvs 7/7, bench 14/14, equiv 6/6, power 4/4, rtl 6/6, electrical 19/19,
        parasitics 3/3, corners 14/14, slack 63/63, ir 2/2, macros 15/15, routing 6/6,
        gatesim 20/20, drc 3/3, mutants 2/2, exceptions 3/3, clocks 24/24, constrained 26/26,
        sdc 30/30, record 34/34
  OPEN  goals        4 of 5 items passed
          fail interval_32x32_dct: 280.5 (at most 270) [open: listed in signoff/pending]
  SIGNOFF OPEN rdo_lane (not signed off): 28 passed; open: goals; not applicable: frozen,
        antenna, rebuilt, levels, faults

This settles the verdict that signoff-c4-5 left unseen: without the two stale port-skew rows
the lane is SIGNOFF OPEN, with the 32x32 interval goal as its only open item. The new goal on
``die_area_um2`` passes (54,813 um2). Every figure equals signoff-c4-5's (setup +12.9 ps at SS,
hold +9.7 ps at FF, 286.4 mW, 129,421 cells), since the rebuild gave the same layout.

Our own checks on the same build (``make -k checks``) all passed: floorplan (61.9%, outline,
halos, pin sides, orientation, layers, 16 chains of 2,096 or 2,097 flops, every scan flop on a
chain), SLVT 0%, the scan shift simulation (16 of 16 chains, no bit wrong), the four-state reset
check on the RTL and the placed netlist (8 of 8 each), the route check (7 of 7, no router
marker) and the new BIST read-path check (2,304 of 2,304 read-data pins of 36 macros straight
into their capture flops).

The column release of run interval-32x32-a1 came after this run and is not in it.
