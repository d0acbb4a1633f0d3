=============
Specification
=============

The lane
========

``rdo_lane`` prices the AV1 transform types of one residual block and returns
the cheapest. A candidate (a header beat and its residual) arrives from the
west on a 128-bit stream. The forward engine transforms it once per row type
and once per 2D type, the quantizer turns the coefficients into levels, and
the inverse engine rebuilds the residual so that the SSE and rate unit can
price each type as SSE plus lambda times rate. The winner's cost goes north to
mode decision and its levels go east to the entropy coder. Software configures
the lane over AHB-Lite on the fabric clock.

The lane is one flat level in ASAP7 at 1.35 GHz. It holds 36 SRAM macros with
memory BIST, full scan and 132,188 synthesized cells, 33,833 of them
registers. The sizing parameter ``COLUMNS`` (in ``rdo_pkg``) is 4, so each
engine moves four samples a cycle. The plan put it at 8 with about 80,000
cells, but the first synthesis at eight columns gave 173,241 cells, and 4 is
the fewest that the engines' line units of four samples allow (section Area).
Every figure below is for ``COLUMNS`` = 4 unless it says otherwise. The
throughput targets are written for eight columns and scale by
8 / ``COLUMNS``, so they double at four.

This specification is the plan of the lane with its floorplan, clocking and
budgets. What is seen at the ports and registers is defined in the Interface_
chapter. The chapters below hold the detail of each part, and this document
does not repeat them.

================================  =============================================
Chapter                           Content
================================  =============================================
Arithmetic_                       transforms, quantizer, dequantizer and cost
Engine_                           the forward and inverse transform engines
Datapath_                         units, memory maps, schedule and intervals
`Quantizer and SSE`_              quantizer, dequantizer and SSE and rate RTL
Infrastructure_                   SRAM wrappers and collars, BIST, register
                                  file, crossings and resets
Interface_                        ports, stream formats, registers, resets
`Design review`_                  the review of the plan and its coverage
Verification_                     testbench, reference model and runs
Integration_                      hand-off to the chip
================================  =============================================

Figures that rest on the SRAMs' typical-only timing and power views are
estimates and are marked so. The measured figures (area, slack, drop,
intervals, BIST cycles) are kept in the run records under runs/ and in the
README's table of targets.

Changes from the architecture plan
----------------------------------

The implementation takes the plan with the following changes. The review
findings behind them are listed in the Design review chapter.

* ``COLUMNS`` is 4, not the planned 8, because synthesis at eight columns gave
  more than twice the planned cells (section Area). Every pass takes twice the
  cycles, and the throughput targets scale by 8 / ``COLUMNS``.
* The abort tag is a candidate sequence number and the type. The sequence
  number must be wide enough for every candidate that can be in flight, and a
  number is reused only after its candidate has retired and any abort carrying
  it has passed every repeater. The first implementation has two bits. A
  candidate holds its number from the grant of its header until its packet
  has left, and a header is granted only when the next number is free, so at
  most four candidates are in flight and every abort has long passed the
  repeaters before its number returns.
* The input of a candidate follows the SSE of an earlier candidate through the
  same residual half only when both are 32x32. Otherwise a region of the half
  is written again only after its last SSE read.
* A BIST start closes the input at a candidate boundary, never inside a
  candidate.
* BIST runs the two-port macros like single-port ones. Each address's write
  completes before the next address's read, so the test stays March C- and
  still finds coupling faults between neighbouring addresses.
* An AHB address phase that falls in the cycles while ``hresetn`` is being
  released is captured, and ``hreadyout`` stays low until the register file
  has left reset. The access is then carried out.
* Both column passes track row results by tile. A column pass may start before
  its row pass's tail has ended and reads a tile only once it is written. The
  inverse column pass reads a word of the inverse transpose only after the last
  write into that word.
* The effective type mask is the header's mask ANDed with the size rule. When
  either side is 32 the rule allows only DCT_DCT and IDTX, where the plan
  wrote the rule per dimension.

Data flow and units
===================

The data flow is U-shaped. The forward path runs west to east along the south
half of the die, and the inverse path returns east to west along the north
half, ending at the SSE beside the residual buffer and the ``md_`` pins.

::

  res_ --> input and header --+--> residual buffer (4 x 2P 128x64) -----------+
                              |                                               | column tiles
                              | row tiles                                     v
                              +--> forward engine, row pass              SSE and rate --> md_
                                     |                                     ^    ^    |
                                     v                                     |    |    | early abort
                                   row-result store (8 x 2P 128x64)        |    |    v to every unit
                                     |                                     |    |
                                     v                                     |    |
                                   forward engine, column pass             |    |
                                     |                                     |    |
                                     v                   level magnitudes  |    |
                                   quantizer and dequantizer --------------+    |
                                     |         |                                |
                                     |         +--> coefficient buffer (8 x 1P 128x64) --> output --> coef_
                                     v dequantized values                       |
                                   forward transpose (8 x 2P 64x64)             |
                                     |                                          |
                                     v                                          |
                                   inverse engine, row pass                     |
                                     |                                          |
                                     v                                          |
                                   inverse transpose (8 x 2P 64x64)             |
                                     |                                          |
                                     v                    reconstruction        |
                                   inverse engine, column pass -----------------+

