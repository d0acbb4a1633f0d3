===========
Integration
===========

The chip carries twenty ``rdo_lane`` instances, two per encoder core, each a
hard block with its own outline, pins and power mesh. The two lanes of a core
face the core's mode-decision compare tree with their north edges, take their
candidates from the west and send levels to the entropy coder at the east.
Software reaches each lane over AHB-Lite at the south edge, where the clocks,
resets and scan ports also enter. This chapter gives what the chip team needs
to place, connect, time and test the lane. The ports are defined in the
Interface_ chapter and the budgets behind them in the Specification_.

Figures named views-1 come from the run record of that name, which wrote the
hand-off set from the routed layout of run route-c4-5 (rebuilt at commit
22f460f with the same final slack, +20.4 ps setup at SS and +9.8 ps hold at
FF). The hand-off set of release 1.0 was built by ``make views`` in the clean
clone of commit 9619ace, on the database that run signoff-c4-9 judged with
SIGNOFF PASS, and every view was read back without a failure (record
release-1.0). The arrival and slack tables below are those of views-1 unless
they name another run. The lane is signed off, and the last section lists
what rests on estimates.

Hand-off set
============

``make views`` brings the flow up to date, writes every view from the routed
database (``build/flow/6_final.odb``), its DEF and its SPEF into
``build/handoff/``, and reads each view back once (``build/flow/views/readback.txt``).
Nothing in that folder is committed. On 4 threads the whole target took 24
minutes from a routed build, most of it in the twelve timing sessions of
OpenROAD (views-1).

==================================  ==========================================================
File                                Content
==================================  ==========================================================
``rdo_lane.gds``                    the layout, standard cells merged from the kit's GDS; the
                                    36 macros are empty cells under their master names
``rdo_lane.lef``                    abstract: size, signal and supply pins, obstructions
``rdo_lane_MODE_CORNER.lib``        Liberty model for ``func``, ``mbist`` and ``shift`` at
                                    ``ss`` and ``ff`` (six files)
``rdo_lane.v``                      final netlist with scan chains, clock gates, BIST, taps,
                                    fillers, decaps and supply pins (for LVS and power)
``rdo_lane.sim.v``                  the same without taps, fillers, decaps and supply pins
                                    (for simulation and timing)
``rdo_lane_ss.spef``,               parasitics of the routed lane; the kit has one set of
``rdo_lane_ff.spef``                extraction rules, so both files hold the same extraction
``rdo_lane.MODE.sdc``               stand-alone constraints of each mode (below)
``rdo_lane.pin_order``              every signal port with its edge, order, layer and centre
``rdo_lane.scan``                   scan description for test generation
==================================  ==========================================================

The kit has no layout of the three SRAM masters (``fakeregfile_128x64``,
``fakeregfile_64x64`` and ``fakeram7_128x64``), so the GDS cannot carry
them. Their cells are empty and keep their names, so the chip's merge can
replace them with the memory layouts by name. Sign-off's DRC and LVS read the
same GDS with the macros as black boxes.

The Liberty models and the SDC files are in ps, fF and kohm. Each model is
written in a session that loads only its own corner and mode, because a
session with both corners gave the fast model the slow corner's
clock-to-output and minimum period. The cell is ``rdo_lane`` in the library
``rdo_lane_MODE_CORNER``. Its ``area`` attribute is the standard-cell area
that the writer sums (33,598 um2); the footprint is the LEF's.

Stand-alone constraints
-----------------------

The project's constraints (``constraints/``) count every port budget from the
mean clock arrival at the lane's registers, through a helper of the sign-off
command that finds the register nearest that mean and passes it as
``-reference_pin``. The chip has no sign-off installation, so
``flow/handoff_sdc.tcl`` writes each mode's constraints as one file that
needs nothing else. It measures the helper's register and its early and late
arrival in an OpenROAD session per mode and corner, on the hand-off netlist
with the parasitics read before the constraints as sign-off does, writes them
into the file's header and adds them to the budgets: the late arrival to every
``-max`` delay and the early one to every ``-min`` delay, as the timer does
with a reference pin. Set ``rdo_lane_corner`` to ``ss`` or ``ff`` before
reading a file. It defaults to ``ss``.

