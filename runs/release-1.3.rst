Release 1.3 (release-1.3, views-10)
===================================

Release 1.3 is commit f22a4a0. It holds the record of run signoff-c4-17 in ``runs/signoff.csv``,
made in a clean clone of 1bbb79d. Between the two only documents, run records and the trial's
patch and record changed. The layout's final DEF and GDS, which a metal ECO must start from, have
these SHA-256 (the same in the builds of signoff-c4-17, the working checkout and the release
clone)::

  433f8f15b418112df6f527b02d9e8b5d533977ce14eee6679c4984191b7fbed0  build/flow/final/rdo_lane.def
  b8bd7bca1408815f0ffb90e6315a9552a1842d061305199004874cd022750082  build/flow/final/rdo_lane.gds

Since release 1.2 (f05f559) the lane carries 122 clusters of spare cells and a metal-programmable
revision in ID[7:0], and ``make eco-metal`` makes a metal-only fix from a patch (runs spares-a1,
spares-a2, metal-trial-1). The constraints no longer read the environment, the hand-off GDS and
netlists are checked against what DRC and LVS read, and the release records name their worst
paths.

Release runs
------------

The release runs were made on 2026-12-25 in one fresh clean clone of f22a4a0, by the release
procedure of the Build chapter. While its sign-off ran, the clone was brought forward to 3682637,
which changes only documents, run records and one pattern of the final self-test (see below).

``make signoff THREADS=8`` without ``--record`` (record compared, 49 minutes to its verdict)::

  PASS  lock 3/3, size 2/2, placement 4/4, structure 7/7, grid 7/7, design 14/14, bench 15/15,
        coverage 3/3, lvs 7/7, crossings 9/9, equiv 6/6, rtl 6/6, macros 15/15, parasitics 3/3,
        electrical 19/19, slack 63/63, corners 14/14, power 4/4, gatesim 22/22, routing 6/6,
        exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30, ir 2/2, drc 3/3, mutants 2/2,
        goals 5/5
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF and GDS of that build have the SHA-256 above. ``make views THREADS=6`` beside it
(run views-10)::

  views: 0 items failed
  handoff: 3 of 3 files match what sign-off's DRC and LVS read PASS
  views: the pin order table of doc/integration.rst matches the final DEF
  integration tables: 3 tables of doc/integration.rst match the hand-off set PASS
  port margins: the table of doc/integration.rst matches sign-off's timing PASS

``make checks-final-selftest`` on the same build failed twice on patterns of its own, not on a
check: the spare case expected the spare check's message from before the tie levels were
checked (fixed in 3682637), and the revision case's apostrophe broke the shell's quoting
(fixed in e7db445). Each time the check itself failed as it should. With both fixes::

  selftest final_slvt, final_xcheck, final_scan_shift, final_shift_power, final_spares,
           final_spare_reset, final_revision, final_sdc_environment: failed as it should
  8 passed, 0 failed

Our own checks on that build passed (``make signoff`` exit 0): utilization 63.2%, 16 chains of
2,113 to 2,114 flops, SLVT 0.3% (433 of 144,352), the scan shift through all 16 chains and the
four-state reset check of the final netlist, the BIST read path (2,304 of 2,304 pins), the spare
check (7 of 7 rules), the constraints in any shell, and the clock tolerance::

  port margins: every group keeps 25 ps of setup and hold in func, mbist, shift PASS

The release run, on the same build::

  signoff run signoff/rdo_lane.toml --release -j 8 --out build/so_release (42 minutes)
  PASS  the same 28 checks, gatesim 22/22, drc 3/3 and mutants 2/2 among them
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths at sign-off
-----------------------