The forward engine takes its row-pass input straight from the stream. It runs
every row type that the type set needs on a line pair before it accepts the
next pair, and the input is paced to that. Only the SSE reads the residual
buffer. The row results of every row type wait in the row-result store, so
each 2D type needs only its column pass in the forward engine.

==========================  ========================================================
Unit                        Role
==========================  ========================================================
input and header            parses the header, checks framing, clamps samples,
                            writes the residual buffer and passes each row tile
                            to the forward engine
residual buffer             two halves of 1,024 samples, each holding one 32x32
                            block or several smaller ones
forward engine              row passes per row type, column pass per 2D type
row-result store            row results of every row type of the current and the
                            next block (4,096 samples)
quantizer and dequantizer   levels to the coefficient buffer, level magnitudes to
                            the rate sum, dequantized values to the forward
                            transpose
forward transpose           two regions of one 32x32 block, eight skewed banks
inverse engine              AV1 inverse row pass, inverse transpose, column pass
inverse transpose           two regions of one 32x32 block, eight skewed banks
SSE and rate                SSE against the residual, rate from the level and type
                            cost tables, cost compare and early abort
coefficient buffer          pool of level slots sized to the block, with best and
                            output pointers
sequencer                   type order, pass scheduling, abort, winner and output
                            hand-off
output and ``md_`` port     the output packet on ``coef_`` and the result on
                            ``md_``
register file               AHB-Lite slave on ``hclk``
memory BIST                 March C- controller and one collar per macro
==========================  ========================================================

The Datapath chapter describes each unit, its memory maps and its schedule.
The Engine chapter describes the butterfly network and its pipeline. The
arithmetic that both follow (forward and inverse transforms, rounding and
clamping, quantization and cost) is defined in the Arithmetic chapter, and the
reference model implements it bit for bit.

Both engines are built from ``COLUMNS`` sample lanes grouped in line units of
four. A line unit takes four consecutive samples of one row or column per
cycle, so an N-point line takes N/4 cycles. Every unit around the engines works
on tiles of two adjacent lines, a 2x4 tile in a row pass and a 4x2 tile in a
column pass. At ``COLUMNS`` = 4 an engine has one line unit, so the feed sends
each line pair twice, once for each line, and the engine joins the two lines
into tile beats again at its output. At ``COLUMNS`` = 8 two line units would
take both lines of the tile at once. A rotation takes two pipeline stages
(carry-save products, then the carry-propagate add and the rounding shift),
because a one-stage rotation closes only in SLVT.

Early abort
-----------

The running cost of a type only grows, since its rate is complete before its
SSE starts. Once the running cost reaches the bound (the candidate's best cost
so far, or ``md_threshold`` when ``md_threshold_block`` matches the candidate's
block tag and is lower) the type cannot win and is dropped. The compare sits in
the SSE and rate unit. Every piece of work carries a tag of the candidate
sequence number and the type, and the abort broadcasts that tag. Registered
repeaters, one per floorplan region, carry it to both engines, the quantizer
and every SRAM enable within 4 cycles of the compare, and each unit drops only
the work whose tag matches. An assertion in each SRAM collar checks the
4-cycle bound. The reach is derived under Timing budgets.

Memories
========

Each macro sits behind a wrapper with a collar. Every macro input is driven
straight from a collar flop, and the BIST multiplexer sits in front of those
flops, so the functional path to a macro pin carries no BIST logic. Read data
goes straight into the collar's capture flops, which are functional, and the
BIST comparator reads their outputs. A read returns its data three cycles
after its enable (request flop, macro, capture flop). A read issued one cycle
after a write to the same word returns the new data, and one issued in the same
cycle returns the old word.

==================  ====================  =====  ========  ======================  ==========
Buffer              Macro                 Count  Words     Wrapper                 BIST index
==================  ====================  =====  ========  ======================  ==========
residual            fakeregfile_128x64    4      128       ``rdo_sram_2p_128x64``  0 to 3
row-result store    fakeregfile_128x64    8      128       ``rdo_sram_2p_128x64``  4 to 11
forward transpose   fakeregfile_64x64     8      64        ``rdo_sram_2p_64x64``   12 to 19
inverse transpose   fakeregfile_64x64     8      64        ``rdo_sram_2p_64x64``   20 to 27
coefficient         fakeram7_128x64       8      128       ``rdo_sram_1p_128x64``  28 to 35
==================  ====================  =====  ========  ======================  ==========

Every word is 64 bits. The fakeregfile macros are two-port (one read and one
write port on the same clock) and fakeram7_128x64 is single-port. Each wrapper
names its macro instance ``u_macro``.

The word maps at the level of the plan are as follows. The Datapath chapter
gives each map bit for bit.

* Residual buffer. A 64-bit word holds a 2x2 patch of samples, so both a row
  tile and a column tile take two words from one half. Banks 0 and 1 form one
  half and banks 2 and 3 the other, and the patches of a half are split over
  its two banks in a checkerboard, so the two words of any tile lie in
  different banks. A half holds 1,024 samples (one 32x32 block or several
  smaller ones). For 32x32 the map alternates between raster and transposed
  order on successive uses.
* Row-result store. Eight banks of 128 words of four samples (4,096 samples),
  holding the row results of every row type of the current and the next
  block.
* Forward and inverse transposes. Eight banks of 64 words of four samples in
  two regions of 1,024 samples. Each bank stores one sample per 16-bit lane
  under a write mask, and the banks are skewed so that any aligned 2x4 or 4x2
  tile falls on eight different banks.
