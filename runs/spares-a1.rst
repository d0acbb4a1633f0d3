Spare cells and metal revision, first layouts (spares-a1)
=========================================================

These are the first layouts with the 122 spare clusters and the revision's tie cell pairs, built
at ``a44012d`` in the working checkout (``make gds``, four threads), and a sign-off of the timing
and clock groups on the second of them (``signoff run signoff/rdo_lane.toml --only
timing,clocks -j 8 --out /var/cache/s9/so_t1``, 1,590 s).

First layout: spare clocks left open
------------------------------------

``flow/spares.tcl`` tied only pins whose type is SIGNAL, so the CLK pins of the 488 spare flops
(type CLOCK) were left unconnected, and the layout reached its GDS. ``make check-spares`` on that
final netlist failed::

    ties         every spare input on a tie cell of its own cluster, 488 not (spare_0_0_sdfhx1/CLK)  FAIL

The stage now ties CLOCK pins too, and the second layout passes the check.

Second layout
-------------

=========================================  ===============  ==============================
Figure                                     Release 1.2      spares-a1 (second layout)
=========================================  ===============  ==============================
spare clusters, cells                      none             122, 2,684
spare area, share of standard-cell area    none             378.9 um2, 1.56%
farthest site from a spare flop            none             25.6 um (sampled), 27.0 um
                                                            (every site, by the review)
utilization at placement                   62.4%            63.2% (62.5% without spares)
setup at SS, sign-off                      +23.1 ps         +21.2 ps
hold at FF, sign-off                       +7.1 ps          +9.1 ps
port skew, ``clk`` in func at SS           19.9 ps          23.3 ps
hold buffers, hold-chain cells (flow)      1,609, 1,126     2,379, 1,181
``clk`` registers' arrival at SS, mean     352.8 ps         370.6 ps
and 95th percentile (final SPEF)           380.1 ps         413.2 ps
``md_`` inputs, setup / hold (sign-off)    30.5 / 28.0 ps   27.0 / 24.1 ps
=========================================  ===============  ==============================

Every port group kept at least 37 ps on both sides but the ``md_`` inputs, whose hold at FF was
0.9 ps short of the 25 ps tolerance (``scripts/port_margins.py --tolerance 25`` on that run's
timing). The ``clk`` tree came out 18 ps deeper on average, with a longer tail, and repair
added 770 more hold buffers. The spares and the revision pairs both moved global placement, and
the tree follows placement closely (run hclk-tree-1), so the two cannot be told apart from one
layout, and no layout without spares was built from this checkout.

Cause of the short ``md_`` hold, and the fix
--------------------------------------------

Per pin, sign-off read the ``md_`` inputs' setup 2.1 to 2.8 ps above the ECO session that
balances the hold chains, and their hold 1.4 to 1.9 ps below it (the 12 pins the ECO balanced).
The windows (setup plus hold) were 52.1 to 57.4 ps, wide enough for 25 ps on both sides, but the
balance had split them by the flow's reading. ``port_delay_signoff_offset`` in
``flow/settings.tcl`` now adds those offsets, at their least favourable ends (+2.1 ps and
-1.9 ps), before the balance compares the two sides. With it the ECO balanced 47 more chain cells
into LVT (1,047 swaps), and the layout that follows is the candidate of release 1.3.

Constraints and the shell
-------------------------

``make check-sdc-environment`` writes each mode's constraints from the timer with and without
``FLOW_PORT_TOLERANCE=25`` in the shell and compares them as sorted lines. For this checkout all
three modes read the same. Release 1.2's constraints (``f05f559``) differ in 964 budget lines
under the same comparison.

Not checked here
----------------

No layout without the spares was built from the same checkout, so the spares' own cost in slack,
hold buffers and power is not separated from the tree's variation.
