Release 1.0.1 (release-1.0.1, views-3)
======================================

Release 1.0.1 is commit c2ab601. It changes no file of ``rtl/``, ``constraints/``, ``flow/`` or
``tb/`` against release 1.0 (9619ace) and holds the record of signoff-c4-9 in
``runs/signoff.csv``, so it is the first release that signs off from its own commit. Since 1.0 it
gained the release procedure of the Build chapter, our own checks on the final netlist (run
checks-final-1), the Integration chapter's tables generated from the hand-off views, the count of
same-word reads in the two-port models, and the fix of that count described below.

A first candidate, commit 4ce3f2b, failed its own clean-clone sign-off::

  FAIL  gatesim      0 of 22 items passed, 2479 s
        fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR cycle 54486 (40373.876 ns):
        28 reads of a two-port macro word in the cycle it was written, the first in
        rdo_lane_tb.dut.u_u_rowstore.g_bank[0].u_sram.u_macro, word 127 at 0
  SIGNOFF FAIL rdo_lane (not signed off): 28 passed; failed: gatesim

Sign-off also simulates both netlists from all registers at one. At that power-up edge every
collar's request flops read and write the top word of their macro, before the reset clears them,
and the count that the models gained after release 1.0 took those 28 reads as faults. The RTL runs
and CI, which start from unknown or random values, never met it. The models now count a same-word
read only from the first read edge at which both ports are idle (c2ab601). On a copy of the RTL
with the sequencer's early-flag clear inverted, built without assertions, ``+test=gap`` still
fails with the same count as before the change::

  ERROR cycle 207225 (153553.876 ns): 16 reads of a two-port macro word in the cycle it was
  written, the first in rdo_lane_tb.dut.u_inv_transpose.g_bank[7].u_sram.u_macro, word 30 at 50498000
  BENCH FAIL

and ``signoff run --only gatesim`` on the build of run recovery-a1 passed 22 of 22.

The release runs were made on 2026-12-24 and 25 in one clean clone of c2ab601, by the release
procedure of the Build chapter: ``make signoff THREADS=8`` without ``--record`` (60 minutes,
exit 0), ``make checks-final-selftest`` and ``make views`` on the same build (4 threads), and
``signoff run signoff/rdo_lane.toml --release -j 8 --out build/so_release``::

  make signoff (record compared)
  PASS  lock 3/3, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7, bench 15/15,
        coverage 3/3, crossings 9/9, macros 15/15, equiv 6/6, lvs 7/7, electrical 19/19,
        parasitics 3/3, corners 14/14, slack 63/63, rtl 6/6, power 4/4, ir 2/2, exceptions 3/3,
        constrained 26/26, clocks 24/24, sdc 30/30, gatesim 22/22, routing 6/6, drc 3/3,
        mutants 2/2, goals 5/5
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views and the release run::

  make checks-final-selftest: 3 passed, 0 failed
  make views: views: 0 items failed
              views: the pin order table of doc/integration.rst matches the final DEF
              integration tables: 3 tables of doc/integration.rst match the hand-off set PASS

  signoff run signoff/rdo_lane.toml --release (48 minutes)
  PASS  the same 28 checks with the same figures, gatesim 22/22 among them
  PASS  record       34 of 34 items passed, 0 s
  SIGNOFF PASS rdo_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views match the tables of views-2, which the chapter names, figure for figure. The scripts'
exit codes were read from their logs (no make error in any of them), since the script that chained
the runs logged only the date's. The release run was started a second time after the first,
beside another run, was stopped by mistake in its first minute.

The design is that of release 1.0, and so are its figures: setup +19.1 ps at SS and hold +8.0 ps
at FF in ``func``, 288.7 mW on the workload at TT, 32x32 at 539 cycles. Our own checks in the
same run, now on the final netlist: floorplan 62.6% at placement, 16 chains of 2,113 to 2,114
flops, SLVT 0 of 148,748 standard cells, the scan shift through all 16 chains (16 passed), the
four-state reset check of the RTL and of the final netlist (8 of 8 each), route 7 of 7 and the
BIST read path 2,304 of 2,304.

Left open: release 1.0.1's models arm their count at the first idle read edge. Its own gate
simulations passed, but a later netlist started at random met a same-word read within the reset's
first cycles after such an edge (run signoff-c4-11, ``runs/recovery-a1.rst``), so main's models
arm after eight idle edges in a row. The change concerns the bench's count only, and release
1.0.1 is left as it was.

Not run: DRC and LVS of the hand-off folder, whose GDS is the one that sign-off checked. The
macros' GDS cells are empty, since the kit has no layout of them.