* Coefficient buffer. Eight single-port banks of 128 words of four levels
  (4,096 levels), used as a pool of slots sized to the block (sixteen slots of
  256 levels at 16x16, four of 1,024 at 32x32). The best type and the output
  are pointers into the pool, so a new best copies nothing. The banks are
  single-port, so the pool gives the quantizer a slot outside the bank pair
  that the output is reading whenever one is free. Where none is, a write takes
  its pair and the output's read of that pair waits a cycle.

Clocks, resets and modes
========================

=========  ===========  ==============================================================
Clock      Period       Domain
=========  ===========  ==============================================================
``clk``    741 ps       every unit except the register file, and the BIST
``hclk``   2.5 ns       register file and the fabric side of the crossings,
                        asynchronous to ``clk``
=========  ===========  ==============================================================

Clock gates are ICG cells behind ``rdo_clock_gate``, one per unit and one per
buffer, and the collar flops of a buffer share their buffer's gate. The test
enable of every gate is ``scan_en``.

Each macro clock pin has a gate of its own in the SRAM wrapper, 64 in all. A
single-port macro's clock opens with the request flop of its chip enable, and
a two-port macro's read and write clocks open with the request flops of their
own port. Each of these enables is ANDed with the enable of the buffer's gate,
and each gate also opens while the buffer's reset is high. A macro clock pin
therefore sees an edge exactly when the macro sampled an enable of 1 before,
and stays still in the cycles in which the macro did nothing. The macros'
Liberty charges every clock edge the same energy whether the macro is enabled
or not, and their clock pins took about 130 mW of the lane's 288 mW at TT on
the sign-off workload (run overhead-1). The macro gates take the lane clock
and the buffer gate's enable rather than the buffer's gated clock. The result
is the same clock, but one gate level higher in the tree, so that the clock
tree can still hang each macro on a branch of its own about 20 ps early (see
SRAM paths under Timing budgets).

The chip clocks twenty lanes and the shared compare tree from one tree, so it
cannot hold every lane's ``clk`` pin to one arrival. Each port path of the lane
must therefore still meet its budget when ``clk`` or ``hclk`` arrives at the
lane's pin up to 25 ps earlier or later than the arrival that the lane was
closed with, in ``func``, ``mbist`` and ``shift``. That arrival is the one at
which the budgets hold as written, which is the case when the chip's own flop
at the other end of a port sees its clock edge at the same time as the lane's
registers see theirs on average, counted through the lane's own tree from its
clock pin (the mean arrival that the Integration chapter gives for each mode
and corner). A later clock at the lane's pin takes from the hold of its inputs
and the setup of its outputs, an earlier one from the setup of its inputs and
the hold of its outputs, so every input and output needs 25 ps of slack on
both sides at sign-off. The Integration chapter's Port margins table gives the
slack of every port group in each mode and how far each clock may move.

Configuration written over AHB crosses to the core by a toggle handshake. The
core holds two banks of the level and type cost tables. A commit fills the
bank that is neither active nor used by a candidate in flight and then makes
it active. Each candidate latches the active bank when its header is accepted
and is priced with that bank to the end, so software can change the tables
under sustained traffic. Status, counters and BIST results return to the
fabric side by the same kind of crossing. Single control bits cross through
``rdo_sync``, a two-flop synchroniser. The Infrastructure chapter describes
each crossing.

Each reset input is asynchronous and active low. ``rdo_reset_sync`` (a pair of
DFFASRHQNx1 flops, the only flops off the scan chains) asserts its output at
once and releases it on the second clock edge, giving ``core_rst`` on ``clk``
and ``fabric_rst`` on ``hclk``. Every other flop resets synchronously from
these, because the ASAP7 scan flops have no asynchronous reset, or has no
reset where a valid bit qualifies it. The synchroniser output also gates the
handshake outputs (``res_ready``, ``coef_valid``, ``md_valid``), so no port
completes a transfer from the moment its reset is asserted, and it opens every
clock gate so that a stalled unit still sees the reset. A reset of one domain
alone never changes a request toggle. Each side realigns its acknowledge to
the synchronised request, copying nothing, in its own reset and while the
other side announces that it is returning its toggles to 0, which it does
only while both sides are in reset. A request that reached the core before a
fabric reset is therefore still carried out. What each reset does at the ports, and how long each must be
held, is given in the Interface chapter (section Resets).

======  ====================  ===========  =================================================
Mode    Clocks                ``scan_en``  What runs
======  ====================  ===========  =================================================
func    ``clk`` 741 ps,       0            normal operation
        ``hclk`` 2.5 ns
mbist   ``clk`` 741 ps,       0            the BIST controller owns every macro, started
        ``hclk`` 2.5 ns                    through the register file
shift   both 5 ns from        1            scan shift through the 16 chains
        their own pins
======  ====================  ===========  =================================================

Each mode has its own constraints. The BIST controller's ``bist_mode``
register switches in normal operation at each start and end of a BIST run, and
it drives every collar's request-flop select and compare, the BIST cycle
counter and each buffer's clock enable, so no mode holds it and its paths are
timed at the core clock. ``func`` and ``mbist`` therefore time the same paths
(every path into the collars from both the datapath and the BIST broadcast,
and those of ``bist_mode`` itself), and their constraints differ only in
name. The two modes are kept because the chip's constraints name them. In
``shift`` the crossings are bounded by half a period, the time that the
lockup latches leave.
The Integration chapter says how the chip applies the constraints.

