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

``make views`` runs the flow through to the GDS where needed and copies the
views into build/handoff/. The pin stage writes the pin order file to
build/flow/rdo_lane.pin_order, and the scan stage writes the chain list to
build/flow/rdo_lane.scan_chains. The flow writes the final DEF, GDS,
netlist and SPEF (run route-c4-2). The LEF and the Liberty views of each
corner are not written yet.

====================  ==========================================  =====================
View                  Content                                     Per
====================  ==========================================  =====================
GDS                   the full layout, with the macros merged     block
LEF                   abstract with pins, M1 to M7 obstruction    block
                      and the M9 supply pins
Liberty               timing model of the block's ports           corner (SS, TT, FF)
netlist               the routed netlist with scan and BIST       block
SPEF                  parasitics of the routed block              corner
SDC                   constraints                                 mode (func, mbist,
                                                                  shift)
pin order             every pin with its edge, index along the    block
                      edge, layer and centre in um
scan chains           the flops of each chain in shift order      block
====================  ==========================================  =====================

The corners are SS (0.63 V, 100 C, maximum RC), TT (0.7 V, 25 C, nominal RC)
and FF (0.77 V, 0 C, minimum RC). Each Liberty view is written in a session
with its own corner alone, from constraints without a driving cell on the
clock ports, so that every arc carries its own corner's delays and no
clock-port driver is counted twice. The SRAMs have typical views only, so the
block's Liberty arcs that pass through a macro rest on the macro's typical view
derated by 10% and are estimates.

Placement at the chip
=====================

The LEF obstructs M1 to M7 over the whole block, so no chip signal crosses the
lane. M8 and M9 carry the lane's own power mesh, to which the chip connects,
and no signals. The lane is placed in R0 or MY, which keep its macros in a
legal orientation. In MY the ``res_`` pins are on the east edge and the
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
on M8 and M9 with narrow M7 straps between them. No signal or clock is routed
above M7. Every free site of the rows holds a filler or a decap cell.

The requirements allow a static drop of 2.5% of the supply per rail, shared
between the chip and the lane because their drops add. The lane takes 1.5%
(10.5 mV at the typical corner's 0.7 V) from its M9 supply pins to its cells,
and leaves 1.0% (7.0 mV) to the chip's bumps and upper grid. The lane's
analysis feeds each rail at points on its M9 straps with a 50 um pitch per
rail, VDD at x = 12.5 + 50i and y = 12.5 + 50j um from the die's lower-left
corner and VSS 25 um further in both directions (Specification, section Power
grid and static IR drop). The chip must connect each lane's M9 straps at that
pitch or closer. Where it cannot, the lane's drop must be computed again with
the chip's own feed points. The macros count as 2.0 mW per two-port and
1.5 mW per single-port instance, estimates that the kit's views do not
replace. During the memory BIST every macro is accessed in every cycle, so the
chip's own analysis of a BIST run should use at least these macro figures for
all 36.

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
