==============
Infrastructure
==============

The infrastructure is everything in the lane that is not datapath: the 36
SRAM wrappers with their BIST collars, the March C- controller, the AHB-Lite
register file on ``hclk``, the crossings between ``hclk`` and ``clk``, the two
banks of cost tables on the core side, and the reset synchronisers, clock gates
and synchronisers that every unit uses. This chapter describes how each part
works, its latencies and its ports. The register map and what software sees
are in the Interface_ chapter.

Memories and collars
====================

Each macro sits inside a wrapper together with its collar. The collar holds a
request flop for every macro input, so every macro pin is driven straight from
a flop. The BIST multiplexer sits in front of those flops, on the D side, so a
functional path reaches a macro pin through one multiplexer and one flop and
nothing after the flop. The macro's read data goes straight into the capture
flops, which are functional, and the BIST comparator reads the capture flops'
outputs. The macro instance is ``u_macro``. Each of its clock pins has a clock gate of
its own (``u_macro_gate`` on a single-port macro, ``u_read_gate`` and
``u_write_gate`` on a two-port one), which takes ``lane_clk`` and opens when
``clock_open`` is high together with the port's request flop or ``rst``. The
gates thereby pass exactly the edges of ``clk`` at which the port is enabled,
and they are open whenever ``test_enable`` is high.

==================  ====================  ============================================
Wrapper             Macro                 Functional ports
==================  ====================  ============================================
rdo_sram_2p_128x64  fakeregfile_128x64    ``we``, ``waddr[6:0]``, ``wdata[63:0]``,
                                          ``wmask[3:0]``, ``re``, ``raddr[6:0]``,
                                          ``rdata[63:0]``
rdo_sram_2p_64x64   fakeregfile_64x64     ``we``, ``waddr[5:0]``, ``wdata[15:0]``,
                                          ``wmask[3:0]``, ``re``, ``raddr[5:0]``,
                                          ``rdata[63:0]``
rdo_sram_1p_128x64  fakeram7_128x64       ``ce``, ``we``, ``addr[6:0]``,
                                          ``wdata[63:0]``, ``rdata[63:0]``
==================  ====================  ============================================