Area
====

The plan sized the lane at ``COLUMNS`` = 8 and about 80,000 cells. The first
synthesis at eight columns gave 173,241 cells with 41,539 registers (run
synth-c8-1), more than twice the plan and well above the 110,000 cells or so
that sign-off handles in one level on the build machine. The requirements let
the sizing parameter go below its range of 4 to 8 in that case, but a line unit
takes four samples of a line a cycle and an engine needs at least one, so 4 is
as low as it goes. The lane is built at ``COLUMNS`` = 4, which halves the
engines' line units and doubles the cycles of every pass. It is still above
110,000 cells, and the whole sign-off run fits on six jobs in 53 minutes and at
most 25 GB (run signoff-c4-3).

Synthesis of the RTL of release 1.4 (``make synth``, slow corner, RVT and LVT) gives
133,278 cells, 36 of them macros, and 33,833 registers,
where the frozen RTL gave 129,457 and 33,549. The table below shows
where they go. A unit's row holds its own instance with its clock gate and
activity counter, and the buffers' rows hold their collars and macros. The cell
area is that of the slow-corner Liberty files, and the macro area is the
Liberty area of the macros, which is a little smaller than their LEF outlines
in the Floorplan section.

.. include:: unit_table.txt

The two engines take 61,267 cells, 46% of the standard cells, and 14,387
registers. The quantizer, the input and the SSE and rate unit follow with
about 35,000 cells together, and everything else is small. Registers dominate
throughout. The library's flip-flops have only an inverted output and
synthesis keeps the polarity of every register, so most registers come with an
inverter, and the flops alone take 9,787 um2, about half of the cell area.
Placement, the scan swap and the taps bring the cells to 23,090 um2 (run
route-c4-2), which sizes the outline below.

Floorplan
=========

Outline
-------

The outline is 3:2 with the long edges north and south. It is sized at RTL
freeze from the placed design with its scan flops, before the clock tree and
timing repair, so that cells, taps and macros fill 62% of the core. The CI
floorplan check measures utilization at that same stage.

The macro area is the sum over the three macro types.

====================  ==================  =====  ==============
Macro                 Size (um)           Count  Area (um2)
====================  ==================  =====  ==============
fakeregfile_128x64    8.36 x 33.60        12     3,370.8
fakeregfile_64x64     8.36 x 28.00        16     3,745.3
fakeram7_128x64       16.72 x 21.60       8      2,889.2
total                                     36     10,005.2
====================  ==================  =====  ==============

At ``COLUMNS`` = 4 the placed, scan-swapped cells and taps take 23,090 um2
(run route-c4-2). The core then needs

  A = (23,090 + 10,005) / 0.62 = 53,379 um2,

and with width W = 1.5 H this gives H = sqrt(A / 1.5) = 188.6 um. The
floorplan script counts the core in placement rows of 0.27 um and makes it
700 rows tall, so the core is 283.5 x 189.0 um and stays exactly 3:2. The die
adds 1.62 um at the west and east and 1.08 um at the south and north,
286.74 x 191.16 um (54,813 um2), which is 3:2 as well. The placed design fills
61.8% of the core in run route-c4-2 and 61.9% in run route-c4-5.

The plan's first estimate, 80,000 cells at about 0.14 um2 each (11,200 um2) at
eight columns, gave a core of 226.8 x 151.2 um (560 rows) by the same formula.
The outline was sized again at RTL freeze from the placed design, as above.

Pins
----

Each interface has its own edge, facing the unit that serves it.

=====  ===================================  ====  ===============================
Edge   Ports                                Pins  Served by
=====  ===================================  ====  ===============================
west   ``res_``                             131   input and header, residual
                                                  buffer
east   ``coef_``                            131   output
north  ``md_``                              94    SSE and rate, cost compare
south  AHB-Lite, scan, clocks, resets       131   register file, BIST, reset
                                                  synchronisers
=====  ===================================  ====  ===============================

The west and east edges are about 191 um long and hold 131 pins each, so even
the pitch of under 1 um that the pin script uses on the east edge leaves room.
The north edge holds 94 pins on 287 um, and the south edge 94 AHB-Lite pins,
33 scan pins and the 4 clock and reset pins. Every budgeted input lands in a
flop placed within about 15 um of its pin, and every budgeted output comes
straight from a flop, apart from ``hrdata``, which the register file drives
from a multiplexer over flops so that reads need no wait state. The ``md_``
ports have a flop at every pin, because the north budget leaves too little
time for logic (see Timing budgets).

The pin script spreads the pins of each edge evenly over a stretch of it, with
every bus in bit order. It writes the pin order file that goes with the
hand-off (Integration chapter).

=====  =====  ================  ==========  ================================================
Edge   Layer  Stretch (um)      Pitch (um)  Order
=====  =====  ================  ==========  ================================================
west   M4     y = 19 to 182     1.25        ``res_ready``, ``res_valid``, ``res_last``, then
                                            ``res_data`` from bit 0, south to north
east   M4     y = 19 to 134     0.88        ``coef_ready``, ``coef_valid``, ``coef_last``, then
                                            ``coef_data`` from bit 0, south to north
