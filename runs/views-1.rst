Hand-off views (views-1)
========================

``make views`` (commit bdf6a15 for the flow, 4 threads) wrote the hand-off set into
``build/handoff/`` from the routed layout of run route-c4-5, rebuilt by ``make gds`` at commit
22f460f with the same flow figures (+20.4 ps setup at SS, +9.8 ps hold at FF in ``func`` and
``mbist``), and read every view back once. From a routed build with an empty hand-off folder it took
23 min 55 s, of which the twelve OpenROAD sessions that load the netlist and its SPEF (about 2
minutes each, six for the clock arrivals and six for the read-back) took most. That run failed at its
last step: the read-back script looked for a log of a session that had been merged into another. With
the path mended, ``make views`` ran the read-back alone (15 s) and passed, with 0 items failed.

Before this run the target copied the flow's files and the committed constraints, which source the
sign-off command's helper, and the abstract obstructed M9 over the supply pins (592 pins under an
obstruction when the read-back script is given that abstract, which it fails). Three things were
found on the way.

* The stand-alone constraints first took the reference register's early arrival for output setup,
  as the layout tool's own report of a reference pin suggested, and came out up to 53 ps tighter than the
  helper at SS on every output. OpenSTA, which sign-off runs, takes the late arrival for every
  ``-max`` delay and the early one for every ``-min`` delay, outputs included. With that rule the
  stand-alone files equal the helper within 0.05 ps at every sampled port.
* The helper finds another reference register in the layout tool than in OpenROAD (in ``mbist`` at SS the
  late arrival differed by 8.9 ps), so the arrivals are now measured in OpenROAD on the hand-off
  netlist, one mode and corner a session, with the parasitics read before the constraints.
* The models' setup and hold checks carry the lane's 5% derate, but their clock-to-output arcs do
  not. Read back with no derate, outputs came out 22 to 46 ps optimistic; with the chip's ordinary
  5% cell derate they agree with the netlist. The Integration chapter had said that the chip should
  time the lane's cell without a derate of its own, which is now corrected.

Read-back
---------

Each model was read in a fresh OpenROAD session with the technology LEF, the hand-off abstract and a
wrapper built from the pin order, and the lane's netlist with its SPEF in another, both with the
mode's stand-alone constraints without port drivers (the constraints the models were written from).
The helper column is the netlist with the project's own constraints and sign-off's helper. Slack in
ps, a few of the sampled ports (``build/flow/views/readback.txt`` has all 60 checks of each mode and
corner):

=====  ======  =========================  =====  ======  =========  =======  =======
Mode   Corner  Port                       Check  Helper  Stand-     Netlist  Model
                                                         alone
=====  ======  =========================  =====  ======  =========  =======  =======
func   SS      ``res_data[0]``            setup  169.9   169.9      150.8    150.9
func   SS      ``res_data[0]``            hold   47.9    47.9       74.2     74.1
func   SS      ``md_threshold_block[0]``  setup  10.5    10.5       -8.8     -8.8
func   SS      ``coef_data[0]``           setup  248.5   248.5      279.0    278.6
func   SS      ``md_cost[0]``             hold   107.8   107.8      82.7     82.4
func   SS      ``hrdata[0]``              hold   280.9   280.9      267.6    261.6
func   FF      ``res_data[0]``            hold   24.8    24.8       35.6     35.6
func   FF      ``md_threshold_block[0]``  hold   22.7    22.7       33.2     33.2
func   FF      ``coef_data[0]``           hold   59.2    59.2       48.6     48.5
func   FF      ``hrdata[0]``              hold   135.8   135.8      129.5    126.3
shift  SS      ``scan_in[0]``             setup  4247.3  4247.3     4240.9   4241.4
shift  SS      ``scan_in[0]``             hold   108.5   108.5      121.8    121.8
=====  ======  =========================  =====  ======  =========  =======  =======

The stand-alone column has the port drivers of the budgets, as the helper column does. Without
them the clock pin's driver (15.6 ps at SS) leaves every capture edge, so inputs lose setup and gain
hold, and ``md_threshold_block[0]`` reads -8.8 ps at SS. That is the view's own condition, not the
lane's: the ``func`` model at SS read back with the budgets' BUFx2_ASAP7_75t_R drivers on every input
gave +10.5 ps there, and at most 1.5 ps optimistic (``hsel`` hold) and 6.2 ps pessimistic
(``hrdata[0]`` hold) against the netlist with drivers at all 28 checks (a run by hand, not part of
``make views``).

=====  ======  ==========================  ==========================
Mode   Corner  Stand-alone against helper  Model against netlist
=====  ======  ==========================  ==========================
func   SS      within 0.05 ps              0.1 optimistic, 5.9 pessimistic
func   FF      within 0.05 ps              0.1 optimistic, 7.5 pessimistic
mbist  SS      within 0.05 ps              0.1 optimistic, 5.9 pessimistic
mbist  FF      within 0.05 ps              0.1 optimistic, 3.2 pessimistic
shift  SS      within 0.05 ps              0.5 optimistic, 5.9 pessimistic
shift  FF      within 0.05 ps              0.1 optimistic, 3.2 pessimistic
=====  ======  ==========================  ==========================

The most pessimistic model figures are the ``hrdata`` and ``hreadyout`` holds, whose outputs pass a
multiplexer over many flops. The rest of the read-back: the GDS opens with its top cell of 286.74 x
191.16 um and the three macro masters as empty cells; the LEF has 487 signal pins, 52 VDD and 53 VSS
straps on M9, no pin under an obstruction, M1 to M8 obstructed in full less the pin cut-outs on M4
and M5, and 36.2% of M9 obstructed (all but the straps and one pitch around them); the pin order
equals the LEF's pins in layer and centre and the table of the Integration chapter; the full netlist
has 306,928 cells with taps, fillers, decaps and supply pins, the simulation netlist 144,634 cells and
36 macros, both 33,539 scan flops; both SPEF files read; no SDC file needs the helper or another file;
the scan description has 16 chains of 2,096 or 2,097 flops and one lockup latch, in the order that
the scan stage wrote.

Not checked
-----------

* In ``shift`` OpenSTA times no register behind a clock gate whose test enable is held at 1, so 8 of
  the 16 sampled checks (``scan_in[1]``, ``scan_out``, ``coef_data[0]``) have no figure in the netlist
  and helper sessions. The model, written by the router's timer, has them. They are listed as not
  compared.
* The GDS merges no macro layout, because the kit has none. DRC and LVS were not run on the hand-off
  folder; its GDS is a copy of the flow's, which signoff-c4-5 checked on the same sources.
* The two SPEF files hold the same extraction, because the kit has one set of rules.
* The Liberty ``area`` is the writer's standard-cell sum (33,598 um2), not the footprint.
* The generator of the stand-alone constraints and the scan description were each run once on a bad
  input (a delay that calls the helper inline, and ``tests/cases/checks/scan_broken``) and stopped
  with an error, by hand. They are not in ``make checks-selftest``.
