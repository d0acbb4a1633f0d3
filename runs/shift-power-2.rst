Scan shift power on the release 1.3 layout (shift-power-2)
==========================================================

``make shift-power`` (``flow/shift_power.tcl``, method as in run shift-power-1) on the final
netlist and SPEF of the release 1.3 layout: the build in ``build/`` whose final DEF and GDS have
the SHA-256 of the release record (433f8f15..., b8bd7bca...), at TT with the ``shift``
constraints.

First attempt
-------------

On the release 1.3 layout the script stopped before pricing anything::

  shift power: 2701 of 153248 nets' drivers have no parasitics
  Error: shift_power.tcl, 49 shift power: 2701 of 153248 drivers have no parasitics in build/flow/final/rdo_lane.spef

The spares' outputs are open by design (the Build chapter's spare plan), so the timer lists
each of them as a driver without parasitics: 2,440 of the 2,701. The 1% guard against a SPEF of
another layout, written for release 1.2, counted them. The script now lists the open outputs of
``spare_*`` cells apart, checks that the two counts add up to the timer's total, and applies the
1% guard to the rest.

Results
-------

After that change, mW at TT::

  shift power: 261 of 153248 nets' drivers have no parasitics (2440 open spare outputs aside)

==============  =================  =================  =================  =================
Group           1.2, random        1.2, alternating   1.3, random        1.3, alternating
==============  =================  =================  =================  =================
registers       16.24              25.00              16.40              25.29
combinational   25.17              50.32              25.53              51.02
clock network   3.77               3.80               3.90               3.93
macros          34.89              39.32              34.89              39.32
total           80.08              118.45             80.71              119.56
==============  =================  =================  =================  =================

The 1.2 columns are run shift-power-1's. Release 1.3 reads 0.6 mW (random) and 1.1 mW
(alternating) more. Its layout differs from 1.2's in the spare cells (whose inputs are tied and
clocks held low, so they draw leakage only), in the placement, tree and repair that followed from
them, and in the revision's tie cells; this run does not separate those parts.

Checks
------

The 261 bare drivers are unused outputs, as in run shift-power-1 (252 to 259 there). The guard
still fails on a SPEF cut after its first net (case ``final_shift_power`` of
``make checks-final-selftest``, rerun after the change).

Not run: a gate simulation of a real shift pattern with its own activity file.
