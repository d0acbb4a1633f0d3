Cells and power beyond synthesis (overhead-1)
=============================================

Synthesis gave 132,152 cells, and the routed lane of release 1.0 has 148,748 standard cells, 8,838
of them hold buffers. Before we try to win back hold buffers and clock power we measured where the
routed design spends them. The build is the release build of commit 9619ace (run signoff-c4-9):
its final netlist, database, SPEF and scan chains, and sign-off's per-instance power at TT on the
workload (``power/instances.tsv``) and toggle rate of every pin in the same workload
(``activity/activity.tcl``). ``make overhead`` ran on it with ``OVERHEAD_FLOW`` and
``OVERHEAD_SIGNOFF`` pointing at that build's folders, which it only reads. It wrote
``overhead.txt`` (``scripts/overhead_table.py``) and ``clock_structure_ss.txt`` and
``clock_structure_ff.txt`` (``flow/clock_structure.tcl``, mode ``func``), which are committed
beside this record in ``runs/overhead-1/``. The clock-structure session took 24 s and the table 23 s.

Hold buffers
------------

Most hold buffers sit on scan paths, and nearly all of those join two flops on different branches of
the clock tree (a branch is the ungated trunk or the output of one of the 13 clock gates). A hold
buffer's cause is taken from the pins that its chain of hold buffers finally drives and from where
the chain starts.

===========  =======  =====  ========
cause        buffers  share  area um2
===========  =======  =====  ========
macro input       34   0.4%       2.5
scan           6,941  78.5%     588.3
port             451   5.1%      39.7
other          1,412  16.0%     113.1
total          8,838   100%     743.5
===========  =======  =====  ========

::

  scan: 3,730 flop pairs on 16 chains, 1 to 6 hold buffers a pair
  scan pairs by clock tree             pairs  with hold buffers  share
  different clock branches             4,796              3,463  72.2%
  one branch, different leaf buffers   7,474                260   3.5%
  one leaf buffer                     21,537                  5  <0.1%

Pairs whose second flop hangs on one of the five macro-bank branches (``u_rowstore_gate``,
``u_coefbuf_gate``, ``u_inv_transpose_gate``, ``u_resbuf_gate``, ``u_fwd_transpose_gate``) got hold
buffers in 98.5 to 100% of cases, pairs into other branches in 45 to 79%. We read this as the
chains being stitched by placement alone. Across two branches the launch and capture clocks share
only the trunk above the gates, so the 5% early and late derates act on most of the insertion delay
(about 200 ps at FF) instead of a few ps below a common buffer. The macro-bank branches also arrive
20 to 30 ps after the others at FF (below).

The strict "macro input" cause is small, but 556 of the "other" buffers end at the collar's
inverter in front of a macro pin (193 row-result store, 291 transposes, 63 coefficient buffer, 9
residual buffer), so about 590 buffers serve macro inputs in all. The rest of "other" ends at
flop D pins (785) or logic (71). Port hold buffers are on ``res_`` (331), ``md_`` (112) and AHB
(8), none on ``coef_``.

Cells by origin
---------------

=================================  =======  =====  ========  ========
origin                               cells  share  area um2  power mW
=================================  =======  =====  ========  ========
synthesis (resized in place)       130,336  87.6%  22,563.5     60.73
hold buffers                         8,838   5.9%     743.5      0.54
clock tree buffers                   1,139   0.8%     242.3     17.72
scan_en buffer tree                  2,114   1.4%     186.0      0.00
scan port gates, lockup latch           29  <0.1%       2.9      0.00
port buffers                           427   0.3%      32.0      0.01
repair buffers and resized logic     5,865   3.9%     514.3      1.25
total                              148,748   100%  24,284.5     80.25
=================================  =======  =====  ========  ========

The hold buffers take 3.1% of the standard-cell area but only 0.54 mW, because the scan paths that
hold most of them do not toggle in the workload. A hold-buffer recovery wins area and routing, not
power.

Power
-----