On the netlist with its SPEF, the stand-alone files gave every sampled port,
inputs and outputs, in every mode and at both corners, the slack that the
project's constraints with the helper give, within 0.05 ps (views-1).

Timing at the chip
==================

At the chip the lane is one cell of its Liberty model. Each model holds, for
every input that reaches a register, setup and hold checks against its clock
pin, for every registered output a clock-to-output arc, and for each clock
pin its clock tree path (minimum and maximum), minimum period and pulse
width. Arcs count from the lane's clock pin, so the lane's insertion delay is
inside them. The setup and hold checks already carry the lane's on-chip
variation (5%) and the 10% on the macros' typical views. The clock-to-output
arcs do not, and take the chip's own cell derate. With the chip timing the
lane's cell at 5% early and late, as the lane does, the models gave within
0.5 ps of the lane's netlist at every sampled port, or were pessimistic by up
to 7.5 ps (views-1, the table in that record). The models hold no port
driver, so the chip's own drivers of the clock and data pins come on top,
and with the budgets' BUFx2_ASAP7_75t_R the ``func`` model at SS was at most
1.5 ps optimistic (``hsel`` hold) against the netlist with the same drivers. Exceptions with ``-through``
or ``-to``, which here are only the bounds of the crossings inside the lane,
are left out of the models. In ``shift`` the scan ports carry arcs, and in
``func`` and ``mbist`` they carry none, because ``scan_en`` is low.

Placement and abstract
======================

The LEF describes the lane as one block of 286.74 x 191.16 um with 487 signal
pins and two supply pins. The ``res_`` and ``coef_`` pins are on M4 at the
west and east edges, and the ``md_``, AHB, scan, clock and reset pins on M5 at
the north and south edges, each 0.024 um wide and reaching 0.084 um into the
block from its edge. The lane is placed in R0 or MY, which keep its macros in
a legal orientation. In MY the ``res_`` pins are on the east edge and the
``coef_`` pins on the west.

The obstructions follow what the lane uses on each layer.

* M1 to M7 carry the lane's cells and signal routing over the whole block, so
  each is obstructed over the whole block, less a cut-out of one routing pitch
  around every signal pin on M4 and M5. The chip reaches a pin from outside
  the edge.
* M8 carries the lane's power mesh over the whole block and no pin, so it is
  obstructed over the whole block. The chip routes nothing on M8 over the
  lane.
* M9 holds only the lane's supply straps, which are its supply pins. The
  obstruction covers the rest of M9, less one pitch around every strap, so the
  chip lands its bump pads on the straps through V9 and routes no signal on
  M9 over the lane. An earlier abstract obstructed M9 over the straps too,
  which left the chip no way onto the supply pins.
* The threshold-voltage implant layers are obstructed over the whole block.

Every budgeted port has its first or last flop within about 15 um of the pin.
The budgets assume a BUFx2_ASAP7_75t_R driver and a 5 fF load at each port, so
the chip must place its own flop or buffer close enough to the lane that its
wire stays within that load.

Clocks and latencies
====================

=============  ==============================  ==========================================
Port           Period                          Source
=============  ==============================  ==========================================
``clk``        741 ps in ``func`` and          core clock
               ``mbist``, 5 ns in ``shift``
``hclk``       2.5 ns in ``func`` and          fabric clock, asynchronous to ``clk``
               ``mbist``, 5 ns in ``shift``
=============  ==============================  ==========================================

