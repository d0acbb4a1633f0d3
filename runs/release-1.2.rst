Release 1.2 (release-1.2, views-7)
==================================

Release 1.2 is commit f05f559. It holds the record of run signoff-c4-15 in ``runs/signoff.csv``,
made in a clean clone of 783898e. Between the two, ``rtl/``, ``constraints/`` and ``tb/`` did not
change, nor any stage script or setting of ``flow/``. Two scripts of ``flow/`` that only read the
built layout did: ``flow/handoff_sdc.tcl`` now writes ``set port_tolerance 0`` into the hand-off
SDC (design review R39), and ``flow/shift_power.tcl`` takes the activity from
``FLOW_SHIFT_ACTIVITY``. The Build chapter's rule now says so.

Since release 1.1 (8f00bfb) the layout closes every port path with 25 ps in hand on both sides,
so that the chip's clock may arrive 25 ps earlier or later at ``clk`` and ``hclk``: repair reads
the budgets with the tolerance, the budgeted inputs get SLVT hold chains that the ECO balances
by swapping chain cells to LVT, and the ``md_`` pin flops are SLVT SDFHx2 (runs port-paths-1,
tolerance-a1, tolerance-a2). ``make check-port-tolerance`` holds the Port margins table to 25 ps,
and ``make shift-power`` prices scan shift (run shift-power-1).

The release runs were made on 2026-12-25 in one fresh clean clone of f05f559, by the release
procedure of the Build chapter: ``make signoff THREADS=8`` without ``--record``, ``make views
THREADS=6`` beside it once the flow had written the final views, then on the same build
``make checks-final-selftest`` beside ``signoff run signoff/rdo_lane.toml --release -j 8 --out
build/so_release``::

  make signoff (record compared, 51 minutes, exit 0)
  PASS  lock 3/3, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, bench 15/15,
        crossings 9/9, coverage 3/3, lvs 7/7, equiv 6/6, macros 15/15, parasitics 3/3,
        electrical 19/19, corners 14/14, slack 63/63, power 4/4, rtl 6/6, ir 2/2, gatesim 22/22,
        routing 6/6, exceptions 3/3, clocks 24/24, constrained 26/26, sdc 30/30, drc 3/3,
        mutants 2/2, goals 5/5
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks on that build passed: utilization 62.4%, 16 chains of 2,113 to 2,114 flops, SLVT
0.3% (421 of 141,991), the scan shift through all 16 chains and the four-state reset check of the
final netlist, the BIST read path (2,304 of 2,304 pins), and the clock tolerance::

  port margins: every group keeps 25 ps of setup and hold in func, mbist, shift PASS

``make checks-final-selftest`` passed on the same build, the shift power's case among them::

  slvt share     33.5% (47611 SLVT of 141991 standard cells ...) FAIL
                                                selftest final_slvt: failed as it should
  coef_valid unknown at 15000 (hclk)            selftest final_xcheck: failed as it should
  scan: \u_inv_feed.last_row_valid$_SDFFE_PP0P_ takes SI from 1'b0 in place of hold14216
        (182 of 363 scan flops behind hold buffers)
      chain 8: 2114 flops, 2131 bits checked, 1054 wrong
                                                selftest final_scan_shift: failed as it should
  shift power: 153371 of 153362 drivers have no parasitics in .../bare.spef
                                                selftest final_shift_power: failed as it should
  4 passed, 0 failed

The views::

  make views (run views-7): views: 0 items failed
              views: the pin order table of doc/integration.rst matches the final DEF
              integration tables: 3 tables of doc/integration.rst match the hand-off set PASS
              port margins: the table of doc/integration.rst matches sign-off's timing PASS

The release run::

  signoff run signoff/rdo_lane.toml --release (44 minutes)
  PASS  the same 28 checks with the same figures, gatesim 22/22 among them
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Changed figures against release 1.1, all from whole sign-offs of the release builds:

=============================================  ======================  ======================
Figure                                         release 1.1             release 1.2
=============================================  ======================  ======================
``clk`` later / earlier, ``func`` and ``mbist``  15.4 / 9.5 ps           28.0 / 30.5 ps
``hclk`` later / earlier                       8.7 / 99.2 ps           40.7 / 97.6 ps
``md_`` inputs, setup SS / hold FF             9.5 / 15.4 ps           30.5 / 28.0 ps
``res_`` inputs                                66.3 / 23.6 ps          75.7 / 39.7 ps
``coef_ready``                                 16.5 / 41.9 ps          43.4 / 40.4 ps
AHB inputs                                     967.8 / 8.7 ps          989.3 / 40.7 ps
setup at SS / hold at FF                       +9.5 / +8.7 ps          +23.1 / +7.1 ps
port skew at SS, ``clk``                       21.2 ps                 19.9 ps
power at TT, workload                          195.72 mW               195.46 mW
static IR, VDD / VSS                           0.90 / 1.10%            0.90 / 1.09%
standard cells routed                          142,283                 141,991
hold buffers and hold chain cells              2,627                   1,609 and 1,126
SLVT cells                                     0                       421
utilization at placement                       62.8%                   62.4%
wire length                                    876,992 um              868,109 um
``hclk`` mean arrival at SS                    203.5 ps                161.5 ps
shift power, random / alternating              80.50 / 119.28 mW       80.08 / 118.45 mW
=============================================  ======================  ======================

Not run: DRC and LVS on the hand-off folder (sign-off's DRC and LVS read the flow's GDS), and a
gate simulation of a shift pattern.
