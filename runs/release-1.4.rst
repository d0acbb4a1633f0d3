Release 1.4 (signoff-c4-18, views-12, release-1.4)
==================================================

Release 1.4 is commit 00a4275. It holds the record of run signoff-c4-18 in ``runs/signoff.csv``,
made in a clean clone of 35470e1. Between the two only documents, run records, unit tests, our
own checks' scripts and self-test cases, and make targets that no stage uses changed. The layout's
final DEF and GDS, which a metal ECO must start from, have these SHA-256 (the same in the builds
of signoff-c4-18, the working checkout and the release clone)::

  932598d096e94008e8fcb9e39f7ee7cf7ebe1c85f337b8997a1d9c4265759166  build/flow/final/rdo_lane.def
  8f4a28e46188f15019450e7c303ac19602343fc2d82537300655d453dbbc1d8e  build/flow/final/rdo_lane.gds

Since release 1.3 (f22a4a0) the RTL mends five faults and the mode constraints time the
``bist_mode`` register's own paths (run lane-fixes-1), in one new layout run of the same outline.
The flow's port hold chains accept an inverter at the pin, which setup repair left at
``res_valid`` in this layout. One target is not met: the clock tolerance at the ``md_`` inputs
(below).

The record run
--------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 35470e1 (run signoff-c4-18,
about 55 minutes to the verdict). The clone lay outside the project's folder, so the lock had
nothing to compare there::

  PASS  size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, bench 15/15, coverage 3/3,
        equiv 6/6, lvs 7/7, crossings 9/9, rtl 6/6, parasitics 3/3, electrical 19/19, slack 63/63,
        corners 14/14, macros 15/15, power 4/4, ir 2/2, gatesim 22/22, exceptions 3/3,
        clocks 24/24, constrained 26/26, sdc 30/30, routing 6/6, drc 3/3, mutants 2/2, goals 5/5
  N/A   record       32 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rdo_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Our own checks on that build: utilization 63.2%, 16 chains of 2,113 to 2,114 flops, SLVT 0.3% (492
of 146,038), the scan shift through all 16 chains and the four-state reset check of the RTL and the
final netlist, the BIST read path (2,304 of 2,304 pins), the spare check (7 of 7 rules, farthest
site 27.3 um) and the constraints in any shell pass. The clock tolerance does not::

  port margins: func md_ inputs setup at SS 14.9 ps is under the tolerance of 25 ps FAIL
  port margins: mbist md_ inputs setup at SS 14.9 ps is under the tolerance of 25 ps FAIL

It now stands in ``signoff/pending`` as ``port-tolerance``, which the check reads.

Sign-off now times the ``bist_mode`` register's paths in ``func`` and ``mbist`` with no exception
on them (9 exceptions against 10), so its worst slack in those modes bounds them. ``make
bist-mode-paths`` on the same build gives their own figures, the same in both modes::

  func setup ss 108.40 2262 u_coefbuf.g_bank[5].u_sram.u_collar.macro_wdata[21]$_DFF_P_/D
  func hold ff 35.45 2262 u_mbist.op_addr[0]$_DFF_P_/SI
  mbist setup ss 108.40 2262 u_coefbuf.g_bank[5].u_sram.u_collar.macro_wdata[21]$_DFF_P_/D
  mbist hold ff 35.45 2262 u_mbist.op_addr[0]$_DFF_P_/SI

Release runs
------------

The release runs were made on 2026-12-26 in one fresh clean clone of 00a4275 beside the project's
folder, by the release procedure of the Build chapter.

