Scan shift power (shift-power-1)
================================

The chip's test plan needs each lane's power while the chains shift. In ``shift`` every clock
gate is open through its test enable, the 64 macro clock gates included, and the collars'
request flops are chain members, so random patterns reach the macros' enables, addresses and
data, and all 36 macros are clocked, read and written at 200 MHz. Sign-off prices only the
``func`` workload, so ``make shift-power`` prices shift with a script of our own
(``flow/shift_power.tcl``): the final netlist with its SPEF at TT, the ``shift`` constraints
(both clocks at 5 ns, ``scan_en`` high), activity 0.5 with duty 0.5 on every register output and
scan input, every other input still, and the rest propagated by the timer's power analysis.
Activity 0.5 is random data. The chains invert (each flop passes on its inverted output), so a
scan input that alternates in every cycle makes every flop change in every cycle, activity 1.0,
which ``FLOW_SHIFT_ACTIVITY=1.0`` prices.

Results
-------

``make shift-power`` on the final netlist and SPEF of each build, mW at TT:

==============  =================  =================  =================  =================
Group           1.1, random        1.1, alternating   1.2, random        1.2, alternating
==============  =================  =================  =================  =================
registers       16.36              25.20              16.24              25.00
combinational   25.50              50.97              25.17              50.32
clock network   3.76               3.79               3.77               3.80
macros          34.89              39.32              34.89              39.32
total           80.50              119.28             80.08              118.45
==============  =================  =================  =================  =================

Release 1.1 is the build of signoff-c4-14, release 1.2 the build of tolerance-a2. The build of
signoff-c4-15, from a clean clone, gave the same figures to the hundredth of a mW. The macros take 43% of the random figure and 33% of the alternating
one: 30.2 to 34.7 mW of internal power that their typical-only Liberty charges at every clock
edge and access, and 4.6 mW of leakage. No group holds a majority, so the wrappers stay as they
are in this release. Keeping the macro clocks shut while ``scan_en`` is high would save most of
the macros' internal power, since they hold no scan state. That is a change of the SRAM wrappers
for a later release, with the SRAM gate bench and the equivalence check following it.

Checks
------

The script refuses a SPEF that leaves more than 1% of the drivers without parasitics (a SPEF of
another layout). The final SPEF leaves 252 to 259 of about 153,500 nets bare, all of them unused
outputs. With the SPEF cut after its first net (``make checks-final-selftest`` makes that file)
it stopped as it should::

  Error: shift_power.tcl, 49 shift power: 153371 of 153362 drivers have no parasitics in .../bare.spef

(the drivers count the input ports too). Cut before its first net, the SPEF did not parse at all,
which also stops the script, but on the reader's error rather than the script's own check.

The figure is an estimate: it rests on the macros' Liberty and on statistical activity rather
than a simulated shift, so correlated patterns (all zeros, all ones) would give less.

Not run: a gate simulation of a real shift pattern with its own activity file.
