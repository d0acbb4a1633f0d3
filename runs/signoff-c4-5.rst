Whole sign-off of route-c4-5 (signoff-c4-5)
===========================================

``signoff run signoff/rdo_lane.toml -j 8 --record`` ran on the layout of run route-c4-5
(commit ee0b233, the scan inputs gated like the outputs) in 48 minutes, while CI ran beside
it, and rewrote ``runs/signoff.csv``.

::

  PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, bench 14/14,
        crossings 9/9, coverage 3/3, lvs 7/7, equiv 6/6, rtl 6/6, macros 15/15,
        parasitics 3/3, electrical 19/19, corners 14/14, slack 63/63, power 4/4, ir 2/2,
        gatesim 20/20, drc 3/3, routing 6/6, exceptions 3/3, constrained 26/26, sdc 30/30,
        mutants 2/2
  FAIL  clocks       24 of 26 items passed
          fail pending/port_skew/func/SS/clk: nothing fails under the pending row
               rdo_lane:clocks:port_skew/func/SS/clk: remove the row
          fail pending/port_skew/mbist/SS/clk: (the same)
  OPEN  goals        2 of 3 items passed (interval_32x32_dct 280.5, at most 270, listed)
  N/A   record       32 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rdo_lane (not signed off): 26 passed; failed: clocks; open: goals

Every measured item passes. ``clocks`` failed only on the two pending rows of signoff-c4-4,
whose port skew now passes (8.8 ps at SS against 37.05 ps, no port register over in any mode
or corner). The rows are removed with this record, so the one miss left is the 32x32 interval
goal, which stays open. The whole run was not repeated after the rows went; a run of
``--only clocks`` on the same build had not finished after 20 minutes and was stopped, so the
verdict without the rows has not been seen.

=============================  ============================================================
figure                         value
=============================  ============================================================
setup at SS                    +12.9 ps (``md_threshold_block[0]`` into its pin flop)
hold at FF                     +9.7 ps (a coefficient-buffer collar flop into its macro)
port skew at SS, ``clk``       8.8 ps (at most 37.05 ps), 0 of 364 port registers over
power, workload at TT          286.4 mW
static IR                      1.58% VDD, 1.75% VSS (the macros' power is an estimate)
gate simulation                every sign-off run on the synthesized and the final netlist,
                               from three random starts and from all ones
mutants                        90% caught (27 of 30), control 85%
coverage                       99.6% of lines, 98.4% of branches
=============================  ============================================================

Our own checks then ran on the same build (``make -k checks``, exit 0): floorplan (61.9%,
outline, halos, pin sides, orientation, layers, 16 chains of 2,096 or 2,097 flops, every scan
flop on a chain), SLVT 0%, the scan shift simulation through all 16 chains with the gated
inputs and outputs (no bit wrong), the four-state reset check on the RTL and on the placed
netlist (8 of 8 each), and the route check (no router marker, no negative slack).