north  M5     x = 28 to 70      0.46        ``md_threshold``, ``md_threshold_block``, then the
                                            outputs, west to east, above the SSE
south  M5     x = 23 to 264     1.85        ``scan_in``, ``scan_en``, resets and clocks, AHB
                                            inputs, AHB outputs, ``scan_out``, west to east
=====  =====  ================  ==========  ================================================

Macro rows
----------

::

                   north: md_ pins
   +--------------------------------------------------------------+
   |RES | SSE, rate,     | INVERSE TRANSPOSE row  | inverse engine |
   |BUF | cost, abort    |------------------------+                |
   | 4  | sequencer      | inverse engine channel                  |
   |128 |----------------+ FORWARD TRANSPOSE row                   | east:
   |x64 | forward engine channel        quantizer, dequantizer     | coef_
   |    | ROW-RESULT STORE row          COEFFICIENT BUFFER (2 x 4) | pins
   |    |     register file, BIST controller, reset synchronisers  |
   +--------------------------------------------------------------+
     west: res_ pins        south: AHB, scan, clocks

The residual buffer stands as a column of four macros near the west edge,
next to the ``res_`` pins and to the SSE, with bank 0 at the top and the pins
facing east. Each eight-bank buffer is a macro row of four mirrored pairs
(banks 2k and 2k+1 in pair k, MY and R0) whose pin edges face a shared collar
channel, so the lane select, skew and BIST logic of two banks sits beside
their pins and only 16 bits per bank travel to the engine. Pairs stand back to
back. The row-result store stands on the south band, the inverse transpose
along the north edge and the forward transpose halfway between them. The
coefficient buffer is four mirrored pairs stacked in front of the east edge,
two columns of four single-port macros sharing one collar channel. The macros
keep R0 or MY orientation because their pins are on M4 on one vertical edge.
Signals cross the macro rows on M5 to M7.

==================================  =======  ==================================
Floorplan dimension                 um       Holds
==================================  =======  ==================================
west strip                          16.2     ``res_`` port flops
east strip                          10.8     ``coef_`` port flops
south band                          12.96    register file, BIST controller,
                                             reset synchronisers
collar channel                      13.5     collar logic of a mirrored pair
inverse transpose offset from the   32.4     SSE and cost compare at the
west end of the rows                         north-west corner
macro halo                          1.08     tap rows, pin access, hold buffers
gap between pairs                   2.16     two halos
tap distance                        25       within the kit's 30 um rule
==================================  =======  ==================================

Pairs stand 2.16 um apart, one halo each, because abutted macros broke the
spacing rules of M1 to M4 across the join. A row of four pairs is therefore
4 x (2 x 8.36 + 13.5) + 3 x 2.16 = 127.4 um long. Macros sit on the
placement site grid in x and on a 2.16 um grid in y, where the rows meet the
M4 tracks of their pins. The floorplan script stops with an error if the
coefficient buffer would run into a macro row, which tells us to widen the
core.

Each engine's 128-bit buses to its eight skewed banks are the densest wiring
of the lane. The mirrored pairs keep the wide part of each bus inside the
collar channel, and the engine channel between two macro rows carries only the
16-bit lanes.

The floorplan, pin and macro placement scripts find the macros by master and
instance name, and the CI floorplan check holds the placed design to the
utilization, keep-outs, pin sides, macro orientation and routing layers.

Power grid and static IR drop
=============================

The grid has follow-pin rails on M1 and M2, straps on M5 and M6 that also run
over the macros and reach their M4 supply pins, and a mesh on M8 and M9 that
carries no signals. M7 straps join M6 to M8, because the vias cannot be
stacked from M6 to M8 directly. Signals route on M2 to M7 and clocks on M4 to
M7. The M9 straps are the block's supply pins.

=====  ================  ==========  ==========  ====================
Layer  Use               Width (um)  Pitch (um)  Note
=====  ================  ==========  ==========  ====================
M1     follow-pin rail   0.018       0.54        with the cell rows
M2     follow-pin rail   0.018       0.54        with the cell rows
M5     strap             0.12        2.7         also over the macros
M6     strap             0.288       5.4         2.7 over the macros
M7     strap             0.544       5.4         joins M6 to M8
M8     mesh              2.0         6.0         no signals
M9     mesh, block pins  2.0         6.0         no signals
=====  ================  ==========  ==========  ====================

The pitch is that of one rail, and each VDD strap has its VSS partner beside
it (1.0 um apart on M8 and M9, the spacing that the rules ask between long
straps, whose widest allowed width there is 2.0 um). The vias from M6 to M7
and from M8 to M9 use wider cut pitches than the defaults, which would break
the spacing rules of V6 and V8.

The grid is sized for the lane's power density. The workload gives about
290 mW on the 0.055 mm2 die (5.2 W/mm2), and a macro at 2.0 mW on its 234 um2
reaches 8.5 W/mm2, so each VDD bump carries about 17 mA. Most of the drop
builds up in the M8 and M9 mesh, where the current spreads out from the bumps,
and in the path from each macro's M4 pins up to M6. The macros keep the
core's M5 straps (three or four a rail across each macro 8.36 um wide), and
their current reaches M6 only where those straps cross an M6 strap, through
two V5 cuts each. Each rail therefore takes a third of M8 and M9, and the M6
straps over the macros come twice as often as over the cells. The M5 straps
beside the macros' pin edges are the core's own, because other straps there
left the router with shorts at the pins.

