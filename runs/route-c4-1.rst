First clock tree and route (route-c4-0, route-c4-1)
===================================================

These runs took the flow from detailed placement to a routed, filled layout with its GDS. They
ran on a netlist at ``COLUMNS`` = 4 (125,939 cells and 32,609 registers after synthesis), which
has the size of the four-column lane but does not yet work as one, because the datapath at four
columns is still being written. Timing figures therefore show what the flow does, not what the
lane will reach. ``COLUMNS`` = 4 was a local setting for these runs only.

The tree stage takes the 36 macros' clock pins off before the tree, builds the trees of ``clk``
and ``hclk``, and hangs each macro on a buffer of its own that climbs the tree until the macro
leads its request flops by 20 ps at FF. Repair behind the tree, on the global routes and the
router's check follow as described in the build notes (section Flow).

Macro branch
------------

With a BUFx4 as each macro's own buffer, 20 macros led their request flops by 2 to 17 ps at FF
even on the net of their clock gate, the highest the branch may climb. The BUFx4 drives two
clock pins of 25 fF each. A BUFx12f took 15 to 20 ps off that edge, and every macro then reached
at least 19 ps::

  macro branch u_inv_transpose.g_bank[0]...  level 3 of 3, lead at ff 3.1 ps     (BUFx4)
  macro branch u_inv_transpose.g_bank[0]...  level 3 of 3, lead at ff 21.2 ps    (BUFx12f)

The first tree stage also timed its result with the constraints read before the tree. The
input delays then counted from the ideal clock edge against propagated capture clocks, which
gave -252 ps of hold at the ``res_`` pins. The stage now reads the constraints again once the
tree is marked built, and that miss became the -41.8 ps that the port budgets give against the
mean arrival with OCV, which hold repair mends with a buffer at each such input.

Global routing
--------------

With a fifth of every layer's tracks held back, global routing left five gcell edges of M6 one
track over the adjusted capacity, though every one still had free tracks. M6 carries the power
straps at a 5.4 um pitch, so it keeps a tenth in hand now, and no edge is over capacity. The
stage stops on any edge over capacity (the router writes its congestion report only then). In
route-c4-1 the busiest gcells, over the row-result store near (74, 24) um, are at 120% of what
detailed routing can fill, and 1.1% of the die is above 100%.

Router check
------------

route-c4-0 left 1,884 markers after detailed routing, 1,708 of them on M4 at x = 26.13 um, where
the residual buffer column's pins end (corner spacing, end of line and metal spacing against the
macros' own supply pins). Its pin edge lay 1 nm short of an M3 track, where the rows' pin edges
lie midway between two tracks. One site further east put it midway too, and 40 markers were left.
Those lay where two macros touch: the back-to-back macros of neighbouring pairs stood 10 nm
apart, and the coefficient buffer's two rows touched. Their obstructions and pins on M1 to M4
reach their edges. With 2.16 um (both halos) between such macros, the router left none.

Fillers go in before detailed routing, in both Vts: an LVT cell needs an LVT filler beside it,
and with RVT fillers alone the stage stopped (DPL-0050).

Figures of route-c4-1
---------------------

Flow timing (setup at SS, hold at FF, 5% OCV, both modes the same):

================================  =========  ==========  =========  ==========
stage                             setup WNS  setup TNS   hold WNS   area um2
================================  =========  ==========  =========  ==========
detailed placement (ideal clock)  -117.4 ps  -4,428 ps   -11.8 ps   32,252
behind the tree, repaired         -5.3 ps    -35 ps      10.0 ps    33,181
global route, repaired            7.8 ps     0           10.1 ps    33,491
extracted                         6.7 ps     0           6.3 ps     33,491
================================  =========  ==========  =========  ==========

=============================  ================================================================
item                           value
=============================  ================================================================
clk tree                       1,167 buffers, depth 9 to 11, 358 to 367 ps at the registers
                               (SS, placement wires), skew 8.3 ps, slew at most 58.5 ps