Sign-off's ``power_mw`` of 288.7 mW is the 220.7 mW of ``instances.tsv`` plus 68.0 mW that sign-off
adds for the macros (``macro_mw`` of the limits, 2.0 mW a two-port and 1.5 mW a single-port
instance). The script checks both sums against sign-off's report. Our groups agree with sign-off's
own clock (17.83 mW) and sequential (49.32 mW) figures.

=============  =======  ===========  ============  ==========  ========  ======
group            cells  internal mW  switching mW  leakage mW  total mW  share
=============  =======  ===========  ============  ==========  ========  ======
clock network    1,152         5.19         12.64        0.00     17.83    8.1%
registers       33,834        45.48          3.82        0.02     49.32   22.3%
hold buffers     8,838         0.42          0.12        0.00      0.54    0.2%
other logic    104,924         4.88          7.66        0.03     12.56    5.7%
macros              36       135.75          0.06        4.64    140.45   63.6%
total          148,784       191.72         24.28        4.70    220.71  100.0%
=============  =======  ===========  ============  ==========  ========  ======

Of the 80.25 mW of standard cells, the clock network takes 22.2% and the registers 61.5%, most of
it internal power that the clock edges drive. The four macro-bank units lead by unit because of
their macros (inverse transpose 38.3 mW, row-result store 35.2, forward transpose 35.0,
coefficient buffer 33.7), then the inverse engine (24.2 mW) and forward engine (20.8 mW). The
other units are each under 6 mW.

Clock structure
---------------

``clk`` has 1,109 buffers and 13 clock gates over 33,367 registers and 36 macros, and ``hclk``
30 buffers over 467 registers. Every branch keeps its registers within 5 to 14 ps of each other at
SS, but the branches of the macro-bank units come out later than the rest of the tree.

================================  =========  ==========  ==========
branch (insertion mean, ps)       registers  SS          FF
================================  =========  ==========  ==========
clk trunk                             1,182  323.0       195.4
u_fwd_gate                            7,681  323.2       199.0
u_inv_gate                            8,759  319.3       193.9
u_coefbuf_gate                        1,362  376.6       227.4
u_rowstore_gate                       1,530  373.7       224.2
u_inv_transpose_gate                  1,120  369.7       217.6
u_fwd_transpose_gate                  1,112  368.8       220.3
u_resbuf_gate                           903  364.0       216.1
================================  =========  ==========  ==========

Every macro hangs on its own unit's gated branch, one clock gate deep. Its lead over its request
flops is 19.5 to 47.5 ps at FF (mean 29.0) and 33.3 to 77.3 ps at SS (mean 52.7), against the
20 ps at FF that the tree stage aims for on placement wires. The coefficient-buffer macros lead
most (68.9 to 77.3 ps at SS, bank 5 33.3 ps). A macro's own buffer taps its branch two or more
levels above the request flops' leaf buffers, so its lead follows the delay of the late bank
branch below that point.

The port registers hang on the trunk (``res_`` inputs, ``md_`` inputs), on ``u_output_gate``
(``coef_``) and on ``u_md_gate`` (``md_`` outputs). Their spread is 2.1 to 13.3 ps at SS. The
``clk`` groups arrive on average 6.3 to 10.0 ps before the mean register arrival (330.5 ps at SS,
201.5 ps at FF) that the budgets count from, so an input path has that much less hold margin
against its minimum input delay of 0. The ``res_`` and ``md_`` inputs carry 443 of the 451 port
hold buffers.

Registers that hold their value
-------------------------------

The registers take 45.48 mW of internal power, and half of it sits in flops that are clocked in at
least half the cycles while their data changes in fewer than one cycle in ten. The table takes each
flop's clocked share from its CLK pin's toggles against its clock port's (``clk`` 2.699e9 a second
in this workload, ``hclk`` 8e8), and its data share from its QN toggles against the port's cycles.
Leaf clock is the power of the clock cell that drives the flop's CLK net, shared equally among the
net's loads.

