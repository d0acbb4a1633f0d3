Whole sign-off of the frozen RTL from a clean checkout (signoff-c4-3)
=====================================================================

``make signoff THREADS=6`` ran in a clean clone of commit 2defcc0: it rebuilt the lane to GDS
(run route-c4-3, with the same figures to the tenth of a ps), ran ``signoff run
signoff/rdo_lane.toml -j 6`` in 53 minutes with at most 25 GB in use, and then our own checks.

::

  PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, grid 7/7, design 14/14, bench 14/14,
        crossings 9/9, coverage 3/3, lvs 7/7, rtl 6/6, equiv 6/6, macros 15/15, parasitics 3/3,
        electrical 19/19, corners 14/14, slack 63/63, power 4/4, ir 2/2, routing 6/6, drc 3/3,
        mutants 2/2, exceptions 3/3, constrained 26/26, sdc 30/30
  FAIL  gatesim      18 of 20 items passed
          fail synth/test=bist: ... fault in u_resbuf.g_bank[2].u_sram.u_macro not found
          fail final/test=bist: (the same)
  FAIL  clocks       22 of 24 items passed
          fail port_skew/func/SS/clk: 0.049326 ns (at most 0.03705), 4 of 395 port registers over
          fail port_skew/mbist/SS/clk: (the same)
  OPEN  goals        2 of 3 items passed (interval_32x32_dct 280.5, at most 270, listed)
  ERROR record       runs/signoff.csv has no row for rdo_lane
  N/A   frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rdo_lane (not signed off): 25 passed; failed: gatesim, clocks, record; open: goals

Figures from the report: setup +6.2 ps at SS (``md_threshold[17]`` into its pin flop), hold
+6.7 ps at FF, power 286.5 mW on the workload at TT, static IR 1.58% on VDD and 1.75% on VSS,
mutants 90% (control 85%), lines 99.6% and branches 98.4% covered, 258 DRC rules run on 116
of 580 windows with only the classes that stock blocks break too.

Our own checks all passed: floorplan (61.9%, outline, halos, pin sides, orientation, layers,
16 chains of 2,096 or 2,097 flops within 0.0% of the mean, every scan flop on a chain), SLVT
0%, the scan shift simulation through all 16 chains (2,114 or 2,115 bits each, none wrong),
the four-state reset check on the RTL and on the placed netlist (8 of 8 each), and the route
check (no router marker, no negative slack).

What followed:

- gatesim: the sign-off's gate simulation flattens the netlist and names the macros
  ``u_u_resbuf.g_bank[2].u_sram.u_macro`` and so on, so our SRAM models matched no injected
  fault. The models now also match after an underscore, and ``signoff run --only gatesim``
  on the same layout then passed 20 of 20.
- clocks: the scan outputs are now gated by ``scan_en`` (run route-c4-4).
- record: the next whole run is made with ``--record``, and its ``runs/signoff.csv`` is
  committed.