Neither clock is divided or generated inside the lane, and the lane forwards
no clock. Each has a buffer tree of its own from its pin, of LVT buffers, with
the register skew bounded at 30 ps. The 36 macros hang on a branch of their
own that leads their request flops, so that their 50 ps input hold is met
inside the lane. The table gives the arrivals of views-1 in ``func``, in ps
from the clock pin. The mean is over the registers, and the range is the
model's minimum and maximum clock tree path (the earliest is a macro clock
pin). In ``mbist`` and ``shift`` the mean of ``clk`` is 344.5 and 344.7 ps at SS,
209.5 and 209.2 ps at FF (the header of each SDC file has its own figures).

=========  ======  ========  ==============  ==================
Clock      Corner  Mean      Tree path       Helper's register
                   arrival   min to max      early to late
=========  ======  ========  ==============  ==================
``clk``    SS      352.7     252.1 to 404.7  326.0 to 379.4
``clk``    FF      213.3     159.0 to 245.4  198.3 to 228.4
``hclk``   SS      171.3     134.3 to 168.0  157.4 to 185.1
``hclk``   FF      107.3     87.6 to 108.1   99.4 to 115.2
=========  ======  ========  ==============  ==================

The port budgets count from the mean arrival, so the chip must clock its own
flops at the lane's ports about that much after the lane's clock pin, or
count the difference against the budget. These figures move with every
layout, so the chip should take them from the files of the delivered block:
the header of each SDC file, and the clock pins of the models.

The crossings between ``clk`` and ``hclk`` are bounded inside the lane, each
with its reason in the constraints. The chip adds no exception for paths
inside the lane.

Resets
======

