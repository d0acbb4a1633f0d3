===========
Integration
===========

The chip carries twenty ``rdo_lane`` instances, two per encoder core, each a
hard block with its own outline, pins and power mesh. The two lanes of a core
face the core's mode-decision compare tree with their north edges, take their
candidates from the west and send levels to the entropy coder at the east.
Software reaches each lane over AHB-Lite at the south edge, where the clocks,
resets and scan ports also enter. These notes give what the chip needs to
place, connect, time and test the lane. The ports themselves are defined in the
Interface_ chapter and the budgets behind them in the Specification_.

Hand-off views
==============

``make views`` runs the flow through to the GDS where needed, writes the
abstract LEF and the timing models, and copies the views into build/handoff/.
The pin stage writes the pin order file to build/flow/rdo_lane.pin_order, and
the scan stage writes the chain list to build/flow/rdo_lane.scan_chains. The
flow writes the final DEF, GDS, netlist and SPEF, and from the final database
and that SPEF the LEF and the Liberty models.

====================  ==========================================  =====================
View                  Content                                     Per
====================  ==========================================  =====================
GDS                   the full layout, with the macros merged     block
LEF                   abstract with the signal pins on M4 and     block
                      M5, the VDD and VSS pins on M9, and every
                      layer obstructed over the block
Liberty               timing model of the ports in ``func``       corner (SS, FF)
netlist               the routed netlist with scan and BIST       block
SPEF                  parasitics of the routed block              block (one extraction
                                                                  serves both corners)
SDC                   constraints                                 mode (func, mbist,
                                                                  shift)
pin order             every pin with its edge, index along the    block
                      edge, layer and centre in um
scan chains           the flops of each chain in shift order      block
====================  ==========================================  =====================

The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each with the kit's
libraries of that corner. The kit has one set of extraction rules, so the same
SPEF serves both. No typical-corner model is written.

Abstract
--------

The LEF (build/flow/final/rdo_lane.lef) describes the lane as one block of
286.74 x 191.16 um with its 487 signal pins and the two supply pins. The
``res_`` and ``coef_`` pins are on M4 at the west and east edges, and the
``md_``, AHB, scan, clock and reset pins on M5 at the north and south edges.
VDD has 26 and VSS 27 straps on M9, 1.6 um wide and each rail 10.8 um apart,
running from y = 1.07 to 190.09 um. Every layer that the lane uses, M1 to M9
and the threshold-voltage implants, is obstructed over the whole block, pins
included, so the chip connects to a pin only from outside the block edge (the
signals) or on the pin's own strap (the supplies).

Timing models
-------------

Each model (build/flow/final/rdo_lane_ss.lib and rdo_lane_ff.lib) holds the
lane as one cell, ``rdo_lane``, in a library named ``rdo_lane_ss`` or
``rdo_lane_ff``. It is written from the routed database with its extracted
SPEF, propagated clocks and the ``func`` constraints, so ``scan_en`` is low and
the scan ports carry no arcs. Every input that reaches a register has a setup
and a hold check against its clock, every registered output a late and an early
clock-to-output arc (the early one is the timing group with an ``sdf_cond``),
and each clock pin its insertion delay as a minimum and maximum clock tree
path, a minimum period and a minimum pulse width. The AHB inputs that the
register map never reads (``haddr[1:0]``, ``htrans[0]``, ``hsize``,
``hburst``, ``hprot``, ``hwdata[31:8]``) have no check, and ``hresp``, which
is held low, has no arc. Times are in ps and loads in fF.

The arcs already carry the lane's on-chip variation (5%, early and late) and
the 10% on the macros' typical views, so the chip should time the lane's cell
without a derate of its own. Arcs that pass through a macro rest on that
typical view and are estimates.

Each corner is written in a session that loads only that corner's libraries.
With both corners loaded in one session, the FF model took the SS minimum
period of ``clk`` (726 ps instead of 399 ps), though its arcs did not change.
The constraints are the ``func`` ones without their
``set_driving_cell`` lines, because a driver on the clock port would otherwise
be counted into every arc and the chip's own clock driver comes on top. With
this layout the models came out identical with and without those lines. Path
exceptions with ``-to`` or ``-through``, which here are only the bounds of the
crossings between ``clk`` and ``hclk`` inside the lane, are not carried into the
model.

