Static IR within the lane's share (ir-c4-2)
===========================================

The lane of route-c4-5 passed the requirements' 2.5% a rail but read 1.58% on VDD and 1.75% on
VSS, over the 1.5% that the specification gives the lane as its own share. This run finds where
the drop builds up, changes the grid at those places, and routes the lane again from the
power-grid stage with ``make gds``.

Cause
-----

``signoff run signoff/rdo_lane.toml --only ir --out build/so_ir -j 4`` on route-c4-5 as
rebuilt in this worktree (setup +20.4 ps, 0 router markers, power 286 mW)::

  pass drop/VDD: 1.5829 % (at most 2.5), 11.1 mV at u_inv_transpose.g_bank[4].u_sram.u_macro (141.07, 175.92)
  pass drop/VSS: 1.75 % (at most 2.5), 12.2 mV at u_fwd_transpose.g_bank[7].u_sram.u_macro (270.238, 113.28)

Every one of the worst twenty nodes is a macro. On a 12 um map of ``ir/NET.voltage.csv`` the
macros stand 4 to 6 mV above the cells around them, the inverse-transpose row along the north
edge worst on VDD. On VSS the whole east strip reads 6 to 8 mV before any macro is counted,
because the VSS bump array starts 25 um later than the VDD array in both directions. VSS has 20
bumps against 24 (the 495 against 648 feed points follow from that), and its last bump column
at x = 237.5 um lies 49 um from the east edge, where the forward-transpose row ends.

To split the drop, we ran sign-off's own ``ir/NET.tcl`` again with single resistances set to
almost zero. An ideal M8 and M9 leaves 6.5 mV on VDD and 6.0 mV on VSS, so the mesh carries
4.6 mV of VDD's and 6.2 mV of VSS's worst drop. Ideal V4 and V5 cuts take 1.8 mV off VDD and
1.4 mV off VSS. ``ir/VDD.current.csv`` shows why the macros stand out. The analysis counts each
macro at 5.3 to 6.3 mW (the requirements' estimate on top of the Liberty view's internal
power), about 9 mA for an inverse-transpose bank, and the current leaves the M4 pins through
the three core M5 straps a rail that cross the macro. It reaches M6 only at the five M6 straps
a rail over the macro, each crossing with two V5 cuts.

Grid variants
-------------

Each variant was measured before routing it, with sign-off's ``ir/VDD.tcl`` and ``ir/VSS.tcl``
of the base run on a copy of the routed database whose grid was built again, and with feed
points written from the new M9 straps. Rebuilding on the routed database left out 156 VSS via
stacks along macro halos, so the table gives the worst macro of each rail, which those stacks
do not reach.

===================================================  ==========  ==========  ====================
grid                                                 VDD (mV)    VSS (mV)    routed
===================================================  ==========  ==========  ====================
route-c4-5 grid                                      11.08       12.25       0 markers
M8 and M9 2.0 um every 6.0 um                        10.48       10.90
macro M5 at 1.35 um, own grid a macro                8.89        11.27       not built, see below
both of the above                                    8.31        9.90
M8 and M9 2.0 um, macro M6 at 2.7 um, no halo        9.01        9.87        228 markers
M8 and M9 2.0 um, macro M6 at 2.7 um, 1.08 halo      9.06        10.02       0 markers
===================================================  ==========  ==========  ====================

M8 and M9 were 1.6 um straps 1.1 um apart. The rules ask 1.0 um between any long straps on
these layers and allow 2.0 um at most, so 2.0 um every 6.0 um a rail is the largest share of
metal they take, a third of each layer a rail.

Denser M5 over the macros needs a grid per macro, so that its straps keep the core's positions
beside the pin edges, where ir-c4-1 had router shorts once they moved. Those positions lie in
the halo, left of the macro's origin, and the flow's pdngen draws no strap at a negative offset,
so we left M5 alone. M6 straps at twice the core's density over the macros give most of the
same gain, and the M5 straps at the pin edges stay the core's. Without a halo the core's M6
straps ended at the macro edge beside the macro grid's, and the router found 224 V6 cut-spacing
and 4 M6 spacing markers there, all on the grid. With the 1.08 um halo it found none.

Routed result
-------------

``THREADS=4 make gds`` from the power-grid stage (commit 6aa72ab): the router left 0 markers,
global routing no gcell edge over its capacity (the tightest at (62.7, 33.1) um at 121% of
what detailed routing can fill, 2.2% of the die above 100%), and ``make check-route`` passes
7 of 7. M6 carries 22.6% of its tracks, as before.

=====================  ==========  ==========
flow, final            route-c4-5  ir-c4-2
=====================  ==========  ==========
setup at SS (func)     20.4 ps     21.4 ps
hold at FF (func)      9.8 ps      9.2 ps
setup at SS (shift)    2174.6 ps   2180.8 ps
hold at FF (shift)     9.8 ps      9.2 ps
=====================  ==========  ==========

``mbist`` equals ``func`` in both runs.

Sign-off
--------

``make power-sources`` (576 VDD and 462 VSS feed points, since the M9 pitch grew) and then
``signoff run signoff/rdo_lane.toml --only ir --out build/so_ir_fix -j 4`` (power 286 mW)::

  pass drop/VDD: 1.2903 % (at most 2.5), 9.03 mV at u_inv_transpose.g_bank[4].u_sram.u_macro (141.07, 175.92)
  pass drop/VSS: 1.4304 % (at most 2.5), 10 mV at u_fwd_transpose.g_bank[7].u_sram.u_macro (270.238, 113.28)

====  ==========  ==========  ===========
rail  route-c4-5  ir-c4-2     lane share
====  ==========  ==========  ===========
VDD   1.58%       1.29%       1.5%
VSS   1.75%       1.43%       1.5%
====  ==========  ==========  ===========

Both rails are now within the lane's share, VSS with 0.5 mV to spare, and the worst nodes are
the same two macros as before.

Not run
-------

``signoff run signoff/rdo_lane.toml --only drc --out build/so_drc_fix -j 4`` on this build
passed (``drc 3 of 3 items passed``, 21 minutes), so the wider M8 and M9 straps and their V8
cuts keep the rules. LVS, the timing checks of sign-off and a whole sign-off run have not seen the new grid, and
timing rests on the flow's own reports. With the halo, the VSS M5 strap that runs 0.24 um
outside the pin edge of inverse-transpose banks 1, 3, 5 and 7 now ends below the macro, since
it no longer meets an M6 strap in the halo. The VDD strap over those pin edges is unchanged,
and the router left no marker there. The macro power stays an estimate, and counted on top of
the Liberty views it errs high.