``make signoff THREADS=8`` without ``--record`` (record compared, 59 minutes to its verdict)::

  PASS  lock 3/3, placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7, bench 15/15,
        coverage 3/3, equiv 6/6, crossings 9/9, lvs 7/7, parasitics 3/3, electrical 19/19,
        slack 63/63, corners 14/14, macros 15/15, rtl 6/6, power 4/4, ir 2/2, routing 6/6,
        gatesim 22/22, drc 3/3, mutants 2/2, exceptions 3/3, clocks 24/24, constrained 26/26,
        sdc 30/30, goals 5/5
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF and GDS of that build have the SHA-256 above. Our own checks on it pass as in the
record run, and the clock tolerance's miss passes as listed (``make signoff`` exit 0)::

  port margins: func md_ inputs setup at SS 14.9 ps is under the tolerance of 25 ps listed in signoff/pending as port-tolerance
  port margins: mbist md_ inputs setup at SS 14.9 ps is under the tolerance of 25 ps listed in signoff/pending as port-tolerance

``make views THREADS=6`` beside it (run views-13)::

  views: 0 items failed
  handoff: 3 of 3 files match what sign-off's DRC and LVS read PASS
  views: the pin order table of doc/integration.rst matches the final DEF
  integration tables: 3 tables of doc/integration.rst match the hand-off set PASS
  port margins: the table of doc/integration.rst matches sign-off's timing PASS

``make checks-final-selftest`` on the same build::

  selftest final_slvt, final_xcheck, final_scan_shift, final_shift_power, final_spares,
           final_spare_reset, final_revision, final_sdc_environment, final_spare_chain,
           final_spare_reach, eco_second_driver, eco_undriven, eco_fixed_output: failed as it should
  13 passed, 0 failed

The release run, on the same build::

  signoff run signoff/rdo_lane.toml --release -j 8 --out build/so_release (53 minutes)
  PASS  the same 28 checks, gatesim 22/22, drc 3/3 and mutants 2/2 among them
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI in a fresh clone of 3395bca, which adds documents and records to the release commit (``.ci/run``
with ``CI=true`` and an empty home, while the release runs shared the machine)::

  76 passed in 4.68s
  12 passed, 0 failed            (unit-regressions: the infrastructure tests, 3 seeds each)
  1 passed, 0 failed             (bist_boundary)
  1 passed, 0 failed             (the lane fixes bench)
  44 passed, 0 failed            (checks-selftest)
  equiv: PASS: rdo_lane build/flow/final/rdo_lane.v: equivalent, 1 s to prepare, 60 s to prove
  ci: 38 minutes, exit 0

The metal trial at cc6aef9
--------------------------

``make trial-synth trial-eco trial-id trial-revision`` in a worktree of cc6aef9, whose ``make
gds`` gave release 1.3's final DEF and GDS byte for byte (433f8f15..., b8bd7bca...)::

  eco-metal: metal-trial in 43 s, 14 patch lines
  base: ID 0x52444f01, STATUS 0x00000002, expected ID 0x52444f01
  trial: ID 0x52444f02, STATUS 0x00000002, expected ID 0x52444f02
  eco-metal: metal-revision in 45 s, 9 patch lines
  revision: ID 0x52444ffe, STATUS 0x00000002, expected ID 0x52444ffe

The trial's own sign-off (``make trial-signoff``) was not run again.

The clock tolerance at the ``md_`` inputs
-----------------------------------------

Per pin the ``md_`` inputs' windows (setup at SS plus hold at FF) are 49 to 57 ps, against 56 to
61 ps in release 1.3, and the pins sit hold-heavy: setup 15 to 21 ps, hold 31 to 34 ps. The
flow's own timing of ``md_threshold_block[3]`` on both layouts (final database and SPEF, ``func``)
shows where the window went:

=============================================  ==============  ==============
``md_threshold_block[3]``, ps                  release 1.3     release 1.4
=============================================  ==============  ==============
reference register, late at SS / early at FF   359.2 / 189.4   357.6 / 188.3
pin flop, early at SS / late at FF             309.6 / 218.9   322.6 / 227.5
hold chain and input buffer at SS / FF         147.4 / 72.4    173.8 / 86.3
setup / hold / window                          27.0 / 31.2     15.7 / 35.0
                                               / 58.1          / 50.6
=============================================  ==============  ==============

