Own checks on the final netlist (checks-final-1)
================================================

Until now ``make checks`` ran the scan shift simulation, the four-state reset check of the
netlist and the SLVT share on the placed design (``3_3_detail.def``), before the clock tree, hold
repair and the routed ECO. The final design of release 1.0 has 148,748 standard cells against
139,045 placed, 8,838 of them hold buffers (instances ``hold*``), many on scan paths, and the
repair put a CKINVDCx20 on chain 9. So the shift through every chain was never simulated on the
netlist that is handed off.

These three checks now read the final DEF (``build/flow/final/rdo_lane.def``), or the netlist that
``scripts/scan_shift/def_to_verilog.tcl`` writes from it without taps, fillers and decaps. The
floorplan and utilization check stays on the placed design, where the specification sets
utilization. CI now runs the SLVT share and the reset check of the final netlist after the flow,
and the RTL's reset check with the floorplan check after placement. ``make
checks-final-selftest`` runs each of the three on a copy of the final netlist with one fault
(``tests/cases/checks/final_netlist_break.py``).

The run used the database of signoff-c4-9 (commit 9619ace, release 1.0, the flow unchanged
since) with the scripts of this change, on 4 threads::

  SCAN SHIFT PASS    16 passed, 0 failed (chain 0: 2113 flops, 2132 bits checked, 0 wrong;
                     chains 1 to 15: 2114 flops, 2131 bits checked, 0 wrong)   5 min 28 s
  XCHECK PASS        8 passed, 0 failed (rst_n and hresetn held 15,000 ps)      under 1 s
  slvt share  0.0% (0 SLVT of 148748 standard cells, 36 macros and other instances aside;
              at most 28%)  PASS

The self-test on copies of the same netlist::

  slvt: 49582 of 148748 cells swapped to SLVT
      slvt share 33.3% (49582 SLVT of 148748 standard cells ...; at most 28%)  FAIL
  reset: the driver of coef_valid drives coef_valid_cut
      ERROR: tests/xcheck/rdo_lane_xcheck_tb.sv:110: coef_valid unknown at 15000 (hclk)
  scan: \u_fwd_feed.delay_meta[0][0]$_DFF_P_ takes SI from 1'b0 in place of hold16171
      chain 7: 2114 flops, 2131 bits checked, 1038 wrong
  3 passed, 0 failed

=========================  ============================  =============================
check                      placed design (signoff-c4-9)  final design (checks-final-1)
=========================  ============================  =============================
standard cells             139,045                       148,748
SLVT share                 0%                            0%
scan shift                 16 of 16 chains, 0 wrong      16 of 16 chains, 0 wrong
four-state reset, netlist  8 of 8 outputs known          8 of 8 outputs known
=========================  ============================  =============================

The scan shift is a zero-delay simulation, so it shows that every chain is connected through the
hold buffers and the repair's inverters in the right order, not that shift meets timing, which
sign-off judges in ``shift``.
