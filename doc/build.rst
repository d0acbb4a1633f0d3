Build and test
==============

The lane builds from its own checkout with the installed tools. Synthesis, place and route,
four-state simulation and equivalence each run in a tool of their own, and every file that names
one of them lives in ``tools/`` (``tools/README.rst`` lists them with their versions and steps).
Besides those we need:

* ``signoff``, the sign-off command, which judges the bench, the constraints and the layout
  against ``signoff/rdo_lane.toml``
* Verilator 5, for the testbench, lint and the scan shift simulation
* Yosys, which turns the kit's Liberty files into cell models for Verilator
* OpenROAD, which writes the placed design's netlist and draws the layout pictures
* Python 3 with pytest, for the reference model's tests and our own checks
* the ASAP7 platform of OpenROAD-flow-scripts in ``$FLOW_HOME``

Every build product goes under ``build/``. Nothing there is committed.

Make targets
------------

=========================  =====================================================================
Target                     What it does
=========================  =====================================================================
``model-test``             the reference model's tests (``pytest -q model``)
``lint``                   Verilator lint of the RTL, with the macros' and cells' models
``bench``                  the top-level testbench in Verilator, every run (``tb/run.sh``)
``synth``                  synthesis of the lane
``floorplan``              outline, macros, pins, power grid and the swap to scan flops
``place``                  placement, scan stitching, and the placed design's timing reports
``cts``                    clock trees for ``clk`` and ``hclk``, and repair behind the tree
``route``                  global routing with repair, fillers and detailed routing
``gds``                    the final DEF, GDS, netlist and SPEF with their reports, and a
                           picture of the routed layout
``abstract``               the abstract LEF and the Liberty models at SS and FF, from the
                           routed database and its SPEF
``flow-times``             the wall time of each stage that has run
``unit-table``             the cells, registers and area of each unit in the synthesized
                           netlist, written to ``doc/unit_table.txt`` for the specification
``checks``                 our own checks on the current build (below)
``check-route``            the router's DRC count and the final slack of every mode
``check-bist-path``        the path from every macro's read-data pins to its capture flops, on
                           the final netlist
``equiv``                  the proof of a netlist of the flow against the RTL (below)
``power-sources``          the bump feed points of static IR, written into
                           ``signoff/rdo_lane.toml`` from the routed DEF
``checks-selftest``        each of our checks on its bad input, which it must fail
``unit-regressions``       the unit tests of the faults mended since release 1.3 (below), which
                           CI runs
``bist-mode-paths``        the worst setup and hold of the paths from the BIST controller's
                           ``bist_mode`` register in ``func`` and ``mbist``, on the final
                           database and SPEF
``ci``                     what CI runs (below)
``signoff``                a clean rebuild to GDS, then ``signoff run signoff/rdo_lane.toml``
                           and our own checks
``views``                  ``gds``, then the hand-off views in ``build/handoff/`` (``handoff``),
                           each read back once (``readback``), and the pin table and the
                           tables of the Integration chapter held to the final DEF and the
                           built views (``check-pin-table``, ``check-integration-tables``)
``doc-pin-order``          writes the pin table of the Integration chapter from the final DEF
``doc-integration``        writes the pin table and the tables of hand-off figures, clock
                           arrivals and scan of the Integration chapter from the built views
``checks-final-selftest``  the checks that read the final netlist, each on a copy of it with
                           one fault, which they must fail
``port-paths``             the worst paths of every port group in full, per mode and corner,
                           with the clock arrivals of the reference and port registers
``shift-power``            scan shift power at TT on the final netlist and SPEF
                           (``flow/shift_power.tcl``)
``correlation``            the flow's slack at sign-off's 200 worst setup and hold ends of
                           ``func``, against sign-off's, by path class (after ``signoff``)
``doc-port-margins``       writes the Integration chapter's port margins from the timing of
                           the last sign-off run (``SIGNOFF_RUN`` names it); ``views`` checks
                           them (``check-port-margins``)
``overhead``               the hold buffers by cause, the cells by origin, the power by group
                           and unit and the registers that hold their value in the workload
                           (``scripts/overhead_table.py``), and the clock trees of
                           ``func`` at SS and FF (``flow/clock_structure.tcl``), into
                           ``build/flow/reports/final``; ``OVERHEAD_FLOW`` and
                           ``OVERHEAD_SIGNOFF`` can name another build's folders
``overhead-selftest``      the overhead table on its bad inputs, which it must fail, and on a
                           small good design
``check-spares``           the spare clusters and the metal revision on the final DEF and
                           netlist, and the utilization at placement with and without spares
``check-sdc-environment``  every mode's constraints written out with and without
                           ``FLOW_PORT_TOLERANCE=25`` in the shell, which must agree
``check-handoff``          the hand-off GDS and netlists against the GDS and DEF that
                           sign-off's DRC and LVS read (``views`` runs it)
``worst-paths``            the worst setup and hold path of the last sign-off run, for the
                           release record
``eco-metal``              a metal-only ECO of the final database from a patch
                           (``ECO_NAME``, ``ECO_PATCH``) into ``build/eco/NAME/``
``trial``                  the metal trial of ``trial/metal-1/``: its synthesis, ECO, ID
                           reads, the all-bits revision ECO and its sign-off, on the release
                           1.3 layout (commit cc6aef9, below)