The table gives the models' arcs by interface, written on the routed database
of run route-c4-2 (rebuilt from the same sources, with the same final slack of
+7.6 ps for setup at SS and +7.9 ps for hold at FF). Each figure is the range over the interface's pins at the
smallest clock slew and load of the tables. Checks and arcs count from the
lane's clock pin, so the lane's insertion delay is inside them. With propagated
clocks at the chip they apply as they stand. With ideal clocks the timer moves
the lane's clock pin earlier by its clock tree path, as if the chip's tree
balanced the lane's registers with its own (in sta, ``res_data[0]`` then needs
hold until -157 ps at SS instead of +225 ps).

==================  ========================  =================  =================
Ports               Arc                       SS (ps)            FF (ps)
==================  ========================  =================  =================
``res_`` inputs     setup                     -159 to -54        -112 to -71
``res_`` inputs     hold                      138 to 238         120 to 158
``res_ready``       clock-to-output, late     538 to 539         310 to 315
``coef_`` outputs   clock-to-output, late     450 to 538         261 to 304
``coef_`` outputs   clock-to-output, early    424 to 499         249 to 288
``coef_ready``      setup                     23 to 41           -9 to -7
``md_`` outputs     clock-to-output, late     408 to 447         245 to 266
``md_threshold*``   setup                     -125 to -103       -101 to -91
``md_threshold*``   hold                      189 to 203         136 to 150
AHB inputs          setup                     -55 to 6           -41 to -18
AHB inputs          hold                      49 to 111          48 to 73
AHB outputs         clock-to-output, late     409 to 1005        215 to 510
``clk``             clock tree path           262 to 382         163 to 236
``hclk``            clock tree path           135 to 163         86 to 99
``clk``             minimum period            726                399
==================  ========================  =================  =================

The clock tree rows give the minimum and maximum clock tree path of a rising
edge. The latest AHB outputs are the ``hrdata`` bits.

Placement at the chip
=====================

The LEF obstructs every layer over the whole block, so no chip signal crosses
the lane. M8 and M9 carry the lane's own power mesh and no signals, and the
chip connects to its M9 supply straps. The lane is placed in R0 or MY, which
keep its macros in a legal orientation. In MY the ``res_`` pins are on the east edge and the
``coef_`` pins on the west.

Every budgeted port has its first or last flop within about 15 um of the pin.
The budgets assume a BUFx2_ASAP7_75t_R driver and a 5 fF load at each port, so
the chip must place its own flop or buffer close enough to the lane that its
wire stays within that load.

Clocks and resets at the boundary
=================================

=============  ============  ============================================================
Port           Source        At the boundary
=============  ============  ============================================================
``clk``        core clock    741 ps in ``func`` and ``mbist``, 5 ns in ``shift``
``hclk``       fabric clock  2.5 ns in ``func`` and ``mbist``, 5 ns in ``shift``,
                             asynchronous to ``clk``
``rst_n``      chip reset    asynchronous, active low, synchronised inside
``hresetn``    fabric reset  asynchronous, active low, synchronised inside
=============  ============  ============================================================

Neither clock is divided or generated inside the lane, and the lane forwards
no clock. Port delays count from the mean arrival of each clock at the lane's
port registers. The Liberty view gives that insertion delay for each clock pin,
and the chip's clock tree must balance its own flops at the lane's ports
against it. The lane's port registers lie within about 30 ps of the mean
arrival.

Each clock has a buffer tree of its own inside the lane, built of LVT buffers
from the clock pin, with its register skew bounded at 30 ps. In run route-c4-2
``clk`` reached its registers after 280 to 437 ps at SS and ``hclk`` after 146
to 181 ps. These figures will move with the netlist, so the
chip should take them from the Liberty view of the delivered block. The 36
macros hang on a branch of their own that leads their request flops by 19 to
40 ps at FF, so that their 50 ps input hold is met inside the lane. Nothing of
this branch is visible at the ports.

The two resets are independent and may be asserted and released in any order.
Each must stay low for at least its minimum length (Interface chapter, section
Resets), and ``hready`` must be high for at least one ``hclk`` cycle while
``hresetn`` is low. The reset synchronisers are not on the scan chains, so both
resets must be high during scan test.

Constraints by mode
===================