===========  ===========  ======  ===========  =============
clocked      data          flops  internal mW  leaf clock mW
===========  ===========  ======  ===========  =============
50% or more  under 2%     12,890        16.32           6.17
50% or more  2 to 10%      4,686         6.25           2.07
50% or more  10% or more  11,452        20.22           5.10
under 50%    any           4,805         2.69           0.95
total                     33,833        45.48          14.30
===========  ===========  ======  ===========  =============

The first two rows hold 17,576 flops with 22.57 mW of internal power and 8.24 mW of leaf clock,
so about 30.8 mW of the 67.15 mW of registers and clock network serve flops that mostly hold. Of those, 6,924 are enable flops (``$_DFFE_`` 6,082 and ``$_SDFFE_`` 842, 8.86 mW) and 10,642 are
plain (``$_DFF_`` 10,069 and ``$_SDFF_`` 573, 13.69 mW). A first count had 12,430 flops and
16.1 mW in the lowest band. Nearly all of the difference is flops on ``hclk`` (register file and
crossings), which that count measured against the core clock's rate, so that they fell below 50%.

=====================  =====  ===========  =========  ========
unit (first two rows)  flops  internal mW  enable mW  plain mW
=====================  =====  ===========  =========  ========
inverse engine         2,663         3.91       0.76      3.16
forward engine         2,678         3.59       0.78      2.82
input and header       3,231         3.56       3.07      0.48
coefficient buffer     1,358         2.19       0.31      1.88
SSE and rate           1,505         1.87       0.47      1.40
sequencer              1,110         1.73       1.63      0.10
forward transpose      1,071         0.97       0.00      0.97
row-result store         984         0.92       0.00      0.92
cost tables              515         0.85       0.84      0.00
inverse result           352         0.52       0.18      0.34
=====================  =====  ===========  =========  ========

Clock gating of the enable flops alone could save at most 7.96 mW. That is their 8.86 mW of
internal power less 440 new clock gates, one for every 16 enable flops of a unit (one 16-bit
sample), each at 2.04 uW, the median internal and leakage power of the lane's 13 clock gates. Their
share of leaf clock (3.36 mW) would come on top, so the existing enables reach 11.3 mW at best. A
gate saves only in the cycles in which its enable is low, and the activity gives the flops' data
toggles, not the enables' duty, so both figures are upper bounds. Recovering 5% of the workload power
(14.4 mW) therefore needs new enables in the RTL as well. The plain holders take 13.69 mW of
internal power, and the largest are the engines' ``token`` registers (2,612 flops, 3.48 mW) and the
write-data and capture registers of the SRAM collars (``macro_wdata`` and ``rdata``, 2,028 flops,
2.56 mW). The largest enable holder is the input's ``line_data`` (2,048 flops, 2.20 mW).

What we can change in the flow
------------------------------

* Stitch the scan chains by clock branch first and by placement within a branch, so that a chain
  crosses a branch only where it must. Most of the 6,941 scan hold buffers sit on the 4,796
  crossings.
* Balance the clock gates' branches, so that the macro-bank branches stop arriving 20 to 30 ps
  late at FF. That also sets the macro lead nearer its aim.
* The ``macro_clock_lead`` aim of 20 ps on placement wires still left about 590 hold buffers in
  front of the macros. Whether a larger aim removes them, and what it costs the macro input setup
  at SS, needs a flow run.

Not measured
------------

This run changes no design file and ran no flow. Which hold check each buffer was inserted for
(mode and corner) is not in the database, so causes come from the netlist's connections. The
explanation by derates across branches is our reading of the scan-pair counts, not a timing
report of those pairs. Power is sign-off's at TT on the functional workload only, so scan shift,
in which the scan hold buffers do toggle, is not priced. Internal power of the registers is not
split into the clock pin's share and the data's, because ``instances.tsv`` gives one figure an
instance. The gating estimate assumes that a flop's whole internal power goes when its clock
stops, and that 16 enable flops of a unit can share one gate. No gate was inserted, so their
timing, placement and area are untried. Leaf clock power is shared by count of loads, not by pin
capacitance, and the buffers above the leaves are given to no flop. The clock structure is of ``func``; ``mbist`` and ``shift`` use the same tree.
