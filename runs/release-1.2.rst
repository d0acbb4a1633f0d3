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

===============================================  ======================  ======================
Figure                                           release 1.1             release 1.2
===============================================  ======================  ======================
``clk`` later / earlier, ``func`` and ``mbist``  15.4 / 9.5 ps           28.0 / 30.5 ps
``hclk`` later / earlier                         8.7 / 99.2 ps           40.7 / 97.6 ps
``md_`` inputs, setup SS / hold FF               9.5 / 15.4 ps           30.5 / 28.0 ps
``res_`` inputs                                  66.3 / 23.6 ps          75.7 / 39.7 ps
``coef_ready``                                   16.5 / 41.9 ps          43.4 / 40.4 ps
AHB inputs                                       967.8 / 8.7 ps          989.3 / 40.7 ps
setup at SS / hold at FF                         +9.5 / +8.7 ps          +23.1 / +7.1 ps
``clk`` port skew at SS, ``func`` and ``mbist``  21.2 ps                 19.9 ps
``clk`` port skew at SS, ``shift``               34.9 ps                 22.8 ps
power at TT, workload                            195.72 mW               195.46 mW
static IR, VDD / VSS                             0.90 / 1.10%            0.90 / 1.09%
standard cells routed                            142,283                 141,991
hold buffers and hold chain cells                2,627                   1,609 and 1,126
SLVT cells                                       0                       421
utilization at placement                         62.8%                   62.4%
wire length                                      876,992 um              868,109 um
``hclk`` mean arrival at SS                      203.5 ps                161.5 ps
shift power, random / alternating                80.50 / 119.28 mW       80.08 / 118.45 mW
===============================================  ======================  ======================

The two port skew rows are sign-off's ``clocks`` items for ``clk`` at SS in runs release-1.1 and
release-1.2: the largest distance of a port register's clock arrival from the mean, over 364
registers in ``func`` and ``mbist`` (at most 37.05 ps) and 394 in ``shift`` (at most 250 ps).
Sign-off's port skew figure is the largest item of every mode and corner, so it is the ``shift``
row. Run signoff-c4-15 reads the same 19.9 and 22.8 ps.

Not run: DRC and LVS on the hand-off folder (sign-off's DRC and LVS read the flow's GDS), and a
gate simulation of a shift pattern.

Worst paths at sign-off
-----------------------

These are the worst setup and hold paths of run signoff-c4-15, the record of release 1.2, as
``python3 scripts/worst_paths.py FOLDER`` excerpts them from the sign-off folder of that run
(``build/signoff/rdo_lane`` in its clone). The two sign-off folders of run release-1.2 give the
same excerpt::

  worst setup: func SS, slack +23.1 ps (the same path in mbist SS)
    start    u_fwd_engine.g_unit[0].u_unit.g_stage[6].g_rot2.u_stage.u_pair1.p1_neg$_DFF_P_ (clk, rise edge)
    end      u_fwd_engine.g_unit[0].u_unit.g_stage[6].g_rot2.u_stage.exact_q[105]$_DFF_P_/D (clk, rise edge)
    group    clk
    launch clock arrival     346.3 ps    capture clock arrival   1036.5 ps
    data arrival            1002.5 ps    data required           1025.6 ps
    slack is spent on (ps):
        +741.0  capture edge after launch edge
         -50.8  clock skew (capture 295.5, launch 346.3 ps after the edge)
         -22.0  clock uncertainty
         +40.2  clock reconvergence pessimism
         -29.0  library setup time
        -656.2  data path, 13 cells and wires
                 102.6  _221898_/SN (FAx1_ASAP7_75t_L)
                  74.2  u_fwd_engine.g_unit[0].u_unit.g_stage[6].g_rot2.u_stage.u_pair1.p1_neg$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
                  70.9  _221911_/Y (AO32x1_ASAP7_75t_R)
         +23.1  slack

  worst hold: func FF, slack +7.1 ps (the same path in mbist FF, shift FF)
    start    u_input.stage_slot$_DFF_P_ (clk, rise edge)
    end      u_input.decoded[18]$_DFFE_PP_/SI (clk, rise edge)
    group    clk
    launch clock arrival     187.1 ps    capture clock arrival    216.6 ps
    data arrival             216.7 ps    data required            209.6 ps
    slack is spent on (ps):
          +0.0  capture edge after launch edge
         -29.5  clock skew (capture 216.6, launch 187.1 ps after the edge)
          -8.0  clock uncertainty
         +24.3  clock reconvergence pessimism
          -9.3  library hold time
         +29.6  data path, 1 cell and wires
                  29.2  u_input.stage_slot$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
          +7.1  slack

The setup path is the second stage of a forward-engine rotation, from the sign flop ``p1_neg``
through the 4:2 compressor and the carry-propagate add into ``exact_q``, and its 13 cells and
their wires take 656.2 ps, mostly full adders and AO gates. Its capture clock arrives 50.8 ps
early on the derated tree, but reconvergence pessimism removal gives 40.2 ps of that back, so the
clocks cost 10.6 ps and uncertainty and setup time 51.0 ps. The hold path is a scan shift
connection in the input unit, one flop's output straight into the next flop's ``SI`` pin (timed
with the same slack in every mode), whose 29.6 ps from clock to ``SI`` pays for 5.2 ps of skew
after the same credit, 8.0 ps of uncertainty and 9.3 ps of hold time.