``doc-images``             the README's pictures, scaled down from the flow's (ImageMagick)
``clean``                  removes the build products
=========================  =====================================================================

The flow's stages and their settings are in ``Makefile.flow``, ``flow/`` and ``constraints/``.
A stage runs again only when the content of its inputs changes.

Flow
----

Each layout stage reads the database of the stage before it and writes its own database and a
DEF under ``build/flow/``. The settings are in ``flow/settings.tcl`` by stage. Every stage runs
with four threads (``flow_threads``), so that a rerun gives the same database. The wall times
below are those of run route-c4-4.

================  ====================  ============================================  =========
Stage             Script                What it does                                  Wall time
================  ====================  ============================================  =========
synth             ``tools/synth.tcl``   synthesis at the slow corner                  24 s
2_1 to 2_4        ``floorplan.tcl``,    outline, macro rows, taps, pins, power grid,  4 s
                  ``pins.tcl``,         swap to scan flops
                  ``pdn.tcl``,
                  ``scan.tcl``
3_1 to 3_3        ``place.tcl``,        global placement, 16 chains and the           39 s
                  ``scan.tcl``,         ``scan_en`` tree, the spare clusters and the
                  ``spares.tcl``        revision's tie cells (``3_2_spares``), setup
                                        repair by sizing, legal placement
4_1_tree          ``cts.tcl``,          clock trees, the macros' early branch, the    38 s
                  ``restitch.tcl``      chains restitched by leaf
4_2_repair        ``cts.tcl``           setup and hold repair behind the tree         52 s
5_1_global_route  ``route.tcl``         global route, repair on its wires, fillers    25 s
5_2_detail_route  ``route.tcl``         detailed route and the router's check         26 s
5_3_eco           ``eco.tcl``           extraction, then threshold-voltage swaps for  32 s
                                        the last setup misses on extracted wires
5_4_ports,        ``port_eco.tcl``,     the port hold chains balanced again on        38 s,
5_5_ports         ``eco.tcl``           extracted wires, in two rounds, with the      34 s
                                        changed cells' nets routed again
6_final           ``final.tcl``         final DEF, netlist, extraction and SPEF       13 s
gds               ``gds.py``            GDS from the final DEF and the kit's cells    12 s
7_abstract        ``abstract.tcl``      abstract LEF of the block                     < 1 s
7_model_ss,       ``timing_model.tcl``  Liberty model of the ``func`` mode, one       18 s,
7_model_ff                              corner a session                              23 s
================  ====================  ============================================  =========