The pin flop's clock comes about 10 ps later against the reference than in release 1.3 at both
corners, so its hold needs a longer chain, and every ps of chain delay at FF costs about two at
SS. The chains were built at placement aimed 6 ps hold-heavy, because on release 1.3's layout
routing and extraction raised the setup and lowered the hold from the placement's estimate. On
this layout they moved the other way, setup down by about 6 ps and hold up by about 2, and the
ECO's VT swaps only move a chain toward hold. Balanced, ``md_threshold_block[3]``'s 49.1 ps
would still leave 24.5 ps a side. Closing the tolerance here needs a chain that routing can still
move toward setup, for example an ECO on the routed database that takes a fine buffer out of a
hold-heavy chain, and a window a few ps wider. Neither was tried.

Worst paths at sign-off
-----------------------

``make worst-paths`` on the sign-off folder of run signoff-c4-18::

  worst setup: func SS, slack +14.9 ps (the same path in mbist SS)
    start    md_threshold_block[3] (clk, rise edge)
    end      u_md_port.threshold_block[3]$_DFF_P_/D (clk, rise edge)
    launch clock arrival     361.0 ps    capture clock arrival   1065.5 ps
    data arrival            1016.3 ps    data required           1031.2 ps
    slack is spent on (ps):
        +741.0  capture edge after launch edge
         -36.5  clock skew (capture 324.5, launch 361.0 ps after the edge)
         -22.0  clock uncertainty
          +0.0  clock reconvergence pessimism
         -12.4  library setup time
        -480.0  input external delay
        -175.3  data path, 9 cells and wires
         +14.9  slack

  worst hold: func FF, slack +9.7 ps (the same path in mbist FF, shift FF)
    start    u_fwd_engine.c32_ctrl[10]$_DFF_P_ (clk, rise edge)
    end      u_fwd_engine.c32_ctrl[3]$_DFF_P_/SI (clk, rise edge)
    launch clock arrival     185.8 ps    capture clock arrival    217.5 ps
    data arrival             218.9 ps    data required            209.2 ps
    slack is spent on (ps):
         -31.7  clock skew (capture 217.5, launch 185.8 ps after the edge)
          -8.0  clock uncertainty
         +23.3  clock reconvergence pessimism
          -7.0  library hold time
         +33.1  data path, 1 cell and wires
          +9.7  slack

The worst setup path inside the lane is no longer the worst of the design: the ``md_`` input chain
is, as above. The hold path is a scan shift connection in the forward engine, a QN straight into
the next flop's SI across 32 ps of clock skew, as in release 1.3's inverse engine.

Changed figures
---------------

Against release 1.3, both from the whole sign-offs of their records (signoff-c4-17 and
signoff-c4-18) and their own checks:

===============================================  ======================  ======================
Figure                                           release 1.3             release 1.4
===============================================  ======================  ======================
setup at SS / hold at FF                         +21.8 / +9.3 ps         +14.9 / +9.7 ps
``clk`` later / earlier, ``func`` and ``mbist``  28.4 / 27.7 ps          27.2 / 14.9 ps (missed)
``hclk`` later / earlier                         39.0 / 95.7 ps          35.3 / 89.5 ps
``md_`` inputs, setup SS / hold FF               27.7 / 28.4 ps          14.9 / 27.2 ps
port skew, ``clk`` at SS, ``func``               6.5 ps                  24.7 ps
power, workload at TT                            196.4 mW                195.1 mW
cells after synthesis                            132,094                 133,242
standard cells routed                            144,352                 146,038
hold buffers / port chain cells                  1,512 / 1,084           2,031 / 1,218
wire length                                      867,717 um              875,446 um
timing exceptions                                10                      9
``bist_mode`` paths, setup / hold                untimed                 +108.4 / +35.5 ps
farthest site from a spare flop                  27.0 um                 27.3 um
mutants caught                                   26 of 30                26 of 30
===============================================  ======================  ======================
