The clock tolerance at the md\_ inputs restored (port-eco-1)
=============================================================

Release 1.4's layout (final DEF 932598d0...) kept 14.9 ps of setup at SS at the ``md_`` inputs,
so ``clk`` could arrive only 14.9 ps earlier at the lane's pin than the arrival that the lane was
closed with, against the specification's 25 ps (Specification, Clocks, resets and modes). The RTL
of those paths did not change. The routed database now gets a chain ECO (stages 5_4_ports and
5_5_ports, ``flow/port_eco.tcl``), which brings them to 26.5 ps of setup and 26.6 ps of hold at
sign-off. Every stage up to the ECO of release 1.4 (5_3_eco) writes the same database as before:
its DEF in the working build of c6451ae has release 1.4's SHA-256, 932598d0....

Cause
-----

The chains behind the ``md_`` inputs are built at placement, all SLVT, aimed 6 ps hold-heavy,
because on earlier layouts routing and extraction raised setup and lowered hold from the
placement's estimate. The ECO's threshold-voltage swaps then balance them, but a swap from SLVT to
LVT only moves a chain toward hold. On release 1.4's layout routing moved the other way, so the
chains stayed hold-heavy: in the ECO session on its database (5_3_eco with its extraction, the
tolerance of 25 ps in the budgets), ``md_threshold_block[3]`` read -9.3 ps of setup and +10.0 ps
of hold, that is 15.7 ps and 35.0 ps of margin.

A chain's delay costs about two ps of setup at SS for each ps of hold at FF, so taking delay out
of a hold-heavy chain widens its window as it balances it: ``md_threshold_block[3]`` balanced by
delay alone would give about 28.6 ps a side in that session, not the half of its 50.6 ps window
that release 1.4's record assumed.

What sign-off reads against the ECO session
-------------------------------------------

``signoff run signoff/rdo_lane.toml --only slack -j 4 --out ...`` on the working build of
release 1.4 (SIGNOFF PARTIAL, slack 63 of 63) read every ``md_`` pin 0.2 to 1.2 ps lower in setup
at SS and 0.5 to 1.3 ps lower in hold at FF than the ECO session on the same database and wires
(means 0.8 and 0.8). The chain ECO counts those offsets in at their least favourable ends
(``port_eco_signoff_offset`` -1.2 and -1.3 ps). The ECO's own offsets (``port_delay_signoff_offset``,
+2.1 and -1.9 ps, from the layout of run spares-a1) did not hold on this layout.

Trials on release 1.4's database
--------------------------------

Each trial ran the stages by hand on a copy of the build's 5_3_eco database and its extraction,
then extracted the result and read the ``md_`` pins in a session like the ECO's. "Expected at
sign-off" adds the offsets above.

#. Taking chain cells out and making BUFx4 cells BUFx2, judged with the ECO's old offsets: one
   change per pin, ``md_threshold_block[3]`` to -1.3 / 5.8 ps in the session, since those steps
   are 8 to 18 ps of setup. Not kept.
#. Every buffer of BUFx2 to BUFx6f in SLVT, LVT and RVT, tried in each cell of the chains of
   ``md_threshold_block[3]``, ``md_threshold[18]`` and ``md_threshold[14]``, one at a time: a BUFx2
   made BUFx3 in SLVT gave +1.1 to +1.5 ps of setup for -0.4 to -0.6 of hold, made BUFx6f +0.7 to
   +1.9 for -0.1 to -0.7, a BUFx4 made BUFx2 +6.9 to +8.0 for -3.7 to -4.2, a BUFx2 taken out
   about +18 for -9, and the pin flop made LVT 0.0 for -1.7. So the chains have steps toward
   setup that cost less than half their gain in hold.
#. One round with every buffer of BUFx2 to BUFx6f in SLVT and LVT, judged with the old offsets,
   on the hold-heavy chains only: 35 changes. Legalisation moved the grown cells 2 to 6 um from
   their chains (105 um in all for 34 cells), and the extracted result read 3.8 ps less to 0.8 ps
   more setup and 0.4 ps less to 1.9 ps more hold than the round had expected. Not kept.
#. Two rounds with the offsets above, each picking the best single change while it raised the
   expected smaller side by 0.2 ps: the first may grow a cell, the second keeps every cell within
   its place. Still on hold-heavy chains only, so ``md_threshold[31]``, which the first round left
   setup-heavy, kept 2.0 ps of hold (expected at sign-off 25.7 ps).
#. As 4, with every chain under the floor taken (floor 4 ps over the tolerance): lowest expected
   25.5 ps (``md_threshold[17]``).
#. As 5, with pairs of changes in the second round: lowest expected 25.8 ps, median 27.2 ps. The
   second round's 23 changed chains came within -0.6 to +0.5 ps of setup and -0.3 to +0.3 ps of
   hold of what it expected. A third round within places changed 5 cells of 3 chains and raised
   none of the lowest. This is the flow's ECO.
#. As 6 with both rounds within places: lowest expected 25.2 ps. Not kept.

The build
---------

``make gds THREADS=8`` in the working checkout of c6451ae (every stage from the floorplan, since
``flow/settings.tcl`` changed) wrote the same 5_3_eco DEF as release 1.4, and then:

* 5_4_ports: 48 changes to 47 cells of the 40 ``md_`` chains, 437 fillers laid again, 83 nets
  routed again, 0 router markers, 38 s;
* 5_5_ports: 35 changes to 35 cells, 555 fillers, 51 nets, 0 router markers, 34 s;
* no other input chain was under the floor.

The flow's final report reads the worst setup at SS in ``func`` at +17.5 ps (the inverse engine's
``out_taps[68]``) and hold at FF at +10.0 ps.

``signoff run signoff/rdo_lane.toml --only slack -j 8`` on that build (SIGNOFF PARTIAL, slack 63
of 63 in 830 s) read setup +23.2 ps (the same ``out_taps[68]``) and hold +9.7 ps, and the port
groups as ``scripts/port_margins.py`` gives them:

==============================  ============  ============
``md_`` inputs, ``func``        release 1.4   this build
==============================  ============  ============
setup at SS                     14.9 ps       26.5 ps
hold at FF                      27.2 ps       26.6 ps
window                          42.1 ps       53.1 ps
``clk`` may arrive later        27.2 ps       26.6 ps
``clk`` may arrive earlier      14.9 ps       26.5 ps
==============================  ============  ============

The lowest pins are ``md_threshold[17]`` (26.5 / 27.3 ps), ``md_threshold[15]`` (26.6 / 26.7)
and ``md_threshold[20]`` (28.3 / 26.6). Sign-off read them 0.1 to 1.2 ps below the session after
the second round, within the offsets counted in. ``scripts/port_margins.py --tolerance 25`` with
no pending row: "every group keeps 25 ps of setup and hold in func, mbist, shift PASS". The other
port groups moved by at most 0.1 ps.

The whole sign-off of this layout is run signoff-c4-19.
