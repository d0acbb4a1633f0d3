Release 1.5 (signoff-c4-19, views-14, release-1.5)
==================================================

Release 1.5 is commit e1e3a92. It holds the record of run signoff-c4-19 in ``runs/signoff.csv``,
made in a clean clone of d8d49a2. Between the two only documents, run records and the defaults
of ``VIEWS_RUN`` and ``SIGNOFF_RUN`` changed. The layout's final DEF and GDS, which a metal ECO
must start from, have these SHA-256 (the same in the builds of port-eco-1, signoff-c4-19 and the
release clone)::

  da71d7f1995e20e210f233adf68fe7bbffaafb148e522e46b7323bb4bee361c3  build/flow/final/rdo_lane.def
  dd5ade78d2d72dab6fb5f9a2434fcb2decea7a59451bc5dab3d81d19821b9ff3  build/flow/final/rdo_lane.gds

Since release 1.4 (00a4275) only the flow changed: two stages after the ECO balance the port hold
chains again on the routed database (run port-eco-1). Every stage up to the ECO writes release
1.4's database, and nothing of ``rtl/``, ``constraints/`` or ``tb/`` changed. The ``md_`` inputs,
which kept 14.9 ps of setup at SS in release 1.4, now keep 26.5 ps of setup and 26.6 ps of hold,
so the clock tolerance of 25 ps is met in every mode.

The record run
--------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of d8d49a2 beside the project's
folder (run signoff-c4-19, about 57 minutes to the verdict)::

  PASS  lock 3/3, placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7, bench 15/15,
        crossings 9/9, coverage 3/3, equiv 6/6, macros 15/15, lvs 7/7, parasitics 3/3,
        electrical 19/19, slack 63/63, corners 14/14, rtl 6/6, power 4/4, exceptions 3/3,
        gatesim 22/22, constrained 26/26, clocks 24/24, sdc 30/30, routing 6/6, drc 3/3, ir 2/2,
        mutants 2/2, goals 5/5
  N/A   record       32 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks on that build: utilization 63.2%, 16 chains of 2,113 to 2,114 flops, SLVT 0.3% (494
of 146,037), the scan shift through all 16 chains and the four-state reset check of the RTL and
the final netlist, the BIST read path (2,304 of 2,304 pins), the spare check (7 of 7 rules,
farthest site 27.3 um), the flow's final reports (setup +17.5 ps, hold +10.0 ps in ``func`` and
``mbist``) and the constraints in any shell pass, and so does the clock tolerance, with no row in
``signoff/pending``::

  port margins: every group keeps 25 ps of setup and hold in func, mbist, shift PASS

``make views THREADS=8`` in the same clone (run views-14) passed its views and hand-off checks
and failed on the Integration chapter's tables of release 1.4 (146,038 standard cells against
146,037), as it should for a new layout; ``make doc-integration VIEWS_RUN=views-14`` and ``make
doc-port-margins SIGNOFF_RUN=signoff-c4-19`` then wrote them, and both checks passed.
``make shift-power`` on the same layout gave 80.64 mW random and 119.69 mW alternating, as
release 1.4 (run shift-power-4).

Release runs
------------

The release runs were made on 2026-12-26 in one fresh clean clone of e1e3a92 beside the project's
folder, by the release procedure of the Build chapter.

``make signoff THREADS=8`` without ``--record`` (record compared, 56 minutes to its verdict)::

  PASS  lock 3/3, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, bench 15/15,
        crossings 9/9, coverage 3/3, lvs 7/7, equiv 6/6, parasitics 3/3, electrical 19/19,
        slack 63/63, corners 14/14, rtl 6/6, macros 15/15, power 4/4, ir 2/2, gatesim 22/22,
        routing 6/6, exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30, drc 3/3,
        mutants 2/2, goals 5/5
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF and GDS of that build have the SHA-256 above. Our own checks on it pass as in the
record run, the clock tolerance among them (``make signoff`` exit 0)::

  port margins: every group keeps 25 ps of setup and hold in func, mbist, shift PASS

A first start of ``make views`` and ``make checks-final-selftest`` together on that build made
two makes recompute the synthesis stamp at once: one of them failed on it, make deleted the stamp,
and the other began to synthesize again. Both were stopped within a minute, with the ``--release``
run started beside them, before the new synthesis had written a netlist. The stamp was written
again by its own rule, with the same content as the record clone's and a date before the
netlist's, and the synthesis log was copied from the record clone. The final DEF and GDS kept the
SHA-256 above, and no stage ran again in the runs below, which were made one make at a time.

``make views THREADS=6`` on that build (run views-15)::

  views: 0 items failed
  handoff: 3 of 3 files match what sign-off's DRC and LVS read PASS
  views: the pin order table of doc/integration.rst matches the final DEF
  integration tables: 3 tables of doc/integration.rst match the hand-off set PASS
  port margins: the table of doc/integration.rst matches sign-off's timing PASS

``make checks-final-selftest`` on the same build, after the views::

  selftest final_slvt, final_xcheck, final_scan_shift, final_shift_power, final_spares,
           final_spare_reset, final_revision, final_sdc_environment, final_spare_chain,
           final_spare_reach, eco_second_driver, eco_undriven, eco_fixed_output: failed as it should
  13 passed, 0 failed