Both resets are asynchronous, active low and independent, and may be
asserted and released in any order. Each is synchronised inside the lane by
two DFFASRHQNx1 flops that assert at once and release on the second edge of
their clock. ``rst_n`` has four such synchronisers on ``clk`` (the core and
one beside each handshake output's pin), ``hresetn`` one on ``hclk``.

Each reset must be held low for at least 15 ns (6 ``hclk`` cycles, about 21
``clk`` cycles) while both clocks run, alone or together, and ``hready`` must
be high for at least one ``hclk`` cycle while ``hresetn`` is low. The
Interface chapter (section Resets) defines this length and the exact
behaviour, and the Infrastructure chapter derives the length.

================================  ===========================================  ===========================================
What                              ``rst_n`` alone                              ``hresetn`` alone
================================  ===========================================  ===========================================
``res_ready``, ``coef_valid``,    low from the assertion until after the       unchanged, the core keeps running
``md_valid``                      release
candidates in flight              lost, with no ``md_`` result; a packet in    unchanged
                                  progress ends without ``coef_last``
core cost tables                  defaults, STATUS[1] set                      kept
BIST run                          stopped, no result                           runs on, result read after the release
AHB                               answers; STATUS[0] reads 1 while the core    ``hreadyout`` high, no transfer completes
                                  is in reset
================================  ===========================================  ===========================================

A reset of one domain never makes the other repeat or lose a request across
the crossing. After ``rst_n`` the first ``res_`` beat is a header. Both resets
must be high during scan test, because the synchronisers are off the chains.

Ports and budgets
=================

Port delays are the time outside the lane, counted from the clock's mean
arrival at the lane's registers (section Clocks and latencies), with a
BUFx2_ASAP7_75t_R driver and a 5 fF load on every port.

=====  ===========================================  =====  =============  =============
Edge   Ports                                        Clock  Input budget   Output budget
=====  ===========================================  =====  =============  =============
west   ``res_valid``, ``res_last``, ``res_data``,   clk    333 ps         333 ps
       ``res_ready`` (out)
east   ``coef_valid``, ``coef_last``,               clk    300 ps         300 ps
       ``coef_data``, ``coef_ready`` (in)
north  ``md_threshold``, ``md_threshold_block``     clk    480 ps         480 ps
       (in), ``md_valid``, ``md_no_winner``,
       ``md_block``, ``md_candidate``,
       ``md_type``, ``md_cost`` (out)
south  AHB-Lite: ``hsel``, ``haddr``, ``htrans``,   hclk   1,250 ps       1,250 ps
       ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready`` (in),
       ``hrdata``, ``hreadyout``, ``hresp``,
       ``irq`` (out)
south  ``scan_in[0]``                               hclk   74 ps, 500 ps  (none)
                                                           in ``shift``
south  ``scan_in[15:1]``, ``scan_out`` (out)        clk    74 ps, 500 ps  74 ps, 500 ps
                                                           in ``shift``   in ``shift``
south  ``clk``, ``hclk``, ``rst_n``, ``hresetn``,   none   (none)         (none)
       ``scan_en``
=====  ===========================================  =====  =============  =============

The scan budgets are a tenth of the period. The scan ports carry nothing in
``func`` and ``mbist``, where ``scan_out`` is low. The hold budgets are zero, so every input may change from the clock edge
on. The reset inputs are bounded by one period of their own clock and have no
hold check.

The table below is the pin order of the final DEF of run route-c4-5. The
order counts south to north on the west and east edges and west to east on
the north and south edges, and the positions are the pin centres along the
edge in um from the die's lower-left corner. Each bus runs in rising bit
order. The file ``rdo_lane.pin_order`` gives every port's centre, and
``make views`` fails when this table no longer matches the final DEF (``make
doc-pin-order`` writes it again).

.. Pin order table: generated by scripts/pin_order.py from the final DEF, do not edit
.. (from the final DEF of run route-c4-5)

=====  =======  ===========================  ===  =====  ==========  =========  ===============
Edge   Order    Port                         Dir  Layer  First (um)  Last (um)  Mean pitch (um)
=====  =======  ===========================  ===  =====  ==========  =========  ===============
west   0        ``res_ready``                out  M4     19.116      19.116
west   1        ``res_valid``                in   M4     20.364      20.364
west   2        ``res_last``                 in   M4     21.612      21.612
west   3-130    ``res_data[0:127]``          in   M4     22.860      181.596    1.250
north  0-31     ``md_threshold[0:31]``       in   M5     27.804      41.964     0.457
north  32-39    ``md_threshold_block[0:7]``  in   M5     42.396      45.612     0.459
north  40       ``md_valid``                 out  M5     46.044      46.044
north  41       ``md_no_winner``             out  M5     46.524      46.524
north  42-49    ``md_block[0:7]``            out  M5     46.956      50.172     0.459
north  50-57    ``md_candidate[0:7]``        out  M5     50.604      53.820     0.459
north  58-61    ``md_type[0:3]``             out  M5     54.252      55.644     0.464
north  62-93    ``md_cost[0:31]``            out  M5     56.076      70.236     0.457
east   0        ``coef_ready``               in   M4     19.116      19.116
east   1        ``coef_valid``               out  M4     19.980      19.980
east   2        ``coef_last``                out  M4     20.892      20.892
east   3-130    ``coef_data[0:127]``         out  M4     21.756      133.836    0.883
south  0-15     ``scan_in[0:15]``            in   M5     22.956      50.748     1.853
south  16       ``scan_en``                  in   M5     52.572      52.572
south  17       ``rst_n``                    in   M5     54.444      54.444
south  18       ``clk``                      in   M5     56.268      56.268
south  19       ``hresetn``                  in   M5     58.140      58.140
south  20       ``hclk``                     in   M5     60.012      60.012
south  21       ``hsel``                     in   M5     61.836      61.836
south  22-33    ``haddr[0:11]``              in   M5     63.708      84.060     1.850
south  34-35    ``htrans[0:1]``              in   M5     85.932      87.804     1.872
south  36       ``hwrite``                   in   M5     89.628      89.628
south  37-39    ``hsize[0:2]``               in   M5     91.500      95.196     1.848
south  40-42    ``hburst[0:2]``              in   M5     97.068      100.764    1.848
south  43-46    ``hprot[0:3]``               in   M5     102.588     108.156    1.856
south  47-78    ``hwdata[0:31]``             in   M5     110.028     167.436    1.852
south  79       ``hready``                   in   M5     169.308     169.308
south  80-111   ``hrdata[0:31]``             out  M5     171.180     228.588    1.852
south  112      ``hreadyout``                out  M5     230.460     230.460
south  113      ``hresp``                    out  M5     232.284     232.284
south  114      ``irq``                      out  M5     234.156     234.156
south  115-130  ``scan_out[0:15]``           out  M5     236.028     263.820    1.853
=====  =======  ===========================  ===  =====  ==========  =========  ===============

.. End of the pin order table

Power
=====

The lane's grid has follow-pin rails on M1 and M2, straps on M5 and M6 that
also cross the macros and reach their M4 supply pins, M7 straps between M6 and
M8, and a mesh on M8 and M9. No signal or clock is routed above M7. Every
free site of the rows holds a filler or a decap cell.

The supply pins are the M9 straps, 2.0 um wide and 189.0 um long (y = 1.071
to 190.089 um), 47 for VDD and 48 for VSS, each rail at a 6.0 um pitch with
its VDD and VSS straps 1.0 um apart (the first VSS strap starts at x = 1.97
um, the first VDD strap at 4.97 um).

The requirements allow a static drop of 2.5% per rail, shared between the
chip and the lane because their drops add. The lane's share is 1.5% (10.5 mV
at the typical corner's 0.7 V) from its M9 pins to its cells, which leaves
1.0% (7.0 mV) to the chip's bumps and upper grid. The lane's figures assume
that the chip feeds each rail through flip-chip bumps at a 50 um pitch per
rail: VDD at x = 12.5 + 50i and y = 12.5 + 50j um from the die's lower-left
corner and VSS 25 um further in both directions, 24 VDD and 20 VSS bumps.
Each bump lands on a 16 um square pad centred on it, joined through its via
array to every M9 strap of its rail beneath it (Specification, section Power
grid and static IR drop). The chip must place its bumps at that pitch or
closer, with pads at least that size on all the lane's M9 straps beneath
them. Where it cannot, the lane's drop must be computed again with the chip's
own feed points. The workload drew 288.7 mW at TT (signoff-c4-9), with the
macros counted as 2.0 mW per two-port and 1.5 mW per single-port instance.
During memory BIST every macro is accessed in every cycle, so the chip's
analysis of a BIST run should use at least these macro figures for all 36.

Memory BIST
===========

The BIST has no pins of its own. Software starts it through the register file
and reads the result there.

#. Set CTRL[0] (0x004) if an interrupt is wanted, then write 1 to BIST_CTRL
   (0x010).
#. Keep ``coef_ready`` high. The lane closes its input at the next candidate
   boundary and drains every candidate it has taken through ``md_`` and
   ``coef_`` first, and STATUS[4] reads 1 while that lasts.
#. Wait for ``irq`` (IRQ_STATUS[0]) or poll STATUS (0x008) until bit 5 (done)
   is set. Bit 3 reads 1 from the start until done.
#. Read STATUS[6], which is 1 if any macro failed. BIST_RESULT (0x014) holds
   the first failing macro in [5:0] and its address in [22:16], with [31]
   set when the field is valid. BIST_FAILMAP0 (0x018) and BIST_FAILMAP1
   (0x01C) have a bit for every failing macro, and BIST_CYCLES (0x0C0) the
   length of the run. Write 1 to IRQ_STATUS[0] (0x028) to clear the interrupt.

=============  ============================
Macro index    Buffer
=============  ============================
0 to 3         residual buffer, banks 0 to 3
4 to 11        row-result store, banks 0 to 7
12 to 19       forward transpose, banks 0 to 7
20 to 27       inverse transpose, banks 0 to 7
28 to 35       coefficient buffer, banks 0 to 7
=============  ============================

A run takes 1,287 core cycles after the drain (the bench's figure in
signoff-c4-5, against the limit of 6,000), about 1.74 us at 741 ps. Afterwards
the buffers and sequencer start again as after a core reset, the cost tables
are kept, and ``res_ready`` rises again. All twenty lanes can run at once.

Scan test
=========

The lane has full scan apart from its reset synchronisers, in 16 chains with
their own ports. For shift the tester holds ``scan_en`` high, ``rst_n`` and
``hresetn`` high, and runs ``clk`` and ``hclk`` at 5 ns (200 MHz) from their
own pins. The ``shift`` constraints give each scan port 500 ps outside the
lane, a tenth of the period. For capture ``scan_en`` goes low. There is no
other test strap: ``scan_en`` selects the scan input of every scan flop and
the test enable of every one of the 13 clock gates, so every gated clock runs
while it is high.

``rdo_lane.scan`` (from ``scripts/scan_description.py``) traces each chain
through the final netlist from its ``scan_in`` to its ``scan_out`` pin and
lists every element in shift order with its clock. It checks that the order
equals the one that the scan stage wrote, and that every scan flop is on a
chain.

===============  ====================================================================
Item             Value (views-1)
===============  ====================================================================
chains           16, ``scan_in[i]`` to ``scan_out[i]``
lengths          2,096 or 2,097 flops (chains 5, 10 and 15 have 2,097), 33,539 in all
clocks           chain 0 starts on the 464 ``hclk`` flops (311 of the register file, 153
                 of the crossings' fabric side), passes a DLLx1 lockup latch (``scan_lockup_0``, clocked by
                 ``hclk``, open while it is low) and goes on with ``clk`` flops; every
                 other chain is on ``clk`` alone, and every chain ends on ``clk``
``scan_en``      active high; 1 shifts, 0 captures
chain ends       ``scan_in`` enters through an AND2 with ``scan_en`` and ``scan_out`` is
                 the AND2 of the last flop and ``scan_en``, so with ``scan_en`` low
                 every chain sees 0 and every ``scan_out`` is 0
inversion        every scan flop (SDFH) passes on its inverted output, so a chain with an
                 odd number of flops inverts (chains 5, 10 and 15)
off the chains   the ten DFFASRHQNx1 flops of the five reset synchronisers
===============  ====================================================================

The chip connects the 16 chains to its test controller or concatenates them.
One load takes 2,097 shift cycles, 10.5 us at 200 MHz. ``scan_out`` is an
ordinary port path on ``clk`` for the chip's capture flop.

Macros with typical views only
==============================

The kit's SRAM macros come with a typical Liberty view only and no power or
layout. The lane's timing derates their delays and checks by 10% each way at
both corners, and their power counts as 2.0 mW per two-port and 1.5 mW per
single-port instance. These rest on those views and are estimates: the SRAM
read and write paths inside the lane and their slack, the macros' clock lead
and hold margin, the lane's static IR drop and power, and the BIST's power.
No port arc of the models passes through a macro. The macros' GDS cells are
empty (section Hand-off set).

Open items
==========

Nothing of the specification's targets is open at release 1.0 (signoff-c4-9).

* The 32x32 DCT interval is 539 cycles at 4 columns against 540
  (270 x 8 / 4), one cycle to spare. The 16x16 interval (2,048 against
  2,200) and the BIST (1,287 cycles against 6,000) meet their targets.
* Static IR drop is 1.30% on VDD and 1.48% on VSS (signoff-c4-9), within the
  lane's 1.5% share of the 2.5% per rail. The macro power behind it is an
  estimate.
* Setup slack is +19.1 ps at SS and hold slack +8.0 ps at FF inside the lane
  (signoff-c4-9). Hold at the chip's level may read a few ps worse than the
  lane alone, so the chip's flat timing should be checked against that
  margin.
* The GDS holds the macros as empty cells, because the kit has no layout of
  them.

.. _Interface: interface.html
.. _Specification: specification.html
