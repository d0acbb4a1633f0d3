Release 1.1 (release-1.1, views-5)
==================================

Release 1.1 is commit 8f00bfb. It holds the record of run signoff-c4-14 in ``runs/signoff.csv``,
made in a clean clone of 179c9f1, and nothing of ``rtl/``, ``constraints/``, ``flow/`` or ``tb/``
changed between the two. Since release 1.0.1 (c2ab601) the flow times gates as sign-off does and
reads its parasitics before the constraints (run correlation-1), repairs hold with a 6 ps margin,
restitches the scan chains by clock leaf after the tree (run recovery-a1), and every SRAM macro
clock pin has a clock gate of its own (run recovery-a2). The Integration chapter gained the port
margins and its tables come from the views of run views-4.

The release runs were made on 2026-12-25 in one fresh clean clone of 8f00bfb, by the release
procedure of the Build chapter: ``make signoff THREADS=8`` without ``--record`` (49 minutes,
exit 0), then on the same build ``make checks-final-selftest``, and ``make views THREADS=4``
beside ``signoff run signoff/rdo_lane.toml --release -j 8 --out build/so_release``::

  make signoff (record compared)
  PASS  lock 3/3, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, bench 15/15,
        crossings 9/9, coverage 3/3, lvs 7/7, equiv 6/6, parasitics 3/3, electrical 19/19,
        corners 14/14, slack 63/63, power 4/4, macros 15/15, rtl 6/6, ir 2/2, exceptions 3/3,
        clocks 24/24, constrained 26/26, sdc 30/30, gatesim 22/22, routing 6/6, drc 3/3,
        mutants 2/2, goals 5/5
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks on that build passed: utilization 62.8%, 16 chains of 2,113 to 2,114 flops, SLVT
0 of 142,283, the scan shift through all 16 chains and the four-state reset check of the final
netlist, and the BIST read path (2,304 of 2,304 pins).

``make checks-final-selftest`` FAILED in the release clone, before it judged the scan check::

  final_netlist_break: no scan flop behind a hold buffer

Its generator of a broken netlist passed over the first 1,000 scan flops fed by a hold buffer,
and the netlist of 1.1 has only 335 of them, so no bad input was written. The SLVT and reset
cases failed as they should. The generator now breaks the middle one by default (commit after
the release, ``tests/cases/checks/final_netlist_break.py`` only), and with it the self-test on
the same build (the release clone's final netlist and chains, run from a clone of main) gave::

  scan: \u_inv_engine.token[12][12]$_DFF_P_ takes SI from 1'b0 in place of hold13914
        (168 of 335 scan flops behind hold buffers)
      chain 6: 2114 flops, 2131 bits checked, 1087 wrong
  selftest final_scan_shift: failed as it should
  3 passed, 0 failed

The release commit itself keeps the old generator, so ``make checks-final-selftest`` in a clone
of 8f00bfb still fails this way; the scan check that it tests passed on the release build.

The views and the release run::

  make views (run views-5): views: 0 items failed
              views: the pin order table of doc/integration.rst matches the final DEF
              integration tables: 3 tables of doc/integration.rst match the hand-off set PASS
              port margins: the table of doc/integration.rst matches sign-off's timing PASS

  signoff run signoff/rdo_lane.toml --release
  PASS  the same 28 checks with the same figures, gatesim 22/22 among them
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 40 minutes with the views beside it. The exit codes above were captured by
the script that chained the runs, right after each command.

Figures that changed against release 1.0.1, each from the whole sign-off of its record
(signoff-c4-9 for 1.0.1, signoff-c4-14 for 1.1) or its build:

=====================================  ===============  ===============
figure                                 release 1.0.1    release 1.1
=====================================  ===============  ===============
power, workload at TT                  288.7 mW         195.72 mW
macros, with the 68.0 mW estimate      208.45 mW        116.10 mW
clock network                          17.83 mW         17.48 mW
setup at SS                            +19.1 ps         +9.5 ps
hold at FF                             +8.0 ps          +8.7 ps
hold buffers                           8,838            2,627
routed standard cells                  148,748          142,283
synthesized cells (sign-off's count)   132,152          132,223
clock gates                            13               77
cell area                              24,284.5 um2     23,826.2 um2
signal wire length                     859,132 um       876,992 um
static IR drop, VDD and VSS            1.30%, 1.48%     0.90%, 1.10%
port skew, ``clk`` at SS               13.2 ps          21.2 ps
utilization at placement               62.6%            62.8%
macro clock lead at FF                 19.5 to 47.5 ps  31.1 to 68.6 ps
``clk`` may arrive later / earlier     10.8 / 19.1 ps   15.4 / 9.5 ps
``hclk`` may arrive later / earlier    9.8 / 100.4 ps   8.7 / 99.2 ps
=====================================  ===============  ===============

The bench's intervals, the BIST's 1,287 cycles, the chains (16 of 2,113 to 2,114 flops), the
SLVT share (0%), coverage (99.7% of lines, 98.5% of branches) and mutants (86.7%, control 85%)
are unchanged. The flow's ECO session and final report now read the same setup slack, within
about 5 ps of sign-off's on register paths (run correlation-1).

Release 1.0.1 stays buildable from its own commit, c2ab601.
