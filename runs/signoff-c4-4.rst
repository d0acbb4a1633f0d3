Whole sign-off of route-c4-4 (signoff-c4-4)
===========================================

``signoff run signoff/rdo_lane.toml -j 6 --record`` ran on the layout of run route-c4-4
(commit ed86aec, built by ``make gds`` in a clean clone), in 58 minutes while CI ran beside it,
and ``--record`` wrote ``runs/signoff.csv`` with the run's 32 main figures, which later runs
are held to.

::

  PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, grid 7/7, design 14/14, equiv 6/6,
        lvs 7/7, parasitics 3/3, electrical 19/19, slack 63/63, corners 14/14, rtl 6/6,
        crossings 9/9, bench 14/14, coverage 3/3, power 4/4, macros 15/15, ir 2/2,
        gatesim 20/20, routing 6/6, drc 3/3, mutants 2/2, exceptions 3/3, constrained 26/26,
        sdc 30/30
  FAIL  clocks       22 of 24 items passed
          fail port_skew/func/SS/clk: 0.038284 ns (at most 0.03705),
               u_fwd_transpose.request_write_sample[48]$_DFF_P_/CLK at 0.3589, mean 0.3206;
               2 of 379 port registers over
          fail port_skew/mbist/SS/clk: (the same)
  OPEN  goals        2 of 3 items passed (interval_32x32_dct 280.5, at most 270, listed)
  N/A   record       32 figures were written to runs/signoff.csv, not compared
  N/A   frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rdo_lane (not signed off): 26 passed; failed: clocks; open: goals

=============================  ============================================================
figure                         value
=============================  ============================================================
setup at SS                    +2.9 ps (``md_threshold[7]`` into its pin flop)
hold at FF                     +5.3 ps (``hwdata[1]`` into ``u_regfile.wdata_q[1]``)
power, workload at TT          288.3 mW
static IR                      1.58% VDD, 1.77% VSS (the macros' power is an estimate)
gate simulation                every sign-off run on the synthesized and the final netlist,
                               from three random starts and from all ones
mutants                        90% caught (27 of 30), control 85%
coverage                       99.6% of lines, 98.4% of branches
DRC                            258 rules on 116 of 580 windows, only classes that stock
                               blocks break too
=============================  ============================================================

The gated scan outputs cured the four chain ends of signoff-c4-3, and the port skew now fails
on the other end of two chains. With ``scan_en`` held at 0 the scan input pin of a scan flop is
still timed, so the flop that starts each chain is a port register of ``scan_in``, and two of
them lie on gated branches that arrive 38.3 ps after the port registers' mean, 1.2 ps over the
limit. Both items stand in ``signoff/pending``. Gating ``scan_in`` with ``scan_en`` in the scan
stage, as for the outputs, would take the chain starts off the port registers.

Our own checks then ran on the same build (``make -k checks``) and all passed: floorplan
(61.8%, outline, halos, pin sides, orientation, layers, 16 chains of 2,096 or 2,097 flops,
every scan flop on a chain), SLVT 0%, the scan shift simulation through all 16 chains with the
gated outputs (none of the 2,114 or 2,115 bits of each chain wrong), the four-state reset
check on the RTL and on the placed netlist (8 of 8 each), and the route check (no router
marker, no negative slack).