``make worst-paths`` on the sign-off folder of run signoff-c4-17, the record of release 1.3::

  worst setup: func SS, slack +21.8 ps (the same path in mbist SS)
    start    u_sequencer.entry_seq[4]$_DFFE_PP_ (clk, rise edge)
    end      u_sequencer.release_count[8]$_SDFFE_PP0P_/D (clk, rise edge)
    launch clock arrival     354.9 ps    capture clock arrival   1044.9 ps
    data arrival            1016.8 ps    data required           1038.7 ps
    slack is spent on (ps):
        +741.0  capture edge after launch edge
         -51.0  clock skew (capture 303.9, launch 354.9 ps after the edge)
         -22.0  clock uncertainty
         +43.8  clock reconvergence pessimism
         -28.0  library setup time
        -661.9  data path, 18 cells and wires
        +21.8  slack

  worst hold: func FF, slack +9.3 ps (the same path in mbist FF, shift FF)
    start    u_inv_engine.pair_constants[316]$_DFF_P_ (clk, rise edge)
    end      u_inv_engine.g_unit[0].u_unit.g_stage[2].g_rot.u_stage.u_pair.sum[50]$_DFF_P_/SI
    launch clock arrival     186.9 ps    capture clock arrival    218.2 ps
    data arrival             214.7 ps    data required            205.4 ps
    slack is spent on (ps):
         -31.3  clock skew (capture 218.2, launch 186.9 ps after the edge)
          -8.0  clock uncertainty
         +30.6  clock reconvergence pessimism
          -9.8  library hold time
         +27.8  data path, 1 cell and wires
         +9.3  slack

The setup path is the sequencer's release count, 18 cells from an entry register, launched 51 ps
after its capture register is clocked, of which reconvergence gives 44 ps back. Release 1.2's
worst setup path was in the forward engine at +23.1 ps. The hold path is a scan shift connection
in the inverse engine, a QN straight into the next flop's SI across 31 ps of clock skew.

Changed figures
---------------

Against release 1.2, both from the whole sign-offs of their records (signoff-c4-15 and
signoff-c4-17) and their own checks:

===============================================  ======================  ======================
Figure                                           release 1.2             release 1.3
===============================================  ======================  ======================
spare clusters, spare area                       none                    122, 378.9 um2 (1.56%)
farthest site from a spare flop                  none                    27.0 um
ID                                               0x5244_4F01 (constant)  0x5244_4F01 (ID[7:0]
                                                                         in metal)
``clk`` later / earlier, every mode but shift    28.0 / 30.5 ps          28.4 / 27.7 ps
``hclk`` later / earlier                         40.7 / 97.6 ps          39.0 / 95.7 ps
``md_`` inputs, setup SS / hold FF               30.5 / 28.0 ps          27.7 / 28.4 ps
``res_`` inputs                                  75.7 / 39.7 ps          83.2 / 35.0 ps
``coef_ready``                                   43.4 / 40.4 ps          48.7 / 41.0 ps
AHB inputs                                       989.3 / 40.7 ps         961.8 / 39.0 ps
setup at SS / hold at FF                         +23.1 / +7.1 ps         +21.8 / +9.3 ps
``clk`` port skew at SS, ``func`` and ``mbist``  19.9 ps                 6.5 ps
``clk`` port skew at SS, ``shift``               22.8 ps                 35.5 ps
power at TT, workload                            195.46 mW               196.45 mW
static IR, VDD / VSS                             0.90 / 1.09%            0.90 / 1.09%
standard cells routed                            141,991                 144,352
hold buffers and hold chain cells                1,609 and 1,126         1,512 and 1,084
SLVT cells                                       421                     433
utilization at placement                         62.4%                   63.2% (62.4% without
                                                                         spares)
wire length                                      868,109 um              867,717 um
``hclk`` mean arrival at SS                      161.5 ps                155.9 ps
===============================================  ======================  ======================

The port skew rows are sign-off's ``clocks`` items for ``clk`` at SS, the largest distance of a
port register's clock arrival from the mean (at most 37.05 ps in ``func`` and ``mbist``, 250 ps
in ``shift``). Sign-off's port skew figure is the largest over every mode, so it is the ``shift``
row.

Not run on release 1.3: shift power (the figure is release 1.2's), a gate simulation of a shift
pattern.