The release run, on the same build, beside the views::

  signoff run signoff/rdo_lane.toml --release -j 8 --out build/so_release (62 minutes)
  PASS  the same 28 checks, gatesim 22/22, drc 3/3 and mutants 2/2 among them
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI in a fresh clone of e1e3a92 (``.ci/run`` with ``CI=true`` and an empty home, beside the
release sign-off)::

  76 passed in 7.57s
  12 passed, 0 failed            (unit-regressions: the infrastructure tests, 3 seeds each)
  1 passed, 0 failed             (bist_boundary)
  1 passed, 0 failed             (the lane fixes bench)
  44 passed, 0 failed            (checks-selftest)
  equiv: PASS: rdo_lane build/flow/final/rdo_lane.v: equivalent, 2 s to prepare, 71 s to prove
  ci: 43 minutes, exit 0

Worst paths at sign-off
-----------------------

``make worst-paths`` on the sign-off folder of run signoff-c4-19::

  worst setup: func SS, slack +23.2 ps (the same path in mbist SS)
    start    u_inv_engine.g_unit[0].u_unit.g_stage[6].g_c32.u_stage.both_q[27]$_DFF_P_ (clk, rise edge)
    end      u_inv_engine.g_unit[0].u_unit.g_stage[6].g_c32.u_stage.out_taps[68]$_DFF_P_/D (clk, rise edge)
    group    clk
    launch clock arrival     347.3 ps    capture clock arrival   1039.5 ps
    data arrival            1003.8 ps    data required           1027.0 ps
    slack is spent on (ps):
        +741.0  capture edge after launch edge
         -48.8  clock skew (capture 298.5, launch 347.3 ps after the edge)
         -22.0  clock uncertainty
         +39.7  clock reconvergence pessimism
         -30.2  library setup time
        -656.5  data path, 17 cells and wires
                  94.1  u_inv_engine.g_unit[0].u_unit.g_stage[6].g_c32.u_stage.both_q[27]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
                  80.9  _165314_/SN (FAx1_ASAP7_75t_L)
                  67.8  _222672_/CON (FAx1_ASAP7_75t_L)
         +23.2  slack

  worst hold: func FF, slack +9.7 ps (the same path in mbist FF, shift FF)
    start    u_fwd_engine.c32_ctrl[10]$_DFF_P_ (clk, rise edge)
    end      u_fwd_engine.c32_ctrl[3]$_DFF_P_/SI (clk, rise edge)
    group    clk
    launch clock arrival     185.8 ps    capture clock arrival    217.5 ps
    data arrival             218.9 ps    data required            209.2 ps
    slack is spent on (ps):
          +0.0  capture edge after launch edge
         -31.7  clock skew (capture 217.5, launch 185.8 ps after the edge)
          -8.0  clock uncertainty
         +23.3  clock reconvergence pessimism
          -7.0  library hold time
         +33.1  data path, 1 cell and wires
                  33.0  u_fwd_engine.c32_ctrl[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          +9.7  slack

The worst setup path is inside the inverse engine's 32-point stage. On release 1.4's build the same
path read +23.2 ps too (the slack-only run of port-eco-1), behind the ``md_`` inputs. Of its 741
ps, 656.5 go to 17 cells of adders and wires, 48.8 to the capture flop's earlier clock and 30.2 to
the flop's setup time, with 39.7 back from clock reconvergence pessimism. The hold path is the same
scan shift connection in the forward engine as in release 1.4, a QN straight into the next flop's
SI across 32 ps of clock skew.

Changed figures
---------------

Against release 1.4, both from the whole sign-offs of their records (signoff-c4-18 and
signoff-c4-19) and their own checks:

===============================================  =======================  =====================
Figure                                           release 1.4              release 1.5
===============================================  =======================  =====================
setup at SS / hold at FF                         +14.9 / +9.7 ps          +23.2 / +9.7 ps
``clk`` later / earlier, ``func`` and ``mbist``  27.2 / 14.9 ps (missed)  26.6 / 26.5 ps
``clk`` earlier, ``shift``                       56.2 ps                  56.1 ps
``md_`` inputs, setup SS / hold FF / window      14.9 / 27.2 / 42.1 ps    26.5 / 26.6 / 53.1 ps
standard cells / port hold chain cells           146,038 / 1,218          146,037 / 1,217
SLVT cells                                       492                      494
wire length                                      875,446 um               875,551 um
power, workload at TT                            195.106 mW               195.107 mW
===============================================  =======================  =====================

Every other recorded figure, the port skew (24.7 ps), IR drop (0.89 and 1.09%), ``hclk``'s
tolerance (35.3 and 89.5 ps), the hold buffers (2,031), coverage and mutants, is unchanged.

Rebuilt on a new machine
------------------------

On 2026-12-27 the layout was rebuilt from the committed files of 1d9f9b2 on a new machine of the
same kind (run signoff-head-11), with an empty ``build/``. ``make gds THREADS=8`` wrote the final
DEF and GDS with the SHA-256 above, and ``make signoff THREADS=8`` on that build gave::

  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  spares: 7 of 7 rules pass PASS
  port margins: every group keeps 25 ps of setup and hold in func, mbist, shift PASS

CI in a fresh clone of 1d9f9b2 on that machine (``.ci/run`` with ``CI=true`` and an empty home)
ended with ``ci: 44 minutes, exit 0``. ``make views`` and ``make checks-final-selftest`` were not
run again there.
