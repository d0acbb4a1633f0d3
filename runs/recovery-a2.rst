Power recovery, attempt 2: macro clock gates (recovery-a2)
==========================================================

Run overhead-1 put 140.5 mW of the 220.7 mW in sign-off's per-instance power on the 36 SRAM
macros, 135.8 mW of it internal. The macros' Liberty gives the clock pin an energy of 1.345 per
rising and per falling edge with no condition, and almost nothing on the other pins, so that
figure is the clock pins toggling at the rate of their buffer's gate. The workload enables the
macros far less often than that: the coefficient buffer's chip enables are high in 0 to 12% of
the cycles, the row-result store's read and write enables in 21% and 8%, the residual buffer's in
7% and 13%, against clock pins that toggle in 31 to 100% of the cycles (activity of run
signoff-c4-11). Registers that hold their value, the target of the first plan, offered at most
8 mW without new enables. The macro clock pins offered about 90 mW.

The change
----------

Each SRAM wrapper now holds a clock gate (``rdo_clock_gate``) in front of every macro clock pin:
one on a single-port macro, opened by the request flop of its chip enable, and one on each port
of a two-port macro, opened by the port's request flop. Each gate also opens while the buffer's
reset is high, which gives the two-port models the idle edges that arm their same-word count. A
macro clock pin thus toggles only at the edges at which its port is enabled, and those are the
only edges at which the macro did anything before. The RTL, the tree stage and the global route
changed; ``constraints/`` and ``tb/`` did not.

Three layouts came before the one that was signed off:

#. With the gates behind the buffer's gate, as synthesized (ICGx1 in RVT), a gate took 78 ps at
   FF to drive the macro's 25 fF pin, with 290 ps of slew. Every macro then clocked 25 to 50 ps
   after its request flops (hold at FF -69.6 ps before the tree stage's repair). The tree stage
   now makes the macro gates ICGx8DC in LVT (18 ps at FF, 35 ps of slew).
#. With ICGx8DC the gates still sat behind the buffer's gate, which is as high as the stage could
   hang them, so the gate's delay came off the macros' lead: 5 to 33 ps at FF, 4,466 hold
   buffers. The gates now take the lane clock, with the buffer gate's enable ANDed into their
   own. An edge passes only where both gates would have passed it, so the macros see the same
   edges, and the stage can hang the gate above the buffer's gate. The layout met timing in the
   flow (setup +7.9 ps, hold +7.6 ps, 3,729 hold buffers), and ``signoff run --only power,slack``
   (folder ``so_power``) gave 194.93 mW, setup +7.7 ps and hold +7.6 ps.
#. Its whole sign-off (run signoff-c4-13, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
   clean clone of e5d9447) failed equivalence, and was stopped after it::

     FAIL  equiv        4 of 6 items passed, 962 s
           fail registers: 48 of 33902 registers' next states differ from the synthesised
           netlist: u_coefbuf.g_bank[0].u_sram.u_macro_gate.u_icg, ... and 43 more
           fail macros: 48 of 4648 macro inputs differ from the synthesised netlist:
           u_rowstore.g_bank[7].u_sram.u_macro/rclk, ... and 43 more

   The stage had hung 48 of the 64 gates on nets below the buffer's gate. Those pass the same
   edges, since the gate's enable holds the buffer gate's, but the check compares each gate's
   clock with the one synthesis gave it, the lane clock. The stage now hangs a macro's gates no
   lower than its buffer's gate. The leads rose to 27 to 60 ps at FF, and one edge of the global
   route under the row-result store's south row went one track over the 15% reserve, with free
   tracks left, twice in a row (the second time with M2 at 12%). With 12% kept on every signal
   layer the route had no edge over and the detailed route no marker.