The times are those of run route-c4-1 at ``COLUMNS`` = 4 (126,000 cells after synthesis), from an
empty build folder, about 9 minutes to the GDS. A second run from an empty folder took 11
minutes with every report and wrote the same DEF at every stage. The reports of each stage take another 30 to 60 s
each. The views' times were measured on the database of run route-c4-2. ``make flow-times`` prints the times of the last run of each stage from
``build/flow/logs/*.seconds``.

Clock tree. Each macro clock pin is driven by its own clock gate, and the CLK pins of those gates
are taken off their nets before the tree is built, because the tree builder would balance them
against the registers. The trees of ``clk`` and ``hclk``
are built of LVT buffers with a skew bound of 30 ps and a slew bound of 60 ps at the slow corner,
and clock wires are estimated with M5's resistance. Each macro then gets a BUFx12f of its own
beside its clock gates, on the tree that clocks its request flops, and the gates become
ICGx8DC in LVT. As synthesized (ICGx1 in RVT) a gate took 78 ps at the fast corner to drive the
macro's 25 fF clock pin, with 290 ps of slew, so that no branch could leave the macro early. The buffer starts two levels
above the flops' leaf buffers, but never below the clock gate of the macro's buffer, and climbs
until the macro's clock leads the request flops' mean arrival by at least 20 ps at the fast
corner, or until it reaches the lane clock's port net. The macro gates take the lane clock in the
netlist, and the equivalence check asks each of them to keep the clock that synthesis gave it, so
a branch below the buffer's gate, though it passes the same edges, fails it (run signoff-c4-13).
The macros need 50 ps of input hold at every corner, and that lead pays for most of it. The stage reads the constraints again once the tree
is marked built, so that the port budgets count from the registers' mean clock arrival.

Then the stage restitches the scan chains (``flow/restitch.tcl``). Each chain keeps the flops,
ends and lockup latch that the stitch after placement gave it, and only their order changes:
flops on one leaf net of the tree follow each other, and the leaves follow each other along the
same strips. The stitch after placement follows the strips alone and changed leaf every few flops,
and the shift paths between two branches of the tree took three quarters of all hold buffers
(run overhead-1). The new order goes to ``build/flow/rdo_lane.tree_chains``, which the scan
shift simulation and the scan description read. The floorplan check reads the chains of the
placed design, which have the same members.

Repair. The repair stage times setup at the slow corner and hold at the fast corner in one
session, with ``scan_en`` and the BIST mode select left free. Hold is repaired to a margin of
6 ps over the hold uncertainty, which the correlation with sign-off justifies (run
correlation-1). Repair runs again on the wires of the global route.

Port tolerance. The chip may deliver each clock 25 ps earlier or later than the arrival that the
lane was closed with (Specification, Clocks, resets and modes), so the repair stages and the
ECO's search close each port path with ``repair_port_tolerance`` (25 ps) in hand on both sides.
Make marks those stages with ``FLOW_PORT_TOLERANCE``, and ``flow/setup.tcl`` then sets the Tcl
variable ``::flow_port_tolerance`` before it reads the constraints. ``constraints/ports.sdc``
grows every port budget by that variable at ``-max`` and shrinks it at ``-min``, and takes 0 where
it is not set. No other reader sets it, so sign-off, the flow's reports and the hand-off views read
the specification's budgets whatever their shell holds. The constraints read with and without
``FLOW_PORT_TOLERANCE=25`` in the environment write the same SDC (run spares-a1).

Port hold delays. An input's hold at FF is met by delay between its pin and its flop, and each
ps of it costs about two of setup at SS in SLVT buffers and 2.4 in the RVT buffers that hold
repair picks. Before repair, ``flow/port_delays.tcl`` makes the input buffer of every budgeted
input SLVT and gives each input whose hold falls short a chain of SLVT BUFx4 and BUFx2 behind
it, halfway to its loads, until its setup at SS stands 12 ps over its hold at FF at the
placement's estimate or its hold reaches 24 ps over the tolerance. The chains, their input
buffers and nets are don't-touch, so that repair neither removes them nor strings its own hold
buffers into them. Extraction moves the two sides of a pin by up to 10 ps from that estimate, so
the ECO's search turns chain cells into LVT, one at a time, as long as that raises the smaller of
setup and hold on the extracted layout. Each such swap gives about 1 ps of hold for 4 ps of
setup, and the cell keeps its size and pins. Where setup is plentiful, as on the ``res_`` and AHB
inputs, every chain cell ends in LVT. Those swaps only move a chain toward hold, so a chain that
routing left hold-heavy needs the chain ECO of stages 5_4_ports and 5_5_ports
(``flow/port_eco.tcl``). It works on every chain whose smaller side, with the offsets by which
sign-off read the ``md_`` pins of release 1.4's layout below the ECO session
(``port_eco_signoff_offset``), is under 4 ps over the tolerance. One change at a time, the one that
raises the smaller side most, a chain cell goes or becomes another buffer of BUFx2 to BUFx6f in
SLVT or LVT. Taking delay out gains about two ps of setup for each ps of hold, and a BUFx2 made
BUFx3 or BUFx6f about 1 ps of setup for 0.2 to 0.5 of hold, so a hold-heavy chain's window widens
as it is balanced. The first round may grow a cell, which legalisation, with every other cell
held, may move a few um from its chain; those moves took up to 3.8 ps off the setup that the
round expected. The second round, on the first's extracted wires, keeps every cell within its
place and also tries pairs of changes, and came within 0.8 ps of what it expected. Each round
lays the fillers within 3 um of a changed cell again and routes only the nets of cells that moved
or changed their width (run port-eco-1). The ``md_`` pin flops become SLVT SDFHx2, whose setup plus
twice its hold is 7 ps less than the SDFHx1 that synthesis chose. ``coef_ready`` fans out to 136
flops and is left to repair. SLVT cells are loaded in every stage and barred from the
optimizers. ``make port-paths`` writes the worst paths of every port group in full for each mode
and corner, with the clock arrivals of the budgets' reference register and of the port registers
(``flow/port_paths.tcl``, one session each, on the hand-off netlist). Runs port-paths-1,
tolerance-a1 and tolerance-a2 give the figures.

Spare cells. A fix found after tape-out should cost metal masks only, so the lane carries
clusters of spare cells over its standard-cell area. Each cluster is two rows of 5.8 um. The lower
row holds three SDFHx1, the flop that the lane's registers use (none has a reset of its own, and a
synchronous reset goes in front of D as in the RTL), one DFFASRHQNx1, the flop of the reset
synchronisers, and the cluster's TIELO and TIEHI. The upper row holds three INVx2 and an INVx1
(every SDFH has only QN, so a spare flop usually needs an inverter), two BUFx2, two NAND2x1, two
NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 and XOR2x1. The kit has no MUX2, and an AO22
with one of the inverters on its select makes one. A register-file or control fix of a few bits,
such as a new status bit, an extra enable term or a decode, fits in one or two clusters. A cluster
takes 3.1 um2.

``scripts/spare_plan.py`` places the clusters on the DEF of global placement, after the scan
stitch (stage ``3_2_spares``). Their points form a diamond lattice of 16 um, so that every point of
the core lies within 16 um (Manhattan) of one, and each cluster goes to the spot within 5 um of its
point where global placement left the least cell area, which keeps the data path's dense areas
intact. The west and east strips of port flops and a 2 um band around each macro stay clear, and
so do the core's last 3 um. A site that is still more than 28 um from a spare flop gets a cluster
at the nearest free spot, in the strips too. ``flow/spares.tcl`` creates the cells at those
places as FIRM, so that legalisation and every later stage leave them where they are, ties every
input low except SETN of the DFFASRHQNx1, which is tied high, and leaves every output open. That
flop sits in reset, so its output is known in simulation. The gates, the tie cells and the tie
nets are don't-touch. The flops are not, because the tree builder stops at a don't-touch flop, but
with their clock tied low and their outputs open no optimizer has a path through them. The
spares go in after the chains are stitched and take SI and SE low, so no chain passes through them,
and the tree builder never sees their CLK pins, which are on a tie net.

A spare flop is put to use in metal by taking its CLK off the tie net and onto a leaf net of its
clock's tree, and its RESETN, for the DFFASRHQNx1, onto the synchronised reset of its domain. The
leaf must be one behind the same clock gate as the registers that the fix works with, because
most ``clk`` leaves lie behind a unit's clock gate. Any ``hclk`` leaf will do, since ``hclk`` has
no gate. The leaf gains one clock pin of about 0.6 fF and the router lays the whole leaf net
again, so every flop on it may see its clock move by a few ps, and the ECO's sign-off times
them. A spare flop used in an ECO is not on a scan chain.

Metal revision. ID[7:0] comes from eight pairs of tie cells that the RTL instantiates in the
register file (Interface chapter, register map). Synthesis keeps all sixteen, and the spares stage
moves each pair side by side in one row, where global placement put its wired cell, beside the
read multiplexer. The pairs are FIRM and don't-touch. A metal change flips a bit by moving its net
from one cell's output to the other's.

``scripts/check_spares.py`` (``make check-spares``) measures the spare figures on the final DEF
and netlist: the mix of every cluster, every input on a tie cell of its own cluster, every output
open, the spares' share of the standard-cell area (1 to 3%), the Manhattan distance from the centre
of every site of every row to the centre of the nearest spare flop (at most 30 um), and the
revision that the wiring of the pairs gives. It also gives the utilization at placement with and
without the spares, and draws the clusters over the rows and macros
(``doc/images/rdo_lane_spares.png``, release 1.3).

Cost of the spares. The clusters take 378.9 um2, 1.56% of the standard-cell area, and 0.8
points of utilization at placement (63.2% with them, 62.4% without, release 1.3). Their own power
at TT is under 0.01 mW: tied inputs and clocks draw leakage only. Run nospare-1 built the release
1.3 checkout again without the clusters: against it the release reads 4.3 ps less setup at SS
(+21.8 against +26.1 ps), the same hold at FF (+9.3 ps), 1.5 mW more on the workload at TT
(196.45 against 194.97 mW, 0.9 mW of it in the clock network) and fewer hold buffers (1,512
against 1,935). That is one pair of layouts, which diverge from detailed placement on, so it
bounds the cost rather than separating it from the spread between layouts.

Metal-only ECO. ``make eco-metal ECO_NAME=NAME ECO_PATCH=FILE`` applies a patch to
``build/flow/6_final.odb`` and writes the result into ``build/eco/NAME/``, with a final DEF,
GDS, netlist, SPEF, the router's markers and antenna report, and the timing summary of every mode
(``flow/metal_eco.tcl``, then ``flow/final.tcl`` and the GDS merge). A patch is a text file of
these lines, with ``#`` for comments:

=============================  ===========================================================
Line                           Effect
=============================  ===========================================================
``revision BIT high|low``      wires the tie cell of that level of ID bit BIT, and leaves
                               the other driving a net of its own
``net NAME``                   creates a net
``connect INSTANCE PIN NET``   moves the pin onto NET, off its tie net or its old net
=============================  ===========================================================

Only a spare may have an output moved. An input of any other cell may be moved, which is how
the loads of a fixed signal go to a spare's output. The stage releases the don't-touch of the
spares and tie nets for the edit and sets it again, destroys the wires of every net it touched,
routes them again by incremental global routing and detailed routing, and stops if a touched net
is left without exactly one driver, if the router leaves a marker, or if any cell was added,
removed, moved, resized or turned. The kit's technology LEF has no antenna rules, so the antenna
report of the stage, like the flow's, judges nothing. After an ECO the spare check fails by design
on the spares it used. The base must be the released layout. Rebuild it with
``make gds`` in a clean clone of the release commit, and compare the SHA-256 of
``build/flow/final/rdo_lane.def`` and ``rdo_lane.gds`` with those in the release record. The stage
writes them into ``build/eco/NAME/base.sha256``. Sign-off of the ECO needs a configuration of its
own, with the new RTL in its design description, the resynthesised RTL as ``files.synth`` for
the equivalence check, the ECO's DEF and GDS as ``files.def`` and ``files.gds``, and a
``[frozen]`` section against the base's final DEF that keeps ``base_layers``, ``pins`` and
``outline``. The trial in ``trial/metal-1/`` is an example (run metal-trial-1). Its RTL and patch
were written for release 1.3, so ``make trial`` runs at commit cc6aef9, whose build gives that
layout. It is not part of CI, and the later layout does not need it.

Timing sessions. Every session times a gate's inputs one by one, as sign-off's timer does
(``tools/layout_settings.tcl``). A session on extracted wires reads the SPEF before the
constraints and again after them, as sign-off does, because the port budgets count from the
register nearest the mean clock arrival when the constraints are read. The ECO stage therefore
extracts in a session of its own, and the session that finds the swaps reads that SPEF first.
``make correlation`` times sign-off's 200 worst setup ends at SS and hold ends at FF of ``func``
again on the final database and compares them by path class (``flow/endpoint_slacks.tcl``,
``scripts/correlate.py``). It reads the timing files of the last sign-off run.

Routing. Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the power mesh.
Global routing keeps 10% of the tracks of M2 to M7 in hand and none of M6's, whose power straps
already block theirs, and the stage stops when any gcell edge is left over its capacity. Fillers
and decaps of every threshold voltage go in before detailed routing, so that the router's own check
covers them. The count of the router's markers is written to
``build/flow/reports/route/drc_count.txt``, the markers to ``drc.rpt``.

Final views. ``build/flow/final/`` holds ``rdo_lane.def``, ``rdo_lane.gds``, ``rdo_lane.v`` and
``rdo_lane.spef``. The DEF is written before extraction. The netlist leaves out taps, fillers and
decaps. The kit has one set of extraction rules, so one SPEF serves every corner. The GDS is
merged by KLayout from the DEF and the kit's cell GDS. The kit has no layout of the SRAM macros,
so they are empty cells under their own names, as in the kit's own flow.

Views for the chip. ``make handoff`` writes every hand-off view into ``build/handoff/`` from
``6_final.odb``, the final DEF and the SPEF. ``flow/views.tcl`` writes the two netlists and
``flow/abstract.tcl`` the abstract, whose obstructions ``scripts/abstract_lef.py`` cuts back
around the pins. ``flow/clock_arrivals.tcl`` measures, for each mode and corner in a session of its
own, the clock arrivals that sign-off's helper gives the port budgets, and ``flow/handoff_sdc.tcl``
writes them into stand-alone constraints of each mode. ``flow/timing_model.tcl`` writes a Liberty
model for each mode and corner, again one session each, from those constraints without their
``set_driving_cell`` lines, so that no port driver is counted into the model's arcs.
``scripts/pin_order.py`` writes the pin order from the final DEF. It stops on a pin that touches no
edge of the die or touches another pin on its layer. ``scripts/scan_description.py`` traces the
scan chains through the final netlist. ``make readback`` opens every view once
(``flow/readback.tcl`` in OpenROAD, ``scripts/check_views.py``) and compares the models and the
stand-alone constraints with the netlist's own timing. The Integration chapter describes the views.

``make views`` also runs ``scripts/check_handoff.py`` (``make check-handoff``), which writes
``build/flow/views/handoff.txt``. It requires the hand-off GDS to equal ``files.gds`` of
``signoff/rdo_lane.toml`` byte for byte, and both hand-off netlists to give every instance the same
cell and every pin and port the same net as ``files.def``, with taps, fillers, decaps and supplies
left out for ``rdo_lane.sim.v``. Sign-off's DRC reads ``files.gds``, and its LVS traces that GDS
against the connections of ``files.def`` and reads no Verilog netlist, so a hand-off set that passes
holds the layout and connections that DRC and LVS judged.

Reports. ``build/flow/reports/`` holds the placed design's reports, and ``cts/``, ``route/``
and ``final/`` those after the repair behind the tree (placement wires), after global routing
(global route wires) and on the extracted layout. Each has for every mode the setup summary at
SS and hold at FF (``MODE.summary.txt``), the failing endpoints by pairs of units
(``MODE.setup_units.txt``) and the clock trees (``MODE.clocks.txt``: latency and skew at each
corner, and each macro's clock lead over its request flops). ``cts/congestion.txt`` is a trial
global route of the repaired design, ``route/congestion.rpt`` lists any gcell edge over capacity.

Our own checks
--------------

The sign-off command measures most targets. These scripts cover the rest. The floorplan check
reads the placed design with its scan flops, before the clock tree, because the specification
sets utilization there. The SLVT share, the scan shift simulation and the four-state reset check
read the final design (``build/flow/final/rdo_lane.def``, or the netlist that
``scripts/scan_shift/def_to_verilog.tcl`` writes from it without taps, fillers and decaps), with
its clock tree, hold buffers and routed ECO. The route and BIST path checks read the routed
design too. Each prints one line a rule with its figure and PASS or FAIL, and exits
non-zero on any failure, including a missing input or a line it cannot parse.

==============================  ===============================================================
Check                           Rules
==============================  ===============================================================
``scripts/check_floorplan.py``  Cells, taps and macros fill 60 to 64% of the core (62% planned).
                                The outline is 3:2 within 1%, wider than tall. No cell but a
                                tap lies within ``macro_halo`` of a macro. ``res_`` pins are on
                                the west edge, ``coef_`` east, ``md_`` north, all others south.
                                Macros are placed N or FN (R0 or MY). The flow's signal and
                                clock layers end at M7, and nothing but the supplies uses M8
                                and M9. There are 16 scan chains, each within 10% of the mean
                                flop count, and every scan flop is on exactly one chain.
``scripts/check_slvt.py``       SLVT cells (masters ending in ``_SL``) are at most 28% of the
                                standard cells of a netlist or DEF. Taps, fillers and decaps
                                are not counted.
``scripts/scan_shift/``         A Verilator simulation of the final netlist shifts a random
                                pattern through all 16 chains with ``scan_en`` high, and checks
                                every scan output once the chain's length has passed. Cell
                                models come from Liberty, with our own model of the clock gate.
                                A chain with an odd number of flops inverts, because every
                                scan flop passes on its QN.
``tools/reset_xcheck.sh``       A four-state simulation of the RTL, and of the final netlist,
                                holds both resets for their minimum length
                                from an unknown start. None of ``res_ready``, ``coef_valid``,
                                ``coef_last``, ``md_valid``, ``md_no_winner``, ``hreadyout``,
                                ``hresp`` and ``irq`` may be unknown from then on. The bench is
                                ``tests/xcheck/rdo_lane_xcheck_tb.sv``.
``scripts/check_route.py``      On the routed design: no violation left by the router, and no
                                negative setup (SS) or hold (FF) slack in the final reports of
                                ``func``, ``mbist`` and ``shift``. A miss passes only where
                                ``signoff/pending`` lists it as ``flow_drc``,
                                ``flow_setup_MODE`` or ``flow_hold_MODE``.
``scripts/port_margins.py``     With ``--tolerance 25`` (``make check-port-tolerance``, which
                                ``make signoff`` runs): on sign-off's timing, every port group
                                keeps at least 25 ps of setup at SS and of hold at FF in
                                ``func``, ``mbist`` and ``shift``, so that each clock may arrive
                                25 ps earlier or later at the lane's pin.
``flow/shift_power.tcl``        Scan shift power at TT (``make shift-power``). It stops when
                                more than 1% of the drivers have no parasitics in the SPEF.
``scripts/check_bist_path.py``  On the final netlist: there are at least 36 SRAM macros, and
                                every read-data pin of each reaches a datapath flop's D pin
                                through buffers and inverters only. Other loads along the way
                                are allowed. A datapath flop is the capture register ``rdata``
                                of the macro's own collar, or any flop outside every
                                ``u_collar`` and outside ``u_mbist``, so the names survive
                                flattening. Which cells are buffers, inverters and flops comes
                                from the kit's Liberty files, and a master without one fails.
==============================  ===============================================================

The bad inputs are in ``tests/cases/checks/``. ``make checks-selftest`` runs each check on its
bad input and passes only when the check fails with the expected message. The BIST path check's
bad input is a copy of the final netlist in which ``tests/cases/checks/bist_path_insert.py`` puts
an AO22x1, wired as a 2:1 multiplexer with a tied select, between read-data bit 5 of the first
coefficient-buffer macro and its capture flop. The kit has no MUX2 cell, and synthesis builds
multiplexers from AO22. A second copy with two inverters in that place must pass. These two cases
need ``make gds`` first.

``scripts/unit_table.py`` is no check, but it must not leave a cell out. A named instance belongs
to the unit of its first hierarchical name (``u_fwd_engine`` and so on), and the script stops on a
name that no row of its list takes. Synthesis keeps those names only on registers, clock gates and
macros, so an unnamed logic cell takes the unit that most of its loads belong to, or where it
drives ports alone, that of its drivers. Cells left without either go to an explicit row
``other``, which the table lists with their masters and ports. The totals must equal the cell and
register counts of the synthesis summary. Its bad input, a register of an unknown unit, is part
of ``make checks-selftest``.

``scripts/overhead_table.py`` reads the final netlist, the scan chains and sign-off's power of each
instance. It takes the unit of a flow-inserted cell (a hold buffer, clock buffer or repair buffer,
which has no hierarchical name) by the unit table's vote, and stops on a missing input or column,
a line it cannot parse, and power that does not add up, per instance, over its groups and units,
or against sign-off's report. ``make overhead-selftest`` runs it on a small hand-written design in
``tests/cases/checks/overhead_good/`` and on a power file with one row that does not add up in
``overhead_bad/``.

With ``--activity`` the table also reads sign-off's toggle rate of every pin in the workload
(``activity/activity.tcl``) and adds the registers that hold their value. A flop's clocked share is
its CLK pin's toggles against those of its clock port (``clk`` or ``hclk``, measured in the same
file), and its data share is its QN toggles against that port's cycles. Flops are banded by clocked
share (50% or more, or less) and data share (under 2%, 2 to 10%, 10% or more), and the flops
clocked in at least half the cycles with data under 10% are split by unit and by kind. An enable flop
is one that synthesis named ``$_DFFE_``, ``$_SDFFE_`` or ``$_SDFFCE_``, a plain one ``$_DFF_`` or
``$_SDFF_``. A last table names the registers that hold the most power, with the bits and array
entries of one name taken together. The gating estimate takes the internal power of those enable flops, less one new clock
gate for every ``--gate-group`` flops (16 by default) of a unit, each priced at the median internal
and leakage power of the design's own clock gates. The script stops on a missing activity file, a
line before the closing ``foreach`` that it cannot parse, a missing clock port, and a flop without
CLK or QN activity. Its cases derive these faults from ``overhead_good/activity.tcl``, and the
good case must report two holding flops and the saving that the small design gives.

The scripts that write the hand-off set and read it back have cases of their own. Their inputs are
small and hand-written, and each script also runs on a good input, which must pass. A generator
that fails must leave no file behind. The read-back's cases are a small hand-off folder with its
read-back results, which ``tests/cases/checks/handoff_views.py`` writes, and copies of it with one
fault each.

===================================  ==========================================  ===========================
Script                               Bad inputs and the failure they must give   Good input
===================================  ==========================================  ===========================
``flow/handoff_sdc.tcl``             arrivals of the fast corner without         the ``func`` constraints
                                     ``hclk`` (no arrival of ``hclk`` at FF),    with arrivals of both
                                     a port budget with neither ``-max`` nor     clocks at both corners
                                     ``-min`` (a line that needs sign-off's
                                     helper)
``scripts/scan_description.py``      a chain left open between two flops (no     two chains with a lockup
                                     scan load after the first), a chain order   latch, a gated clock and
                                     that leaves out a flop (the order differs   a CKINVDCx20 of the repair
                                     at that flop)
``scripts/pin_order.py``             a pin 3 um inside the die (touches no       six pins, one or two on
                                     edge), two pins at one position (they       each edge
                                     overlap on M5)
``scripts/check_views.py``           no shift SDC and no GDS (cannot read),      the small hand-off folder
                                     a model 5 ps optimistic at one port, a
                                     scan chain 13% off the mean
===================================  ==========================================  ===========================

The read-back does not open the six Liberty models itself. The model sessions of ``make readback``
read them, and the script checks those sessions' logs and slacks, so a hand-off folder without the
models passes the script alone (the good folder has none).

``scripts/integration_tables.py`` writes the Integration chapter's tables of hand-off figures,
clock arrivals and scan from the built set and its read-back, and with ``--check`` fails when the
chapter differs. Its cases read the same small folder, with arrivals, Liberty models and a scan
header added: a chapter written from it must pass, a copy with one figure changed must fail and
show the line, and a folder without ``readback.txt`` must fail. ``scripts/correlate.py`` runs on
three ends of each side with sign-off's and the flow's slacks, which must pass with the margins
they give, and fails on an end that the flow leaves untimed and on a sign-off slack that is no
number. ``scripts/port_margins.py`` must pass on a port of each direction and fail on a port of no
group, and with ``--tolerance 25`` fail on a ``res_`` hold of 10.8 ps and pass at 10 ps. With a
pending list that has the row ``port-tolerance``, the miss at 25 ps must pass as listed and the
pass at 10 ps must fail, because the row would then be stale.
``scripts/check_handoff.py`` must pass on a nine-cell sample and fail on a copy with one pin
moved to another net, and ``scripts/worst_paths.py`` must read a short sign-off folder and fail on
the same folder with its setup report cut after line 40. ``flow/bist_mode_paths.tcl`` must fail
on the functional constraints with the ``bist_mode`` register held at 0 by case analysis, as the
constraints of release 1.3 held it, which leaves its paths untimed
(``tests/cases/checks/bist_mode_held.sdc``, on the final database). ``make checks-selftest`` runs
44 cases in all, 32 bad inputs and 12 good ones.

``make checks-final-selftest`` runs thirteen cases of the checks that read the final netlist or its
SPEF, on copies of it that ``tests/cases/checks/final_netlist_break.py`` writes with one fault
each: a scan flop behind a hold buffer takes its scan input from a constant (one chain must fail
the scan shift), the driver of ``coef_valid`` is cut (the four-state check must find it unknown),
a third of the standard cells become SLVT (the SLVT share must fail), a spare input moves to
another cluster's tie, a spare reset flop leaves reset, the first spare scan flop is stitched into
a chain between two chain flops (its QN then drives a load), and the wired tie cells of revision
bits 0 and 1 swap loads (the spare check must fail each). A copy of the final DEF without the
spare flops of the odd-numbered clusters must fail the spare check's reach, which then names the
count of sites out of reach and the farthest one. Three metal patches under ``tests/cases/eco`` must stop
``make eco-metal`` before routing: a spare inverter's output on its cluster's high tie net (two
drivers), a spare input on a new net that nothing drives, and the output of the wired revision tie
cell of bit 0 moved to another net (only spares may change an output). The shift power reads the final SPEF cut after
its first net and must stop on the drivers it leaves bare, and a copy of the ``func`` constraints
whose one budget reads the shell must fail ``make check-sdc-environment``. It needs ``make gds``
first, and the scan case builds a second simulation of about ten minutes, so it runs outside CI.

Equivalence
-----------

``make equiv`` proves a netlist of the flow equal to the RTL that ``design.json`` lists. By
default it takes the placed netlist, which ``scripts/scan_shift/def_to_verilog.tcl`` writes from
``build/flow/3_3_detail.def``, so the proof covers the scan swap, the stitched chains with their
lockup latches, the ``scan_en`` buffer tree and the buffers and sizes of placement.
``EQUIV_NETLIST=FILE`` names another netlist, for example the synthesized one in
``build/flow/synth/rdo_lane.v``. The RTL reference is written anew from the sources on every run,
and the work files go to ``build/equiv/``.

The proof holds scan off. ``scan_en`` is 0 throughout, and ``scan_out`` is taken off the
reference (where it is tied to 0) and off a copy of the netlist (where it ends the chains), so the
shift path itself is left to the scan shift simulation. The 36 macros are compared at their pins.
Both clocks, ``clk`` and ``hclk``, are listed. Because they are asynchronous, the check does not
look for glitches on clocks and resets and does not judge the crossings between them, which the
sign-off's crossing check covers. Registers of the netlist may power up in any state that the RTL
can also be in. Where the RTL leaves a value unknown, the netlist must agree for every value it
can take, so an unknown that reaches a register or port (such as an index out of range) fails the
proof or leaves it without an answer. The check prints the reference's warnings before the proof
for that reason. It fails on a difference, on a missing input or a refused netlist, and on a proof
that finds no answer within 30 minutes (``EQUIV_BUDGET_S``).

The synthesized netlist's inner stages guide the search, so the proof of the placed netlist needs
``make synth`` from the same sources. We measured these proofs at ``COLUMNS`` = 8 (179,235 cells
after synthesis) with four threads:

=========================================  ===========  =======
Netlist                                    Preparation  Proof
=========================================  ===========  =======
synthesized (``build/flow/synth``)         5 s          158 s
placed and stitched (``3_3_detail.def``)   14 s         155 s
=========================================  ===========  =======

Preparation is the reference, the copy of the netlist and, for the placed design, writing its
netlist from the DEF (10 s). Each proof peaked at about 5.5 GB of memory.

The whole lane fits one proof, so it is not split into units. ``make checks-selftest`` runs the
check on ``tests/cases/checks/equiv_gate_changed/rdo_activity.v``, the synthesized netlist of
``rdo_activity`` with one NAND2 replaced by an AND2, and expects it to fail as not equivalent.
That case is one unit, because a netlist of the whole lane is about 24 MB. A placed netlist of
the whole lane with one NAND2 replaced by an AND2 in the output path also failed, but only after
1,480 s and with no answer rather than a difference: the checker found the changed registers and
the gate but no run from power-up that shows the change at a port.

Release
-------

A release is the commit that holds its own record, so that a clean clone of it signs off as it
stands. ``runs/signoff.csv`` is that record: the figures that sign-off compares on every later run
without ``--record`` (wire length, slack, power, cell count, bench intervals and others, each
within its tolerance). We make a release in this order.

#. In a clean clone of the candidate, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It must
   give SIGNOFF PASS (the record check is then not applicable) and our own checks must pass.
#. In the same clone, ``make views THREADS=8``, then ``make doc-integration VIEWS_RUN=NAME`` and
   ``make doc-port-margins SIGNOFF_RUN=NAME`` with the names of the two runs, which write the
   Integration chapter's tables from that build; the same names become the defaults of
   ``VIEWS_RUN`` and ``SIGNOFF_RUN`` in ``Makefile.flow``.
#. Commit ``runs/signoff.csv`` and the chapter from that clone, with the README's figures of that
   run. This commit is the release. Nothing of ``rtl/``, ``constraints/`` or ``tb/``, and no
   stage script or setting of ``flow/``, may change between the candidate and it. Scripts that
   only read the built layout (the hand-off views, the port paths, the shift power) may.
#. In a fresh clean clone of the release commit, ``make signoff THREADS=8`` without ``--record``.
   This is the release's sign-off, and it must give SIGNOFF PASS with the record compared. Then,
   on the same build, ``make checks-final-selftest``, ``make views THREADS=8`` (which fails when
   a table of the Integration chapter differs from the views it built) and
   ``signoff run signoff/rdo_lane.toml --release -j 8 --out build/so_release``.
#. Write ``runs/release-VERSION.rst`` with the verdict lines of those runs, the SHA-256 of the
   final DEF and GDS (the base of any later metal ECO), the worst setup and hold paths that
   ``make worst-paths`` excerpts from the record run's sign-off folder with two or three sentences
   on where their slack goes, and a table of every changed figure, and add the release to the
   README's release table with its commit, date and runs. This commit names the release commit
   and changes no recorded figure.

A release that changes no recorded figure, such as one of documents and scripts only, keeps the
record it has and starts at step 3. If a later commit moves a recorded figure, the record is
renewed the same way, from step 1. A release is named by its commit in the README's table. A
tag is not used, because a clone of the repository does not carry it.

Continuous integration
----------------------

CI runs ``.ci/run`` in a fresh clone. It stops at once when the clone's file system has less
than 10 GB free (the build takes about 5 GB, and a full disk otherwise shows up as a failed
layout stage or compiler run far from its cause), installs the Debian packages and pytest that
the project uses, then runs ``make -k ci``, which runs:

#. ``signoff run signoff/rdo_lane.toml --only lock,design,bench,coverage,mutants``
#. the model's tests
#. the unit tests of the faults mended since release 1.3 (``make unit-regressions``)
#. the flow at full size through detailed routing and the final views
#. ``signoff run signoff/rdo_lane.toml --early`` on the placed DEF, into its own folder
#. the floorplan check on the placed design and the four-state reset check of the RTL
#. the route check (router DRC and negative slack that ``signoff/pending`` does not list)
#. the SLVT share, the four-state reset check and the spare check of the final netlist
#. the BIST path check on the final netlist
#. the checks' self-test, after the flow because its BIST path cases copy the final netlist
#. the equivalence proof of the final netlist against the RTL

The scan shift simulation runs in ``make checks`` and ``make signoff`` only, because its Verilator
build of the whole netlist takes longer than the rest of CI together. Any failing step fails the
run. ``make -k`` still runs the independent steps after a failure,
so one run shows every fault.