The requirements allow a static drop of 2.5% of the supply per rail, and the
block and the chip level share it because their drops add. The block takes
1.5% and leaves 1.0% to the chip's bumps and upper grid. At the typical
corner, where sign-off computes the drop, the supply is 0.7 V, so the block's
share is 10.5 mV per rail and the chip's 7.0 mV.

We assume that the chip feeds the lane through a flip-chip bump array with a
50 um pitch per rail. The VDD bumps lie at x = 12.5 + 50i and y = 12.5 + 50j um
from the die's lower-left corner, and the VSS bumps 25 um further in both
directions. On the 286.74 x 191.16 um die this gives VDD 24 bumps (six in x,
four in y) and VSS 20 (five in x, four in y). VSS therefore has fewer bumps,
and its nearest bump column lies 49 um from the east edge, where the
forward-transpose row ends, so VSS reads the higher drop of the two rails.

Each bump lands on a pad that we take as a 16 um square centred on the bump,
joined through its via array to every M9 strap of its own rail that runs under
it. The pad is less than half the 35 um between neighbouring bumps of the two
rails, so it is on the small side for this spacing, and it leaves 9 um in x
and y to the pads of the other rail. With M9 straps every 6.0 um per rail,
each pad covers two or three straps of its rail. The analysis feeds each of
those straps at points 2 um apart over the pad's length, which stands for the
via array. A single point per bump would put the whole bump current into one
strap at one spot, which the real pad does not do, and at about 17 mA a bump
such points read about twice the drop of the pads.
``scripts/power_sources.py`` writes the points into the sign-off configuration
from the routed DEF, and fails when a pad covers no strap of its rail. A grid
fed over all its top straps would hide most of the drop, which is why the
bumps are modelled.

The power is that of the workload run on the routed netlist (286.4 mW at the
typical corner in run signoff-c4-6), with each macro
counted as 2.0 mW per two-port and 1.5 mW per single-port instance (56 mW for
the 28 two-port macros and 12 mW for the 8 single-port ones). These macro
figures are estimates. Sign-off adds them to the internal power of the
macros' Liberty views, which the workload puts at 3.5 to 4.3 mW an instance,
so the analysis counts each macro at 5.3 to 6.3 mW, which errs on the safe
side. The measured drop per rail is in the run records.

Timing budgets
==============

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, early and late, on cells and nets.

Stage budget
------------

A register-to-register stage on ``clk`` has the following time for logic.

==========================================  =========
Step                                        ps
==========================================  =========
period at 1.35 GHz                          741
setup uncertainty                           -22
on-chip variation (5% of the launch path)   -30
clock-to-output of the launching flop       -85
setup of the capturing flop                 -35
logic and wire                              569
==========================================  =========

About 570 ps is 12 to 15 simple gate levels, or one 16-bit adder and a
multiplexer. A 16 by 13 bit rotation does not fit (about 760 ps in RVT and
600 ps in LVT), so rotations take two stages. Synthesis and repair map to RVT
and LVT only. SLVT serves only the input ports' hold delays, their input
buffers and the north pin flops (under Port budgets), about 400 cells against
the 28% allowed.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers. From the
period we take the uncertainty and the outside budget, then the port flop's
setup or clock-to-output, on-chip variation on the short inside path (about
20 ps) and the spread of the port registers around the mean arrival (up to
about 30 ps). What is left serves the pin buffer and the wire to the flop.

=====================  ======  ========  =====================  ====  ====  ===========
Edge and direction     Period  Outside   After uncertainty and  Flop  OCV,  Left for
                       (ps)    (ps)      outside budget (ps)    (ps)  skew  buffer and
                                                                      (ps)  wire (ps)
=====================  ======  ========  =====================  ====  ====  ===========
west input             741     333       386                    35    50    301
west output (ready)    741     333       386                    85    50    251
east output            741     300       419                    85    50    284
east input (ready)     741     300       419                    35    50    334
north input            741     480       239                    35    50    154
north output           741     480       239                    85    50    104
south input (AHB)      2,500   1,250     1,228                  35    50    1,143
south output (AHB)     2,500   1,250     1,228                  85    50    1,093
=====================  ======  ========  =====================  ====  ====  ===========

The north edge is the tight one. Mode decision spends 65% of its cycle in the
compare tree that both lanes share, which leaves the 480 ps budget, and only a
flop at the pin with a short wire fits in the remaining 104 ps. The handshake
outputs (``res_ready``, ``coef_valid``, ``md_valid``) pass one AND gate with
the reset gate after their flop, which the 251 to 284 ps covers. Every
budgeted port has a BUFx2_ASAP7_75t_R driver and a 5 fF load.

Inputs need hold as well. Their hold budget is zero, so the path from the pin
to the flop must be slower at FF than the clock spread between the register
that the budgets count from and the pin flop, plus the 8 ps of hold
uncertainty, the flop's hold time and the 25 ps of clock tolerance. The timer
gives the port paths no reconvergence credit between the two registers, so
the spread is the whole early-to-late difference of both arrivals, about
75 ps of the north input's 261 ps at SS and FF together (run port-paths-1).
Every ps of hold delay costs about two ps of setup at SS in SLVT buffers, 2.1
in LVT and 2.4 in RVT, so on the north inputs the setup at SS plus twice the
hold at FF is nearly fixed by the layout, and the best split gives a third of
it to each side. The layout places that delay as a chain of buffers behind
each input buffer (Build chapter, Port hold delays) and makes the north pin
flops SLVT SDFHx2, whose setup plus twice its hold is the smallest.

