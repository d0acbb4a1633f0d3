Metal-only ECO trial (metal-trial-1)
====================================

This trial is not released. It shows that the lane can take a logic fix in metal alone, on the
candidate layout of release 1.3 (``1bbb79d``), built in the working checkout, whose final DEF and
GDS equal those of the record clone of run signoff-c4-17 byte for byte (DEF ``433f8f15...``, GDS
``b8bd7bca...``). Its RTL, patch and sign-off
configuration live in ``trial/metal-1/`` and are not part of the release build.

The fix
-------

``trial/metal-1/rdo_regfile.sv`` differs from the lane's register file in two places. ID reads
0x5244_4F02, and STATUS[6] (BIST failed) is read through one more ``hclk`` register
(``bist_failed_copy``). ``trial/metal-1/make_patch.py`` writes the patch from the base's final
netlist and DEF. It finds the status flop ``u_cdc.u_status.status[134]``, the inverter behind its
QN and the one load of that true net whose cone reaches ``hrdata[6]`` (``_144358_/B1``), and it
takes the nearest spare cluster (42, 13.7 um away) and the status flop's own ``hclk`` leaf::

    revision 0 low
    revision 1 high
    net trial_failed_n
    net trial_failed
    connect spare_42_0_sdfhx1 D _036573_
    connect spare_42_0_sdfhx1 CLK clknet_leaf_7_hclk
    connect spare_42_0_sdfhx1 QN trial_failed_n
    connect spare_42_6_invx2 A trial_failed_n
    connect spare_42_6_invx2 Y trial_failed
    connect _144358_ B1 trial_failed

Commands, from the working checkout on the candidate's build: ``make trial-synth``
(the trial RTL synthesized, 20 s, the equivalence reference), ``make trial-eco``,
``make trial-id``, ``make trial-revision`` and ``make trial-signoff``.

ECO
---

``make eco-metal`` took 35 s from the final database to the new GDS (4 threads): 10 edits, 9 nets
routed again, 0 router markers, and the same 300,620 instances in the same places. The final
report of the ECO's layout reads the same setup and hold as the base (+16.5 ps and +8.8 ps in
``func``, the flow's own reading). The ``hclk`` leaf ``clknet_leaf_7_hclk`` took the spare flop
as its 39th pin, and the router laid the leaf again. The 38 flops that were on it moved by at most
1.6 ps in late arrival and 0.8 ps in early arrival (mean +1.4 ps), from the timer on both
databases with their SPEF. On the first candidate (``45be318``) the same patch, on leaf 12, took
46 s and moved that leaf's flops by at most 2.0 ps.

Gate simulation of the netlists (``trial/metal-1/id_read_tb.sv``, resets, then AHB reads of ID
and STATUS)::

    base: ID 0x52444f01, STATUS 0x00000002, expected ID 0x52444f01
    trial: ID 0x52444f02, STATUS 0x00000002, expected ID 0x52444f02
    revision: ID 0x52444ffe, STATUS 0x00000002, expected ID 0x52444ffe

The last line is a second ECO (``trial/metal-1/revision_fe.txt``) that flips all eight
revision bits, so every pair can be turned. The bench fails when ID differs from ``+expect_id``
(seen on the base netlist with 0x5244_4F02 expected).

``make check-spares`` on the ECO's layout fails as it must on the two spares it used, and reads
the revision from the wiring::

    ties         every spare input on a tie cell of its own cluster, SETN high, the rest low, 3 not (spare_42_0_sdfhx1/CLK) FAIL
    outputs      every spare output open, 2 drive a load (spare_42_0_sdfhx1/QN)                                       FAIL
    revision     0x02 in metal (expected 0x02), pairs abutted, one wired a bit                                        PASS

Sign-off
--------

``make trial-signoff THREADS=8`` writes ``trial/metal-1/rdo_lane_trial.toml`` again from
``signoff/rdo_lane.toml``, requires it to equal the committed one, and runs sign-off on it: the
lane's locked limits, the trial's design description (its RTL), the trial's synthesized netlist
as ``files.synth``, the ECO's DEF and GDS, and a ``[frozen]`` section that keeps ``base_layers``,
``pins`` and ``outline`` against the base's final DEF. It took 35 minutes::

  PASS  frozen       3 of 3 items passed (base_layers 0 changes, pins 0, outline 0)
        figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
  PASS  equiv 6/6, rtl 6/6, lvs 7/7, drc 3/3, routing 6/6, slack 63/63, clocks 24/24, crossings 9/9,
        structure 7/7, design 14/14, power 4/4, ir 2/2, and the rest of the 24 that passed
  FAIL  bench        11 of 15 items passed
  FAIL  gatesim      14 of 22 items passed
  ERROR coverage, mutants, goals, record
  SIGNOFF FAIL rdo_lane-trial (not signed off): 24 passed; failed: bench, coverage, mutants,
        gatesim, goals, record; not applicable: antenna, rebuilt, levels, faults

Setup (+21.8 ps) and hold (+9.3 ps) equal the base's. The failures and their causes:

* bench and gatesim: the locked bench expects ID 0x5244_4F01, and the trial reads 0x5244_4F02
  (``test=tables`` and both ``test=reset`` runs, on the RTL and on both netlists). The
  ``test=bist`` run fails because STATUS[6] now follows STATUS[5] by one ``hclk`` cycle: the
  bench reads BIST done with BIST failed still low, after a fault it injected. The locked bench
  thereby catches that the trial's fix, harmless as it looks, breaks the register's promise that
  both bits change together. A real fix would need the bench's own update first.
* coverage and mutants: both need the bench to pass on the RTL with no mutant, so they stop.
* goals: the BIST cycle count is measured by the failing ``test=bist`` run.
* record: ``runs/signoff.csv`` has no row for ``rdo_lane-trial``, since the trial is not
  recorded.

Not run on the trial: the own checks of the release build, shift power and the hand-off views.
