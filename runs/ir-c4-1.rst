Static IR with the bump model (ir-c4-1)
=======================================

The routed lane of route-c4-2 read 8.82% of drop on VDD and 5.90% on VSS with the
specification's bumps, against 2.5% a rail. This run reworks the grid and the feed points and
routes the lane again from the power-grid stage with ``make gds``.

Cause
-----

The base figures come from ``signoff run signoff/rdo_lane.toml --only power,ir`` on the routed
lane as it stood (power 286.0 mW at the typical corner)::

  fail drop/VDD: 8.8249 % (at most 2.5), 61.8 mV at u_inv_transpose.g_bank[3].u_sram.u_macro
  fail drop/VSS: 5.897 % (at most 2.5), 41.3 mV at u_fwd_transpose.g_bank[7].u_sram.u_macro
  Average IR drop  : 2.74e-02 V      (VDD)

The drop was high everywhere, not only at the macros. On a 12 um map of ``ir/VDD.voltage.csv``
the cells read 14 to 20 mV right beside a bump, 25 to 45 mV across the die, and the
inverse-transpose macros 55 to 62 mV. At 286 mW each VDD bump carries about 17 mA, and the
analysis put all of it into one M9 strap at one point. M8 and M9 were 1.6 um straps every
10.8 um a rail, so the mesh was about 2.7 ohm a square for each rail, and the spread from each
point took most of the drop. The macros added their own 10 to 15 mV, since one M5 strap a rail
crossed each 8.36 um macro and one M7 strap a rail took the current on to M8.

Changes
-------

- Feed points: each bump now lands on a 16 um square pad that feeds every M9 strap of its rail
  under it, at points 2 um apart (``scripts/power_sources.py``; the specification, section Power
  grid and static IR drop, gives the reasons). VDD has 648 points on 24 bumps, VSS 495 on 20.
- M8 and M9: 1.6 um straps every 5.4 um a rail, 1.1 um between VDD and VSS.
- M7: 0.544 um straps every 5.4 um a rail, so every M6 pitch has its way up.
- M5: straps every 2.7 um a rail, which puts three or four a rail across each macro.

Grid variants
-------------

Each variant below was measured before routing it, with sign-off's own IR scripts
(``ir/VDD.tcl`` and ``ir/VSS.tcl`` of the base run) on a copy of the base run's routed database
whose grid was torn up and built again, with the base run's instance power. Placement and
routing are those of route-c4-2, so these figures are estimates of the grid alone.

==============================================  ==========  ===========  ==========
grid                                            feed        VDD          VSS
==============================================  ==========  ===========  ==========
route-c4-2 (sign-off, base run)                 points      8.82%        5.90%
route-c4-2 grid                                 pads        4.17%        3.96%
mesh and M7 at 5.4, own macro M5 at 1.08        points      2.92%        3.55%
mesh and M7 at 5.4, own macro M5 at 1.08        pads        1.33%        1.70%
mesh and M7 at 5.4, core M5 at 2.7              pads        1.58%        1.88%
==============================================  ==========  ===========  ==========

The pad model and the stronger mesh each take about half of the drop away. A first version of
the own macro grid kept a halo around each macro, and the core's M5 straps stopped there, so the
row rail along the halo had no via up for 37 um and read 14.2 mV on VSS. With the grid ending at
the macro's edge the estimate was the best of the table, but both routes of it (macro straps
from 0.3 um and from 1.0 um off the pin edge) left 18 and 23 router markers, shorts and
end-of-line spacing on M4 at the pin edges of row-store banks 1, 3 and 5, where the core's VDD
strap, centred 0.05 um inside the edge, had been cut. The lane is routed with the last variant,
whose macros keep the core's straps as before.

Routed result
-------------

``make gds`` from the power-grid stage on 4 threads: global route left no gcell edge over its
capacity (the tightest gcells at (142.5, 23.9) um at 120% of what detailed routing can fill,
1.6% of the die above 100%), the router left 0 markers, and ``make check-route`` passes 7 of 7.
Global routing used the upper signal layers as follows.

=====  ==========  =======
layer  route-c4-2  ir-c4-1
=====  ==========  =======
M5     11.2%       11.8%
M6     22.6%       22.5%
M7     12.5%       13.1%
=====  ==========  =======

M7's tracks after the adjustment fell from 1,006,846 to 853,683 gcell-edge units, because its
straps now come twice as often.

=====================  ==========  ==========
flow, final            route-c4-2  ir-c4-1
=====================  ==========  ==========
setup at SS (func)     7.6 ps      6.0 ps
hold at FF (func)      7.9 ps      4.9 ps
setup at SS (shift)    2174.9 ps   2185.6 ps
hold at FF (shift)     7.3 ps      4.9 ps
=====================  ==========  ==========

``mbist`` equals ``func`` in both runs.

Sign-off
--------

``make power-sources`` and then ``signoff run signoff/rdo_lane.toml --only power,ir --out
build/so_ir -j 4`` on the routed lane (power 285.9 mW)::

  pass drop/VDD: 1.5823 % (at most 2.5), 11.1 mV at u_inv_transpose.g_bank[4].u_sram.u_macro
  pass drop/VSS: 1.7487 % (at most 2.5), 12.2 mV at u_fwd_transpose.g_bank[7].u_sram.u_macro
  fail pending/drop/VDD: nothing fails under the pending row rdo_lane:ir:drop/VDD: remove the row
  fail pending/drop/VSS: nothing fails under the pending row rdo_lane:ir:drop/VSS: remove the row

Both rows are now gone from ``signoff/pending``.

====  ==========  =======
rail  route-c4-2  ir-c4-1
====  ==========  =======
VDD   8.82%       1.58%
VSS   5.90%       1.75%
====  ==========  =======

Both rails are under the requirements' 2.5%, but not under the 1.5% that the specification
gives the lane as its own share, with the bumps and pads counted inside the lane's analysis.

Not run
-------

The kit's DRC deck and LVS have not seen the new grid. The M8 and M9 straps now stand 1.1 um
apart where they were 3.8, which the technology LEF allows (1.0 um between straps wider than
1 um), but the deck may hold its own rule for wide metal. Timing was checked by the flow's own
reports only, not by sign-off.