SRAM paths
----------

The macros have only a typical view, so sign-off derates them by 10%, and the
figures below are estimates. The read path runs from the macro clock to the
collar's capture flop.

=============================================  ========
Step                                           ps
=============================================  ========
clock to read data, 218 ps typical, +10%       240
wire from the macro pin to the capture flop    15
setup of the capture flop                      35
read path                                      290
=============================================  ========

The read path uses about 290 ps of the 719 ps after uncertainty, and the
macro clock's 20 ps early arrival adds to that margin. The input side runs from
a collar flop (85 ps clock-to-output and a short wire) to the macro's 50 ps
setup, derated to 55 ps, and costs about 160 ps with the early macro clock.
Hold is the harder side there. At the fast corner a collar flop's clock-to-output
of about 53 ps after the early derate misses the macro's 55 ps hold plus 8 ps
uncertainty by about 10 ps, and the macro clock's 20 ps early branch turns that
into about 10 ps of margin on all macro input pins.

Early abort reach
-----------------

The compare sits in the SSE and rate unit at the north-west, and the farthest
enable it must reach (the coefficient buffer's collar channels at the
south-east) lies about 300 um away in Manhattan distance on the frozen outline,
by the coordinates of the floorplan script. The abort takes four
registered steps: the compare's own flop, a repeater per floorplan region
(west, south, north and east), the unit's abort flop, and the collar's request
flop at the macro pin. Three of these steps carry wire, the longest about 120
um. At the M5 figures of the flow's wire model (19 ohm and 0.17 fF per um) such
a wire has about 2.3 kohm and 21 fF, some 20 ps of wire delay, so each step
with its buffers and fanout fits well inside a 570 ps stage. These are
estimates, and the routed timing and the collar assertions check the bound.

Scan
====

Every flop except the reset synchronisers is on a scan chain. The flow maps
plain flops to DFFHQN (DFFHQx4 has no scan twin) and swaps them for SDFH scan
flops after the floorplan. There are 16 chains, stitched by placement after
global placement, and each must lie within 10% of the mean length (the number
of scan flops divided by 16). Chain 0 starts on the register file's ``hclk``
flops and the other chains on ``clk`` flops, and every chain ends on ``clk``
flops. Where a chain passes from ``hclk`` flops to ``clk`` flops it has a DLLx1
lockup latch, which hands the data over at the falling edge, and no chain ends
on the first stage of a synchroniser. ``scan_en`` drives every scan flop and
every clock gate's test enable through a buffer tree. Shift runs at 200 MHz (5
ns on both clocks), so one load takes as many 5 ns cycles as the longest chain
has flops. The shift constraints give the scan ports 500 ps each way, a tenth of
the period.

The scan ports exist in the RTL with the outputs tied low until insertion, so
the RTL, the LEF and the netlist have the same ports. After insertion each
``scan_out`` is the AND of its chain's last flop and ``scan_en``, and each
chain's first flop takes the AND of its ``scan_in`` and ``scan_en``. The
outputs then stay low in ``func`` and ``mbist`` as in the RTL, and the flops
that start and end a chain do not count as port registers there. Two project scripts
check the result, one simulating a shift through every chain and one holding
the chain lengths to the 10% rule. The chain count and lengths of the last run
are in the run records.

Memory BIST
===========

The BIST controller ``rdo_mbist`` runs March C- on all 36 macros at once, in
the ``clk`` domain. In the usual notation the test is::

  w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0

The test makes 10 operations per address. The controller issues one operation
a cycle to every collar, and the two-port macros run like the single-port ones,
so each address's write completes before the next address's read. The
128-word macros step through addresses 0 to 127, and the 64-word ones through 0
to 63 and stay idle for the rest of each element.

=============================================  ============
Part of a run                                  Core cycles
=============================================  ============
first cycle, before the first operation        1
w0 and r0 elements, 128 addresses x 1 each     256
four read-write elements, 128 addresses x 2    1,024
after the last read, until its fail pulse      6
run, as BIST_CYCLES counts it                  1,287
=============================================  ============