hclk tree                      27 buffers, depth 4, 167 to 168 ps, skew 1.6 ps
macro lead over request flops  19 to 40 ps at FF (mean 26), 28 to 66 ps at SS (extracted)
hold buffers                   9,769 (7,364 behind the tree, 2,405 on the global routes)
standard cells                 143,314 (26% LVT, no SLVT), 36 macros, 51% of the core
global route                   no gcell edge over capacity, 14.7% of the tracks used
router markers                 0 (``reports/route/drc_count.txt``), antennas 0
wall time                      8 min 46 s from an empty build folder to the GDS
=============================  ================================================================

The hold buffers are the price of the hold margin of 10 ps and of three kinds of path. About
3,300 sit in front of the inverters that drive the macros' inputs behind the request flops, a
lead of about 20 ps being a little short of what a request flop's clock-to-output at FF leaves
against the macros' 55 ps derated hold. About 2,700 end at scan inputs, where neighbours in a
chain sit under different leaf buffers, and about 650 at data inputs, the budgeted input pins
among them. A larger macro lead is not reachable on the gated clock nets, whose trees under
the gate are three levels deep for 28 of the 36 macros. The specification has the macros on
``clk`` without a gate, and there the branch could climb above the gates. Chains restitched
by clock leaf after the tree would take most of the scan ones.

Sign-off on the routed layout
-----------------------------

``signoff run signoff/rdo_lane.toml --only slack,electrical --out build/so_slack -j 4`` took
38 minutes, most of it in the shift mode's sessions::

  PASS  electrical   19 of 19 items passed, 2239 s
  PASS  slack        63 of 63 items passed, 2255 s
  setup/func/SS 0.012883 ns (at least 0), u_inv_engine...u_pair0.carry[1]$_DFF_P_/QN to ...exact_q[56]$_DFF_P_/D
  hold/func/FF 0.000998 ns (at least 0), md_threshold[5] to u_md_port.threshold[5]$_DFF_P_/D
  output_setup/func/SS 0.050108 ns (at least 0), u_core_reset_sync.u_second/QN to md_valid

==========================  ==========  ==========
figure                      flow        sign-off
==========================  ==========  ==========
setup WNS at SS (func)      6.7 ps      12.9 ps
hold WNS at FF (func)       6.3 ps      1.0 ps
hold WNS at TT (func)       not timed   6.4 ps
mean ``clk`` arrival        not timed   336 ps SS, 205 ps FF
==========================  ==========  ==========

Sign-off finds setup 6 ps better and hold at FF 5 ps worse than the flow, at the ``md_threshold``
pin flops, whose input delay counts from the mean arrival of ``clk``. The flow's hold margin of
10 ps covered that difference here, with little left over.

``signoff run signoff/rdo_lane.toml --only routing,antenna,placement --out build/so_route -j 4``
took 21 minutes::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 74 s
  PASS  routing      6 of 6 items passed, 1272 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  routing rules pass 0 violations
  routing opens pass 0 of 154527 signal nets open
  routing top_layer pass 0 nets above M7
  placement taps pass 12.42 um (at most 30)

Repeatability
-------------

A second ``make gds`` from an empty build folder took 11 min 21 s with every report and wrote
the same synthesis netlist, the same DEF at every stage, the same final DEF and the same final
netlist (equal sha256). Its GDS differed only by KLayout's time stamps, which ``flow/gds.py``
now leaves out, and two GDS written since then are equal.

Not checked
-----------

No equivalence check or gate simulation was run on the final netlist, and the scan shift check
was not run on it. No whole sign-off run was made. Static IR drop was not analysed. The flow's
Liberty and LEF views of the block are not written yet. The picture of the routed layout
(``build/flow/final/rdo_lane.png``) is covered by the M8 and M9 mesh and shows little of the
wiring.