The lane's constraints are written by clock and interface for each mode
(constraints/rdo_lane.func.sdc, rdo_lane.mbist.sdc and rdo_lane.shift.sdc).
Each mode's file sources the shared files beside it (clocks, ports, crossings
and modes), so the hand-off copies the whole constraints folder. The port
budgets use the sign-off command's SDC helper for arrivals at the mean clock
latency, which ports.sdc sources from that command's installation.
They time the block itself. At the chip level the lane is timed by its Liberty
view, and the lane's port budgets become the chip's budget for each path to or
from a lane pin, as the table gives. The ``mbist`` constraints differ from the
``func`` ones only inside the lane, where the BIST controller owns the collars,
so the chip sees the same budgets in both.

=========  ===============================================================================
Mode       What the chip provides
=========  ===============================================================================
func       ``res_`` inputs at most 333 ps after the mean ``clk`` arrival and ``res_ready``
           taken within 333 ps, ``coef_`` within 300 ps, ``md_`` within 480 ps each way,
           AHB within 1.25 ns of ``hclk`` each way, ``scan_en`` held low
mbist      the same clocks and budgets as ``func``, while software runs the memory BIST
shift      both clocks at 5 ns from their own pins, ``scan_en`` high, each scan port within
           1 ns of its clock's mean arrival
=========  ===============================================================================

The crossings between ``clk`` and ``hclk`` are bounded inside the lane, each
with its reason written above it in the constraints. The chip adds no
exception for paths inside the lane.

Power and static IR drop
========================

The lane's grid has follow-pin rails on M1 and M2, straps on M5 and M6 that
also cross the macros, where they reach the macros' M4 supply pins, and a mesh
on M8 and M9 with M7 straps between them. No signal or clock is routed
above M7. Every free site of the rows holds a filler or a decap cell.

The requirements allow a static drop of 2.5% of the supply per rail, shared
between the chip and the lane because their drops add. The lane takes 1.5%
(10.5 mV at the typical corner's 0.7 V) from its M9 supply pins to its cells,
and leaves 1.0% (7.0 mV) to the chip's bumps and upper grid. The lane's
analysis feeds each rail through bumps with a 50 um pitch per rail, VDD at
x = 12.5 + 50i and y = 12.5 + 50j um from the die's lower-left corner and VSS
25 um further in both directions, each on a 16 um square pad that joins every
M9 strap of its rail under it (Specification, section Power grid and static IR
drop). The chip must place its bumps at that pitch or closer, with pads of at
least that size joined to all the lane's M9 straps beneath them. Where it
cannot, the lane's drop must be computed again with the chip's own feed points.
The macros count as 2.0 mW per two-port and 1.5 mW per single-port instance,
estimates that the kit's views do not replace. During the memory BIST every
macro is accessed in every cycle, so the chip's own analysis of a BIST run
should use at least these macro figures for all 36.

Scan
====

=============  ==================================================================
Item           Value
=============  ==================================================================
chains         16, ``scan_in[i]`` to ``scan_out[i]``, chain 0 starting on
               ``hclk`` flops, every chain ending on ``clk`` flops
lengths        within 10% of the mean (measured figures in the run records)
shift          200 MHz on both clocks, ``scan_en`` high, 1 ns outside the
               lane on every scan port, each way
scan enable    drives every scan flop and every clock gate's test enable
lockup         DLLx1 latch where a chain passes from ``hclk`` to ``clk`` flops
off-chain      the four flops of the two reset synchronisers (DFFASRHQNx1)
=============  ==================================================================

The chip connects the 16 chains to its test controller or concatenates them. A
scan output comes from the last flop of its chain through the port buffer, so
the chip's capture flop sees it as an ordinary port path on the chain's clock.
Every scan flop passes its data on from its inverted output, so a chain with an
odd number of flops inverts what it shifts. The chain list gives the membership
and order of every chain.

Memory BIST
===========

The BIST has no pins of its own. The chip's software or test controller starts
it through the register file and reads the result there.

1. Set CTRL[0] if an interrupt is wanted, then write 1 to BIST_CTRL.
2. Keep ``coef_ready`` high, or the lane waits to drain (STATUS[4]).
3. Wait for ``irq`` or for STATUS[5].
4. Read STATUS[6] for pass or fail, BIST_RESULT for the first failing macro and
   address, BIST_FAILMAP0 and BIST_FAILMAP1 for every failing macro, and
   BIST_CYCLES for the length of the run.

The lane closes its own input during the run, so the chip need not stop the
``res_`` source. The run takes 1,287 core cycles after the drain
(Specification, section Memory BIST), and all twenty lanes can run at once.

.. _Interface: interface.html
.. _Specification: specification.html