Every wrapper also has ``clk`` (its buffer's gated clock), ``rst`` (the
synchronous core reset), ``bist_mode``, ``bist_op`` (``rdo_pkg::bist_op_t``),
``bist_fail``, ``lane_clk`` (the lane's clock ahead of the buffer's gate),
``clock_open`` (the enable of the buffer's gate) and ``test_enable``
(``scan_en``). The
two-port write mask has one bit per 16-bit lane (bit l enables data bits
16l+15 to 16l), because every user writes whole samples. The collar holds it
in four flops, each driving the 16 mask pins of its lane. The residual buffer
and the row-result store write whole words (mask 1111). The 64-word wrapper is
used only by the transposes, which write one sample into one lane, so it takes
a 16-bit sample and its collar drives that one set of 16 data flops onto all
four lanes of the data pins. For example, ``wdata`` 0x1234 with ``wmask``
0100 writes bits [47:32] of the word with 0x1234 and leaves the rest. A
single-port write always writes the whole word, and a single-port access is a
read when ``ce`` is high and ``we`` is low.

Timing
------

A request is sampled at the end of the cycle in which it is presented. The
macro sees it one cycle later, and its read data is captured one cycle after
that. Counted from the request flop, a read takes two cycles. Counted from the
wrapper's ports, a read presented in cycle n returns ``rdata`` in cycle n+3
(``rdo_pkg::SRAM_READ_LATENCY``). ``rdata`` then holds until the next read.

==========================================  ======================================
Case                                        Result
==========================================  ======================================
``re`` in cycle n                           ``rdata`` valid in cycle n+3
``we`` in cycle n                           the macro is written at the end of
                                            cycle n+1
read and write of one word in cycle n       the read returns the old word
read in cycle n+1 after a write in cycle n  the read returns the new word
==========================================  ======================================

Note that the datapath should present requests from its own logic, not from
an extra flop, because the collar's request flop is already the register stage
in front of the macro. The request flops of ``we``, ``re`` and ``ce`` reset to
0, and the address, data and lane mask flops have no reset because those
enables qualify them. The capture flops load every cycle and have no reset.

==================  ===================================  ==============
Wrapper             Collar flops                         Per wrapper
==================  ===================================  ==============
rdo_sram_2p_128x64  2 enables, 14 address, 64 data,      151
                    4 lane mask, 64 capture, 3 BIST
rdo_sram_2p_64x64   2 enables, 12 address, 16 data,      101
                    4 lane mask, 64 capture, 3 BIST
rdo_sram_1p_128x64  2 enables, 7 address, 64 data,       140
                    64 capture, 3 BIST
==================  ===================================  ==============

With a per-bit mask and full data words the two-port collars held 211 and 209
flops.

BIST collar
-----------

While ``bist_mode`` is high the request flops take the broadcast operation
instead of the functional ports. A write writes the data bit to all 64 bits
with every lane enabled. A 64-word collar takes only addresses below 64 and
stays idle for the others. Two flops in the collar follow each read to the
capture flops, and in the cycle after the capture the comparator checks the
captured word against ``bist_op.expected``. The comparator reduces the word to
"all ones" and "any one" first and lets the expected bit select between them
at the end, so ``expected`` drives a single gate in each collar instead of 64
XORs. ``bist_fail`` is a flop, high for one cycle per failing word, four cycles
after the operation reached the collar.

Each buffer's collars take the operation from a registered copy of their own
in the controller (``bist_op[4:0]`` of rdo_mbist, one per buffer). The flow is
free to place each copy beside its buffer's macro row, so the broadcast has a
whole cycle to cross the die with five loads per bit, and the wide fanout to
the collars stays inside one region. The stage was added for a 78 ps setup
miss of ``expected`` in ``mbist`` in run place-c8-1. ``bist_mode`` itself is
not repeated per buffer. No mode constraint holds it, so its paths are timed
at the core clock in ``func`` and ``mbist`` alike (Specification, section
Clocks, resets and modes).

======  ==================  ======
Copy    Buffer              Macros
======  ==================  ======
0       residual            0-3
1       row-result store    4-11
2       forward transpose   12-19
3       inverse transpose   20-27
4       coefficient         28-35
======  ==================  ======

=============  =====  ==========================================================
Field          Bits   Meaning
=============  =====  ==========================================================
``write``      1      write ``data`` to every bit of word ``addr``
``read``       1      read word ``addr``
``data``       1      the bit written, or for a read the bit it should return
``addr``       7      word address, 0 to 127
``expected``   1      the bit every captured bit must equal in this cycle, which
                      is ``data`` of the read three cycles earlier
=============  =====  ==========================================================

Behavioural models and fault injection
======================================

The kit has no simulation model with these pins, so models/ holds one for each
macro with exactly the pin names and directions of the kit's LEF and Liberty
views (power pins aside). The two-port models write on ``wclk`` under
``wmask_in`` and read on ``rclk`` into ``rdata_out``, which holds between
reads. The single-port model writes on ``clk`` when ``ce_in`` and ``we_in``
are high and reads into ``rd_out`` when ``ce_in`` alone is high. A read of the
word written at the same edge returns the old word. An unknown enable, or an
unknown address with the enable high, makes the whole array unknown in a
four-state simulation.

A testbench injects faults through the package ``rdo_sram_fault_pkg``
(tests/unit/infra/rdo_sram_fault_pkg.sv), which the models read at every
access. The bench only writes package variables, so it needs no parameter
override, no reference into the design, no plusarg and no file. The package
must be in every compile that contains the models, in a file of its own that
holds no module, ahead of the models.

========================  ============================================================
Variable                  Meaning
========================  ============================================================
``stuck_macro``           the macro with the stuck bit, by the end of its hierarchical
                          name; empty for none
``stuck_addr``,           word and bit that always read as ``stuck_value``
``stuck_bit``
``coupling_macro``        the macro with the coupling fault; empty for none
``coupling_aggressor``,   a write that moves bit ``coupling_bit`` of the aggressor
``coupling_victim``,      word to ``coupling_rise`` forces the same bit of the victim
``coupling_bit``,         word to ``coupling_value``
``coupling_rise``,
``coupling_value``
========================  ============================================================

A model matches a name when its own hierarchical name ends with it at a
hierarchy boundary, with backslashes and spaces ignored. For example
``u_coefbuf.g_bank[2].u_sram.u_macro`` picks the same macro in the RTL and in a
netlist whose synthesis flattened that path into one escaped instance name.
Only the instance picked by a variable is affected, so the rest of the lane
runs as usual.

Memory BIST
===========

``rdo_mbist`` runs March C- on all 36 macros at once::

  w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0

It issues one operation a cycle to every collar. In an element with a read and
a write, address a is read in one cycle and written in the next, and address
a+1 is read only after that. The two-port macros therefore run exactly like the
single-port ones, and a write to one word lands before the neighbouring word is
read. This is what lets the test find a coupling fault between neighbouring
words. If the read of a+1 overlapped the write of a, a fault from word 40 to
word 41 in ``up (r0, w1)`` would be missed, because 41 would be read before 40
is written. The 64-word macros take addresses 0 to 63 and are idle while the
controller steps through 64 to 127 (in a descending element they are idle
first).

The fail pulses come back six cycles after their read (repeater, request
flop, macro, capture flop, compare flop and the controller's input flop). The
controller delays each read's address by the same amount, ORs every pulse into
the fail map, and keeps the index and address of the first failing macro. Of
several macros failing in the same cycle the lowest index is kept. The
expected bit needs no change for the repeater, because it travels through the
same copy as the read it belongs to and still trails that read by three cycles
at the collar.

=========================================  ============
Part of a run                              Core cycles
=========================================  ============
first cycle, before the first operation    1
w0 and r0, 128 addresses x 1               256
four read and write elements, 128 x 2      1,024
after the last read, until its fail pulse  6
total with ``bist_mode`` high              1,287
=========================================  ============

BIST_CYCLES holds the number of cycles with ``bist_mode`` high, 1,287 for every
run (FIGURE mbist_cycles of the lane testbench's run ``test=bist`` and of the
unit testbench's test ``bist``). The repeater stage costs one cycle. The drain
before the run is not counted, because its length depends on the traffic in
flight and on ``coef_ready``. STATUS[4] shows that wait.

Handshake with the datapath
---------------------------

All four signals are on ``clk``.

==================  =====  =======================================================
Signal              From   Meaning
==================  =====  =======================================================
``drain_request``   BIST   high from the accepted start until the cycle after
                           ``reinit``
``drain_done``      lane   high while the lane is empty: input closed, no
                           accepted candidate left, its ``md_`` result issued and
                           its ``coef_`` packet taken by the sink, no SRAM request
                           outstanding
``bist_mode``       BIST   high while the controller owns every collar
``reinit``          BIST   one cycle after the run, restart the buffers and the
                           sequencer as after a core reset (the tables are kept)
==================  =====  =======================================================

A run goes as follows.

1. Software writes 1 to BIST_CTRL. The start crosses to the core, and the
   controller raises ``drain_request`` and shows STATUS[3].
2. The sequencer lets the candidate whose header it has already accepted finish
   its beats, then holds ``res_ready`` low. Every accepted candidate completes
   on ``md_`` and ``coef_``. A candidate boundary is never broken.
3. The sequencer raises ``drain_done``. Until then the controller waits and
   STATUS[4] reads 1, for example while ``coef_ready`` is held low.
4. In the cycle after it sees ``drain_done`` the controller raises
   ``bist_mode`` and starts issuing operations one cycle later, and they reach
   the collars through the repeaters one cycle after that. The datapath
   must keep every buffer's clock gate open while ``bist_mode`` is high,
   because the collar flops share their buffer's gate.
5. After the last fail pulse ``bist_mode`` falls, and in the next cycle
   ``reinit`` is high for one cycle with ``drain_request`` still high.
6. ``drain_request`` falls. STATUS[3] falls and STATUS[5] rises in the same
   snapshot, with the result registers, and the sequencer reopens the input.

A start while a run is in progress is ignored. A core reset stops the run with
no result. A fabric reset does not touch it.

Register file
=============

``rdo_regfile`` is an AHB-Lite slave on ``hclk``. Every bus input lands in a
flop first, each on its own with no logic in front. The transfer in its data
phase comes from those flops when ``hready`` was high in the previous cycle,
and from a copy of itself while a data phase is stretched. These flops have no
reset, so an address phase captured while the register file is still in reset
survives into its data phase. ``hready`` must come from ``hreadyout`` in
every data phase of the lane, IDLE ones included, as the AHB-Lite multiplexer
does.

Reads are answered in their first data-phase cycle. ``hrdata`` is a
multiplexer over flops selected by the registered address, with no path from
a bus input, because with a registered address phase an output flop would cost
every read a wait state. Writes are posted. ``hwdata`` lands in a flop at the
end of the data phase and the register takes it one cycle later. A read in
that cycle returns the value being written, so back-to-back transfers need no
wait state.

Out of reset the wait for a data phase is a flop, set before that transfer is
known, so a wait state starts from state alone. ``hreadyout`` is that flop
ORed with the inverse of the data-phase valid, so it applies only to a NONSEQ
or SEQ transfer, and IDLE and BUSY transfers never wait. While a commit is
busy a NONSEQ or SEQ transfer takes one wait state, unless it is a staged
table write, which waits for the commit. So does the transfer right after any
COMMIT write, a write of 0 included, because the flop is set in the write's
data phase, before its data has been captured. A write of 0 starts nothing.

=============================================  =================================
Condition                                      ``hreadyout`` in the data phase
=============================================  =================================
normal                                         high, no wait state
IDLE or BUSY transfer, in any state            high
register file in reset, no transfer in its     high
data phase
register file in reset, a transfer in its      low until the register file
data phase                                     leaves reset, then the transfer
                                               is carried out
NONSEQ or SEQ transfer while a commit is       low for one cycle, then high
busy or a clear of the staged tables is        unless the transfer writes a
pending after a fabric reset, or right after   staged table register that must
a COMMIT write                                 wait (below)
write to a staged table register while a       low until the commit ends
commit is busy or a clear of the staged
tables is pending
=============================================  =================================

In reset ``hreadyout`` is the inverse of the data-phase valid, selected by the
fabric reset, which asserts asynchronously. A transfer in its data phase when
``hresetn`` falls therefore never completes in reset. If the interconnect is
reset with the lane it raises ``hready``, the transfer is abandoned and has no
effect. Otherwise it waits and is carried out after the release, like one
whose address phase falls in the release. The register file leaves reset on
the second ``hclk`` edge after ``hresetn`` rises, and from that edge on a
transfer waits only as the table above gives. ``hresp`` is always OKAY.
``hsize``, ``hburst``, ``hprot``, ``htrans[0]``, ``haddr[1:0]`` and
``hwdata[31:8]`` are not used.

Crossings
=========

Each direction has its own synchroniser for the other side's reset, so each
side knows when the other is in reset. The fabric holds its copy of the core's
flag two ``hclk`` cycles past the synchroniser's output, for the reason given
under Resets. Requests go from ``hclk`` to ``clk`` as toggles. The core's
acknowledges come back inside the status snapshot rather than through
synchronisers of their own, so the register file sees a request done in the
same snapshot that shows its effect (STATUS[1] after a commit, STATUS[5] and
the result after a BIST run). The BIST start needs more, because the core
clears the previous run's result only when the start reaches it. The fabric
view therefore shows STATUS[5], STATUS[6], BIST_RESULT, the fail maps and
BIST_CYCLES cleared from the cycle after the BIST_CTRL write's data phase
until the snapshot that carries the start's acknowledge, so no read that shows
STATUS[3] shows the previous run's result.

=====================  =================  =============  ========================
Crossing               Direction          Mechanism      Qualifies
=====================  =================  =============  ========================
core reset flag        ``clk`` to hclk    rdo_sync,
                                          held 2 cycles
fabric reset flag      ``hclk`` to clk    rdo_sync
toggle clear notice    ``hclk`` to clk    rdo_sync       the clear of the request
                                                         toggles
table commit           ``hclk`` to clk    toggle,        the staged tables
                                          rdo_sync
BIST start             ``hclk`` to clk    toggle,
                                          rdo_sync
status snapshot        ``clk`` to hclk    toggle and     the 141-bit snapshot
                                          acknowledge
=====================  =================  =============  ========================

Table commit, step by step
--------------------------

1. A write of 1 to COMMIT toggles the fabric's request, unless a commit is
   already busy. If STATUS[0] read 1 when the write was taken, the request
   waits in the fabric until STATUS[0] reads 0 and toggles then. COMMIT[0]
   and STATUS[2] read 1 from the cycle after the write.
2. From now until the acknowledge returns the staged registers do not change.
   A write to them waits with ``hreadyout`` low.
3. Two or three ``clk`` edges later the core sees the toggle. It picks the bank
   that is not active and waits until ``bank_in_use`` shows it free.
4. In the next cycle it copies all 32 entries into that bank in one edge,
   makes the bank active, clears ``tables_default`` and toggles its
   acknowledge.
5. The next status snapshot carries the acknowledge. When it arrives,
   COMMIT[0] and STATUS[2] fall, STATUS[1] reads 0 and IRQ_STATUS[1] is set.

With a free bank a commit reads busy for 6 to 8 ``hclk`` cycles in the unit
bench. A candidate whose header is accepted in the cycle of the copy gets the
old bank, and the bank in use by it is never the one being written, because a
candidate only ever takes the active bank.

Status snapshot
---------------

The core loads a snapshot and toggles its request whenever the previous one
has been acknowledged, and the fabric copies the snapshot when it sees the
toggle. The snapshot holds both acknowledges, ``tables_default``, the BIST
state and result, BIST_CYCLES, the four sticky error bits and both counters.
One round trip takes three ``hclk`` and three ``clk`` cycles at most, about
10 ns, so what software reads is at most that old. The counters are kept on
the core as two 16-bit halves with the carry in a flop, and no snapshot is
taken in the cycle a carry is on its way. Nor is one taken while the fabric is
in reset (see Resets).

Cost tables
===========

``rdo_cost_tables`` keeps two banks of 16 level costs and 16 type costs, 8 bits
each, as flops, with ``active_bank``. Both banks hold the defaults after a core
reset (level 0 costs 2, level k costs 24 + 16k for k from 1 to 14, level 15
costs 255, and type t costs 4t), bank 0 is active and ``tables_default`` is
high. ``bank_in_use[b]`` must be high from the cycle after a header that took
bank b is accepted until that candidate's last use of the tables.

Resets
======

``rdo_reset_sync`` is a pair of DFFASRHQNx1 flops. Their output QN is the
inverse of the stored bit, so the first flop is forced low through SETN while
the reset pin is low and loads 1 (QN of a D tied low) after the release. The
second flop is forced high through RESETN and loads the inverse of the first.
The output is therefore high at once when the pin falls and low on the second
clock edge after the pin rises. These are the only flops with an asynchronous
reset, and they stay off the scan chains.

A reset of one side alone never changes a request toggle, and never makes the
other side repeat a request. A requester holds its toggle in its own reset. Only when both sides are in reset does the fabric return its
request toggles to 0, and it announces that one ``hclk`` cycle ahead on a flag
of its own, synchronised to ``clk``, which stays up for at least one cycle
after the last clear. The core realigns its acknowledges to the synchronised
requests, copying nothing, in its own reset and while it sees that flag. The
flag leads and trails the clear by one ``hclk`` cycle, more than the two
``clk`` cycles by which two synchronisers can differ, so the core takes every
cleared toggle as a realignment and never as a request. The core does not
realign merely because the fabric is in reset. A commit that reached the core
before ``hresetn`` fell is therefore copied once its bank is free, during the
fabric reset or after it, and the staged tables are held for it because the
fabric's clear waits while a commit is busy. Its acknowledge comes back in
the first snapshot after the release, and only then are COMMIT[0] cleared and
IRQ_STATUS[1] set.

The status return runs the other way under the same rule. The core returns its
toggle to 0 only in its own reset while the fabric is in reset, and takes no
snapshot while the fabric is in reset or announces a clear, so every snapshot
that the fabric copies after its reset carries acknowledges that have followed
the clear. The fabric acknowledges every toggle it sees, and copies the
snapshot only when neither side is in reset. It shows the core's reset values
while its copy of the core's reset flag is high and for one cycle after its
own last clear, and meanwhile compares each request toggle with itself, so a
clear never shows as a busy cycle. The view selects the reset values itself
from the first cycle of that flag, which is also STATUS[0], so every read that
shows STATUS[0] set shows STATUS, the result registers and the counters at
their reset values, except STATUS[2] and STATUS[3], which still show a commit
or BIST start that waits in the fabric. That copy of the flag is held two
``hclk`` cycles past its synchroniser, because a toggle that the core makes on
its last reset edge passes a synchroniser of its own and can reach the fabric
one cycle after the flag. The fabric must still take it as a realignment, not
as a snapshot from before the reset.

A core reset never makes the register file ignore a COMMIT or BIST_CTRL
write. If STATUS[0] read 1 when the register file took the write, the request
waits in the fabric, with COMMIT[0] or STATUS[3] reading 1, and goes to the
core once STATUS[0] reads 0. The commit or run is then carried out as usual
and sets its IRQ_STATUS bit. If STATUS[0] read 0, the request goes to the core
at once, and a core reset that overtakes it in the crossing drops it like any
other request on its way. Note that a staged table write waits while a commit
waits, so a core held in reset also holds such a write.

=========================  ===================================  ===================================
What                       ``rst_n`` alone                      ``hresetn`` alone
=========================  ===================================  ===================================
core tables                defaults, ``tables_default`` set     kept
commit in flight           dropped, busy clears with no         copied once when its bank is free,
                           commit-done                          IRQ_STATUS[1] set after the release
commit waiting for         copied once after the reset,         dropped with the register file,
STATUS[0] to fall          IRQ_STATUS[1] set                    nothing reports it done
staged tables              kept                                 defaults, once no commit is busy
BIST run                   stopped, no result                   runs on, result read afterwards
BIST start waiting for     runs after the reset                 dropped with the register file
STATUS[0] to fall
counters, sticky bits      zero                                 kept and counted on
core status reads          reset values, STATUS[0] set          values from before the reset until
                                                                the first snapshot after it
AHB                        answers as usual                     ``hreadyout`` high, a transfer in
                                                                its data phase is carried out after
                                                                the release
=========================  ===================================  ===================================

A COMMIT or BIST_CTRL write whose data phase ends in the last ``hclk`` cycle
before ``hresetn`` falls can be lost with the rest of the register file,
because its request leaves one cycle after the write. Nothing reports it done.

STATUS[0] rises two or three ``hclk`` cycles after ``rst_n`` falls, and falls
four or five cycles after the core leaves reset, which is two ``clk`` edges
after ``rst_n`` rises. Software need not wait for it before a commit or a BIST
start, since such a write waits for the core.

Minimum reset length
--------------------

Each reset must be held while both clocks run, for at least 15 ns (6 ``hclk``
cycles, about 21 ``clk`` cycles). The longest need is at power-up, when both
resets are low and the toggles start unknown. The fabric has to see the core's
reset through its synchroniser (three edges at most, with one for
metastability), announce the clear on the next edge, clear its toggles on the
one after, and clear the staged tables once its view of the acknowledges has
followed, which is six ``hclk`` edges, with a seventh for the wait-state flop.
The pin held low for 15 ns gives six edges, and the reset synchroniser keeps
the register file in reset for two more. The core realigns to the cleared
toggles in its own reset and for as long as it sees the announcement.

A core reset alone needs less. A commit requested just before the fabric saw
the core's reset reaches the core within three ``hclk`` and three ``clk``
edges, and the core must still be in reset then to drop it, which takes
``rst_n`` low for 3 ``hclk`` plus 1 ``clk`` cycles (8.3 ns), since the core's
reset releases two ``clk`` edges after the pin. A fabric reset alone needs one
``hclk`` edge with the reset asserted and an idle bus cycle. We state one
figure for both resets so that a test of either, alone or together, uses the
same length.

Module ports
============

``rdo_sync #(WIDTH)`` has ``clk``, ``rst`` (synchronous), ``d`` and ``q``, two
flops. ``rdo_reset_sync`` has ``clk``, ``reset_n`` and ``reset``.
``rdo_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``gated_clk`` around ICGx1, and its ``enable`` must be forced high by the
unit's reset. The layout makes the macro clock gates ICGx8DC, because an ICGx1
is too weak for a macro's clock pin. The other modules are wired as follows (all core-side signals on
``clk``, all fabric-side ones on ``hclk``).

=================  ============================================================
Module             Ports
=================  ============================================================
rdo_mbist          ``clk``, ``rst``, ``start``, ``drain_request``,
                   ``drain_done``, ``reinit``, ``bist_mode``, ``bist_op[4:0]``,
                   ``bist_fail[35:0]``, ``busy``, ``waiting``, ``done``,
                   ``failed``, ``result_valid``, ``first_macro[5:0]``,
                   ``first_addr[6:0]``, ``fail_map[35:0]``, ``cycles[15:0]``
rdo_cost_tables    ``clk``, ``rst``, ``staged_level_cost``,
                   ``staged_type_cost`` (``[15:0][7:0]``), ``commit_pending``,
                   ``commit_accept``, ``bank_in_use[1:0]``, ``level_cost``,
                   ``type_cost`` (``[1:0][15:0][7:0]``, bank, entry, bit),
                   ``active_bank``, ``tables_default``
rdo_regfile        ``hclk``, ``rst``, the AHB-Lite slave ports, the staged
                   tables, ``commit_request``, ``start_request`` and the
                   fabric side of rdo_cdc_link
rdo_cdc_link       fabric side: ``hclk``, ``fabric_rst``, ``commit_request``,
                   ``start_request``, ``core_in_reset``, ``commit_busy``,
                   ``bist_busy`` and the status fields; core side: ``clk``,
                   ``core_rst``, ``commit_pending``, ``commit_accept``,
                   ``bist_start``, the status inputs from rdo_mbist and
                   rdo_cost_tables, and the event pulses ``candidate_done``,
                   ``type_aborted`` (at most one each per cycle) and
                   ``error_seen[3:0]`` (framing, empty mask, sample clamped,
                   invalid size)
=================  ============================================================

The unit testbench (tests/unit/infra/rdo_infra_tb.sv) wires these modules as
the top level does, and is the reference for the connections. Its tests cover
the wrappers' timing, the register map, the counters, a commit under a busy
bank, each reset alone during a commit at minimum length and in each cycle of
the commit's round trip, a fabric reset while a commit waits for its bank
(the commit must land once and its interrupt must follow the copy), COMMIT
and BIST_CTRL writes while the core is in reset and as it enters reset, IDLE
transfers, the two resets overlapping at their ends in steps of 0.45 ns with
both request toggles at 1, an access in each of the first cycles after
``hresetn`` rises, BIST runs with stuck-at and neighbour coupling faults
(among them two that only the closing r0 element finds, on the last word that a
128-word and a 64-word macro read, which check the fail delay and the run's
tail), and resets during a run. The wrapper test writes a 64-word macro with a
full lane mask and then a single lane. tests/unit/infra/run.sh builds it with Verilator and runs
every test.

.. _Interface: interface.html
