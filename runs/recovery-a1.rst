Hold-buffer recovery, attempt 1 (recovery-a1)
=============================================

Run overhead-1 measured the release build: 8,838 hold buffers in 148,748 routed standard cells,
6,941 of them on scan paths. Those sat where a chain passed from one branch of the clock tree to
another (3,463 of 4,796 such pairs buffered, against 5 of 21,537 pairs under one leaf buffer),
because the chains were stitched after placement along strips of the core and changed leaf every
few flops. A shift path is a flop's QN straight into the next SI, so any later clock at the
second flop is a hold miss. The rest were about 590 buffers in front of the macros, 450 at ports
and 785 at flop inputs.

The attempt changes three things in the flow and nothing in ``rtl/``, ``constraints/`` or
``tb/``:

* The tree stage restitches each chain once the tree stands (``flow/restitch.tcl``). A chain keeps
  its flops, ends and lockup latch, and its flops are ordered by the leaf net of their clock, the
  leaves along the same strips as before. The stage reported ``restitch: 16 chains over 1332 leaf
  groups, 1316 shift paths from one clock net to another``.
* Hold is repaired to 6 ps over the hold uncertainty in place of 10 ps, the margin that run
  correlation-1 justifies.
* Every timing session reads gates as sign-off does and the port budgets from sign-off's
  reference register (run correlation-1), so repair and the ECO see sign-off's worst paths.

The flow ran from an empty build folder in 6 min 50 s on 4 threads, with no router marker and no
overflow. Our own checks on the result passed: floorplan (62.4%), route 7 of 7, the scan shift
through all 16 restitched chains of the final netlist (16 of 16, 0 bits wrong), the four-state
reset check of the RTL and the final netlist, SLVT 0% and the BIST read path (2,304 of 2,304).
``signoff run --only slack,electrical,clocks`` on the same build (folder ``so_a1``) gave slack 63
of 63 and electrical 19 of 19, with setup +18.1 ps at SS and hold +9.0 ps at FF in ``func``.

=================================  ============================  ====================
figure                             release build (signoff-c4-9)  attempt 1
=================================  ============================  ====================
hold buffers in the final netlist  8,838                         2,763
inserted behind the tree           6,016                         1,710
inserted on the global routes      2,843                         1,049
routed standard cells              148,748                       141,935
placed standard cells              139,045                       138,165
utilization at placement           62.6%                         62.4%
flow setup at SS, final report     +5.9 ps (ECO read +22.6)      +16.1 ps (ECO +16.1)
flow hold at FF, final report      +7.7 ps                       +10.2 ps
sign-off setup at SS, ``func``     +19.1 ps                      +18.1 ps
sign-off hold at FF, ``func``      +8.0 ps                       +9.0 ps
=================================  ============================  ====================

The first whole sign-off of the attempt (run signoff-c4-10, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone of 5571810) passed 27 checks and failed one::

  FAIL  clocks       21 of 24 items passed, 2425 s
        fail slew/func/TT: 138.12 ps (at most 60), scan_lockup_0/CLK; 1 of 33834 pins over
  SIGNOFF FAIL rdo_lane (not signed off): 27 passed; failed: clocks

The restitch had moved chain 0's lockup latch beside the first ``clk`` flop and joined its clock
pin to the leaf of the last ``hclk`` flop, across the core. Joined to that leaf but placed beside
the last ``hclk`` flop, the latch left its own leaf buffer driving nothing. The latch now keeps the
place and leaf that the tree gave it, and only its data pins follow the new order; the buffers
that placement had put on old shift wires and that the new order leaves without a load (5) are
removed. The layout then read +15.3 ps setup and +4.5 ps hold in the flow (the worst hold end is
``hready`` into its register), with the latch's clock slew at 25 ps at SS, and no cell without a
load. The table above is of the first layout, signoff-c4-10's; the whole sign-off of the mended
layout is run signoff-c4-11.

The whole sign-off of the mended layout (run signoff-c4-11, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone of 9d5f79f) passed 27 checks, among them slack 63 of 63
(setup +15.9 ps at SS, hold +3.3 ps at FF), clocks 24 of 24 and our own checks, and failed one::

  FAIL  gatesim      11 of 22 items passed, 2418 s
        fail final/test=workload: fails from seed3: BENCH FAIL, after: ERROR cycle 54486
        (40373.876 ns): 4 reads of a two-port macro word in the cycle it was written, the first in
        rdo_lane_tb.dut.u_u_resbuf.g_bank[1].u_sram.u_macro, word 121 at 2000
  SIGNOFF FAIL rdo_lane (not signed off): 27 passed; failed: gatesim

The design is not at fault: the final netlist started from random values (seed 3) read and wrote
one word of a macro 2 ns in, before the reset had cleared the collar's request flops, after one
idle edge had already armed the models' count. The models now arm it after eight idle read edges
in a row (a25d787), which a reset of the specified length gives. With them, ``signoff run --only
gatesim`` on the same layout (rebuilt from 9d5f79f, folder ``so_gs2``) passed 22 of 22, and the
inverted early-flag clear, built without assertions, still fails ``+test=gap`` with the same 16
reads (the first at 50,498,000 ps) and ``BENCH FAIL``. The record that signoff-c4-11
wrote is not committed, since that run did not pass, and the clean-clone sign-off of this
attempt is still to be made. Its power was 288.1 mW on the workload at TT.

The hold buffers fell by 69%, below the goal of half the release's count (4,419). The placed
design changed a little too (880 fewer cells), because the placement stage's repair now times
gates as sign-off does. Power is not recovered by this: overhead-1 put the hold buffers at 0.2% of
the workload's power. The power goal of 5% below 288.7 mW needs clock gating of registers that
hold their value, which overhead-1 prices at up to 8 mW for the enable flops alone and 13.7 mW
more in plain registers that need new enables in the RTL. That is left for a later attempt.

No reviewer was asked before this attempt, because it changes neither the clock structure nor
the RTL: the chains keep their members, ends and lockup latch, and the scan shift simulation
of the final netlist covers the new order.

On the build of signoff-c4-11, ``make overhead`` and ``make correlation`` wrote the tables in
``runs/recovery-a1/`` (generated by ``scripts/overhead_table.py``, ``flow/clock_structure.tcl`` and
``scripts/correlate.py``). The hold buffers by cause, against overhead-1::

  cause        release build  attempt 1
  scan                 6,941        701
  port                   451        539
  macro input             34         26
  other                1,412      1,529
  total                8,838      2,795

  scan pairs across clock branches: 4,796 (3,463 buffered) before, 517 (341 buffered) now

The flow's final report against sign-off on its 200 worst ends of each side: setup on register
paths 5.0 ps pessimistic (median), ports 1.1 ps pessimistic, hold within 0.7 ps (p90) on
register paths and up to 3.6 ps better than sign-off on macro writes (87 of the 200 hold ends),
so the 6 ps hold margin holds, with sign-off's worst hold end at +3.3 ps.

The clean-clone sign-off of this attempt (run signoff-c4-12, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone of fe695b2) passed::

  SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +15.9 ps at SS, hold +3.3 ps at FF, 288.09 mW, clocks 24 of 24, gate simulation 22
of 22 and our own checks passing. Its record is not committed, because attempt 2
(run recovery-a2) followed before a release.