A fail reaches the controller six cycles after its read (the buffer's
repeater of the operation, request flop, macro, capture flop, compare flop and
the controller's input flop), so the run ends six cycles after the last read. The count leaves out the drain before the run
and the crossing of the start request, because the drain depends on the traffic
in flight and on ``coef_ready``. Against the limit of 6,000 cycles a run needs
about a fifth. The Infrastructure chapter describes the controller and the
collars.

Software starts a run through the register file. The start first closes the
input at the next candidate boundary and drains every accepted candidate
through ``md_`` and ``coef_``, and only then does the controller take the
macros. If the entropy coder holds ``coef_ready`` low the BIST waits, and the
status shows it. The collars' comparators report to the controller, which
records pass or fail, a 36-bit fail map and the index and address of the first
failing macro. After the run the buffer and sequencer state is reinitialised
as after ``rst_n``, and the input opens again. The Interface chapter gives the
registers and the order of events.

Throughput
==========

Work per candidate
------------------

An engine moves ``COLUMNS`` samples a cycle, so one pass over a W x H block
takes W H / ``COLUMNS`` cycles. The forward engine needs one row pass per row
kind in the effective mask and one column pass per 2D type. The inverse engine
needs a row pass and a column pass per 2D type. A size with no 32-point side
allows all 16 types, which use four row kinds (DCT, ADST, flipped ADST and
identity). A size with a 32-point side allows DCT_DCT and IDTX, which use two.

The table gives the cycles at ``COLUMNS`` = 4. At eight columns every figure
but the input beats would be half as large.

=======  =================  ====================  ====================  =============
Size     Pass (cycles)      Forward, full mask    Inverse, full mask    Input beats
=======  =================  ====================  ====================  =============
4x4      4                  20 passes, 80         32 passes, 128        3
8x8      16                 320                   512                   9
16x16    64                 1,280                 2,048                 33
32x32    256                4 passes, 1,024       4 passes, 1,024       129
4x8      8                  160                   256                   5
8x4      8                  160                   256                   5
8x16     32                 640                   1,024                 17
16x8     32                 640                   1,024                 17
16x32    128                512                   512                   65
32x16    128                512                   512                   65
4x16     16                 320                   512                   9
16x4     16                 320                   512                   9
8x32     64                 256                   256                   33
32x8     64                 256                   256                   33
=======  =================  ====================  ====================  =============

A 32x32 candidate with DCT_DCT alone costs 256 + 256 = 512 cycles on each
engine. For 16x16 with all 16 types the inverse engine needs
16 x (64 + 64) = 2,048 cycles and the forward engine 4 x 64 + 16 x 64 = 1,280,
so the inverse engine sets the pace. The targets are 1,100 cycles for 16x16
with all types and 270 for 32x32 DCT at eight columns, and they scale by
8 / ``COLUMNS``, so at four columns they are 2,200 and 540 cycles. That
leaves 152 and 28 cycles per candidate for whatever the schedule cannot hide.
The testbench's workload run (``tb/run.sh +test=workload``) measures 2,048
cycles per 16x16 candidate with all types and 539 per 32x32 DCT_DCT candidate,
both within the target (run interval-32x32-a2). The Datapath chapter gives the
interval of every size.

Tails and lifetimes
-------------------

Every pass has a tail from its last read to its last write (capture flop,
rotation stages, rounding and clamping, the last line's output and the write
flop), and a pass that needs its result waits for it. The design hides tails
in three ways.

1. The inverse engine schedules lines, not passes. While column pass k waits
   for the tail of row pass k, the engine runs the lines of the next ready row
   pass, of the next type or of the next candidate, in the other
   inverse-transpose region. For 16x16 the order is row k, row k+1, column k,
   column k+1, so every 64-cycle row pass covers a tail of up to 64 cycles.
2. The column passes track row results by tile. At 32x32 there is no second
   type whose rows could fill a row tail, and the next candidate's work cannot
   come yet because its input waits for a residual half. So each column pass
   starts before its row tail ends and reads each tile once it is written.
   Its first column needs the last row pair only at its eighth beat, and then
   only quad 0, the first tile of that pair to be written. Those rows of that
   beat come from a copy of the tile that the result unit holds beside its
   data register, so the beat can enter the engine two cycles after the tile
   leaves it, without waiting for the write, the buffer and its read path.
   This covers 24 of the 50 cycles of the forward tail and 22 of the inverse
   one.
3. A residual half is reused while the SSE reads it. A 32x32 candidate holds
   its half from its first input beat to its last SSE read, four dependent
   256-cycle passes and their tails, so with two halves alone the interval
   could not drop below half of that, 512 cycles plus half the tails, against
   a target of 540. When both candidates are 32x32 the input of candidate n+2
   follows the SSE of candidate n through the same half, because the half's
   word map alternates between raster and transposed order and the input
   writes exactly the words the SSE has just read, in the same order. For
   other sizes the block sizes can differ, so a region is written again only
   after its last SSE read.

Regions are allocated by block size, so small blocks keep several candidates
in flight and their short passes do not leave the engines idle. The forward
engine never holds a candidate's column passes back for the next candidate's
row passes, since that would keep three residuals live.

The first implementation keeps up to four candidates in flight. The forward
engine walks the types of each candidate in ascending order, and types of the
next candidate enter while the current one's last types are still in the
inverse engine and the SSE. The inverse engine runs a column pass as soon as
its rows are written and fills the wait with the next row pass. A 32x32 input
follows the SSE of the 32x32 candidate two places earlier through the same
half. Both column passes are released by a countdown from the start of their
row pass (item 2), because feeds, engines and result units never stall. The
rest of each row tail stays exposed at 32x32, so the interval is 539 cycles at
four columns against 540. The schedule and the interval of every size are
derived in the Datapath chapter. The testbench measures the steady-state
interval of each size on a sustained stream, and the measured intervals
against the targets are in the run records and the README.

.. _Arithmetic: arithmetic.html
.. _Engine: engine.html
.. _Datapath: datapath.html
.. _Quantizer and SSE: arith_units.html
.. _Infrastructure: infrastructure.html
.. _Interface: interface.html
.. _Design review: design_review.html
.. _Verification: verification.html
.. _Integration: integration.html