A review of the first version, made before its layout was judged, found R34 to R37 of the
Design review chapter. R34 and R35 are the first two layouts above. The SRAM gate bench
(``tests/unit/sram_gate/run.sh``) came with it: each gated wrapper runs against release 1.0.1's
ungated wrapper, behind a unit gate with its own random enable. It passes 3 of 3 seeds in
Verilator and 1 in the four-state simulator, and it fails with a read gate opened by the write
enable and with ``rst`` taken out of the two-port gates' enables. The lane bench passed 12 of 12
on the RTL (``tb/run.sh``).

Results
-------

The whole sign-off of the last layout (run signoff-c4-14, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone of 179c9f1, 57 minutes) passed, with our own checks::

  PASS  lock 3/3, size 2/2, placement 4/4, structure 7/7, grid 7/7, design 14/14, bench 15/15,
        coverage 3/3, lvs 7/7, equiv 6/6, crossings 9/9, rtl 6/6, macros 15/15, parasitics 3/3,
        electrical 19/19, corners 14/14, slack 63/63, power 4/4, routing 6/6, gatesim 22/22,
        ir 2/2, drc 3/3, mutants 2/2, exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30,
        goals 5/5
  SIGNOFF PASS rdo_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make overhead`` on that build wrote the tables in ``runs/recovery-a2/`` (generated by
``scripts/overhead_table.py`` and ``flow/clock_structure.tcl``). Against release 1.0.1 and the
first attempt, each from its own whole sign-off:

==================================  ==================  ==================  ==================
figure                              release 1.0.1       attempt 1           attempt 2
                                    (signoff-c4-9)      (signoff-c4-12)     (signoff-c4-14)
==================================  ==================  ==================  ==================
power, workload at TT               288.7 mW            288.09 mW           195.72 mW
macros, with the 68.0 mW estimate   208.45 mW           208.46 mW           116.10 mW
clock network                       17.83 mW            17.81 mW            17.48 mW
registers (sequential)              49.32 mW            49.12 mW            49.35 mW
hold buffers                        8,838               2,795               2,627
routed standard cells               148,748             141,965             142,283
synthesized cells                   132,152             132,152             132,223
clock gates                         13                  13                  77
setup at SS                         +19.1 ps            +15.9 ps            +9.5 ps
hold at FF                          +8.0 ps             +3.3 ps             +8.7 ps
macro clock lead at FF              19.5 to 47.5 ps     18.7 to 40.6 ps     31.1 to 68.6 ps
port skew, ``clk`` at SS            13.2 ps             12.0 ps             21.2 ps
signal wire length                  859,132 um          864,188 um          876,992 um
static IR drop, worst rail          1.48%               1.48%               1.10%
utilization at placement            62.6%               62.4%               62.8%
==================================  ==================  ==================  ==================

Power falls by 93.0 mW, 32% of release 1.0.1's, and all of it is the macros' clock pins: their
internal power in ``instances.tsv`` fell from 135.75 to 43.40 mW, and the 68.0 mW that sign-off
adds for the macros is a fixed estimate that no design change moves. The 64 gates and their
buffers add 0.3 mW of clock network. The saving rests on the macros' Liberty, which charges a
clock edge the same whether the macro is enabled or not. A macro whose Liberty charges a
disabled edge less would save less, and the kit gives no other view to compare with.

Setup slack fell from +15.9 to +9.5 ps. The worst path is still an ``md_threshold`` input into
its pin flop through four hold buffers, whose budget counts from a register on another branch.
The hold buffers stay below the goal of half of release 1.0.1's (4,419), and below attempt 1,
since the macros now lead their request flops by more: the buffers in front of macro pins fell
from 592 to 278 (23 at macro inputs and 255 behind the collars' inverters). Port hold buffers
rose from 539 to 813, 631 of them on ``res_`` inputs and 176 on ``md_``. Those registers hang on the trunk and
arrived 6 to 10 ps before the registers' mean arrival, from which the port budgets count (run
overhead-1). The macro gates' buffers now load the trunk's nets, which we take to have moved
those arrivals further, but the port paths' reports were not read. The port flops' branch is left
for a later change.

Not checked: the power of scan shift, in which every macro gate is open, is not priced; the
tables of the Integration chapter and the views of this build are in run views-4.
