=========
Interface
=========

The lane has four interfaces, one per edge. Candidates come in on the ``res_``
stream at the west, the winner's levels leave on the ``coef_`` stream at the
east, the winner's type and cost go to mode decision on the ``md_`` port at the
north, and software reaches the register file over AHB-Lite at the south. The
south edge also carries the clocks, resets and scan ports. This chapter defines
everything that is seen at these ports, and a testbench can be written from it
alone. The arithmetic that decides the levels and costs is defined in the
Arithmetic_ chapter.

Ports
=====

Every budgeted input lands in a flop before any logic, and every budgeted
output comes straight from a flop, with two exceptions. The handshake outputs
(``res_ready``, ``coef_valid``, ``md_valid``) pass one AND gate with their
domain's reset after the flop, and ``hreadyout`` is its flop ORed with the
inverse of the data-phase valid, or in reset that inverse alone. ``hrdata`` is
a multiplexer over flops selected by the registered address, so that a read
needs no wait state, and its 1.25 ns budget leaves ample time for it. Budgets are the outside
delays, counted from the mean clock arrival at the port registers, with a
BUFx2_ASAP7_75t_R driver and a 5 fF load on every budgeted port. How the
remaining time is spent is derived in the Specification_ (section Timing
budgets).

Candidate stream, west edge
---------------------------

==============  =====  =====  =====  ============  ==============================
Port            Dir    Width  Clock  Budget        Meaning
==============  =====  =====  =====  ============  ==============================
``res_valid``   in     1      clk    333 ps in     ``res_data`` holds a beat
``res_ready``   out    1      clk    333 ps out    the lane takes the beat
``res_data``    in     128    clk    333 ps in     header or residual beat
``res_last``    in     1      clk    333 ps in     last beat of the candidate
==============  =====  =====  =====  ============  ==============================

Level stream, east edge
-----------------------

==============  =====  =====  =====  ============  ==============================
Port            Dir    Width  Clock  Budget        Meaning
==============  =====  =====  =====  ============  ==============================
``coef_valid``  out    1      clk    300 ps out    ``coef_data`` holds a beat
``coef_ready``  in     1      clk    300 ps in     the entropy coder takes it
``coef_data``   out    128    clk    300 ps out    packet header or level beat
``coef_last``   out    1      clk    300 ps out    last beat of the packet
==============  =====  =====  =====  ============  ==============================

Mode-decision port, north edge
------------------------------

Every ``md_`` pin has its own flop.

======================  =====  =====  =====  ============  ============================
Port                    Dir    Width  Clock  Budget        Meaning
======================  =====  =====  =====  ============  ============================
``md_valid``            out    1      clk    480 ps out    one result this cycle
``md_no_winner``        out    1      clk    480 ps out    no winner: every type was
                                                           dropped, or none was priced
``md_block``            out    8      clk    480 ps out    block tag of the candidate
``md_candidate``        out    8      clk    480 ps out    candidate tag
``md_type``             out    4      clk    480 ps out    winning AV1 transform type
``md_cost``             out    32     clk    480 ps out    winner's cost
``md_threshold``        in     32     clk    480 ps in     best cost of the block so far
``md_threshold_block``  in     8      clk    480 ps in     block that the threshold
                                                           belongs to
======================  =====  =====  =====  ============  ============================

AHB-Lite, south edge
--------------------

=============  =====  =====  ======  ============  ===================================
Port           Dir    Width  Clock   Budget        Meaning
=============  =====  =====  ======  ============  ===================================
``hsel``       in     1      hclk    1.25 ns in    slave select
``haddr``      in     12     hclk    1.25 ns in    byte address
``htrans``     in     2      hclk    1.25 ns in    transfer type
``hwrite``     in     1      hclk    1.25 ns in    write when high
``hsize``      in     3      hclk    1.25 ns in    transfer size (treated as a word)
``hburst``     in     3      hclk    1.25 ns in    burst type (ignored)
``hprot``      in     4      hclk    1.25 ns in    protection (ignored)
``hwdata``     in     32     hclk    1.25 ns in    write data
``hready``     in     1      hclk    1.25 ns in    previous transfer complete
``hrdata``     out    32     hclk    1.25 ns out   read data
``hreadyout``  out    1      hclk    1.25 ns out   this slave's transfer complete
``hresp``      out    1      hclk    1.25 ns out   always low (OKAY)
``irq``        out    1      hclk    1.25 ns out   interrupt, active high
=============  =====  =====  ======  ============  ===================================

Clocks, resets and test, south edge
-----------------------------------

=============  =====  =====  ============  ========================================
Port           Dir    Width  Clock         Meaning
=============  =====  =====  ============  ========================================
``clk``        in     1      (clock)       core clock, 741 ps
``rst_n``      in     1      asynchronous  core reset, active low
``hclk``       in     1      (clock)       fabric clock, 2.5 ns, asynchronous to
                                           ``clk``
``hresetn``    in     1      asynchronous  fabric reset, active low
``scan_en``    in     1      none          shift enable, low in ``func`` and
                                           ``mbist``
``scan_in``    in     16     see below     chain inputs, one per chain
``scan_out``   out    16     clk           chain outputs while ``scan_en`` is high,
                                           else low (tied low in the RTL)
=============  =====  =====  ============  ========================================

Each scan port's budget is a tenth of its clock's period in every mode, and
its hold budget is zero. In ``shift`` both clocks run at 5 ns.

=================  ======  =======================  ==========
Ports              Clock   ``func`` and ``mbist``   ``shift``
=================  ======  =======================  ==========
``scan_in[0]``     hclk    250 ps in                500 ps in
``scan_in[15:1]``  clk     74.1 ps in               500 ps in
``scan_out``       clk     74.1 ps out              500 ps out
=================  ======  =======================  ==========

In ``func`` and ``mbist`` ``scan_en`` is low, so the scan ports carry no
timed path there. ``scan_in[0]`` feeds chain 0, which starts on ``hclk``
flops, and the other scan inputs start on ``clk`` flops. Every chain ends on a
``clk`` flop. The Integration_ chapter describes the hookup.

Candidate stream
================

A beat moves at a rising edge of ``clk`` at which both ``res_valid`` and
``res_ready`` are high. A candidate is one header beat followed by W x H / 8
residual beats, and ``res_last`` marks the final beat. The lane counts the
beats from the size code and uses ``res_last`` only to check the framing.
``res_ready`` is registered, and a two-entry buffer behind the input flops takes
the beats that arrive while it falls. The source may offer a beat whenever it
has one, and the lane makes no use of a beat that is withdrawn before it is
taken.

Header beat
-----------

=============  ==============  =====================================================
Bits           Field           Meaning
=============  ==============  =====================================================
[3:0]          size            size code (table below), 14 and 15 are invalid
[19:4]         type mask       bit t asks for AV1 transform type t
[27:20]        qindex          quantizer index, 0 to 255
[43:28]        lambda          unsigned
[51:44]        block           block tag, returned on ``md_`` and ``coef_``
[59:52]        candidate       candidate tag, returned on ``md_`` and ``coef_``
[127:60]       reserved        ignored
=============  ==============  =====================================================

The size code gives the width W (the row length) and the height H, as AV1's
TX_WxH does.

====  =======  ====  =======  ====  =======  ====  =======
Code  W x H    Code  W x H    Code  W x H    Code  W x H
====  =======  ====  =======  ====  =======  ====  =======
0     4x4      4     4x8      8     16x32    12    8x32
1     8x8      5     8x4      9     32x16    13    32x8
2     16x16    6     8x16     10    4x16
3     32x32    7     16x8     11    16x4
====  =======  ====  =======  ====  =======  ====  =======

Types are numbered as in AV1. AV1 names a type by its vertical (column) kind
first, so ADST_DCT applies ADST down the columns and DCT along the rows.

====  ==================  ==========  ==========  ===========================
Type  Name                Columns     Rows        Allowed with a 32-point side
====  ==================  ==========  ==========  ===========================
0     DCT_DCT             DCT         DCT         yes
1     ADST_DCT            ADST        DCT
2     DCT_ADST            DCT         ADST
3     ADST_ADST           ADST        ADST
4     FLIPADST_DCT        FLIPADST    DCT
5     DCT_FLIPADST        DCT         FLIPADST
6     FLIPADST_FLIPADST   FLIPADST    FLIPADST
7     ADST_FLIPADST       ADST        FLIPADST
8     FLIPADST_ADST       FLIPADST    ADST
9     IDTX                identity    identity    yes
10    V_DCT               DCT         identity
11    H_DCT               identity    DCT
12    V_ADST              ADST        identity
13    H_ADST              identity    ADST
14    V_FLIPADST          FLIPADST    identity
15    H_FLIPADST          identity    FLIPADST
====  ==================  ==========  ==========  ===========================

The lane evaluates the effective mask, which is the header's mask ANDed with
the size's allowed set. Where W or H is 32, the allowed set is DCT_DCT and IDTX
alone (the AV1 transform-set rule for 32-point sides, AV1 specification,
section Transform type semantics). Every other size allows all 16 types. The
types of the effective mask are priced in ascending type number. The encoder is
expected to build the mask by the same AV1 rule, so the lane never returns a
type that the entropy coder cannot code.

Residual beats
--------------

Each residual beat is a 2x4 tile, four consecutive samples from each of two
adjacent rows. Bits [16k+15:16k] hold row r, column c+k for k = 0 to 3, and
row r+1, column c+k-4 for k = 4 to 7. The tiles come in raster order, left to
right along a pair of rows and then down to the next pair. An 8x8 block, for
example, sends rows 0 and 1, columns 0 to 3, then rows 0 and 1, columns 4 to 7,
then rows 2 and 3, columns 0 to 3, and so on for eight beats. A 4-wide block
sends one tile per pair of rows.

Samples are signed 16-bit. The residual of 8-bit video lies in -255 to 255.
A sample outside that range is clamped to it at the input, the lane sets the
sticky status bit STATUS[9], and the SSE compares against the clamped value.
The candidate is otherwise priced normally and its output carries no error
flag. Only a candidate whose W x H / 8 residual beats all arrive sets
STATUS[9], one with an empty effective mask or without ``res_last`` on its
final beat included. Discarded beats and the beats of a candidate cut short or
of an invalid size do not.

Output packet
=============

For every candidate the lane sends one packet on ``coef_``. A beat moves at a
rising edge of ``clk`` at which both ``coef_valid`` and ``coef_ready`` are
high. Once the lane raises ``coef_valid`` it holds ``coef_data`` and
``coef_last`` steady, with ``coef_valid`` high, until the beat is taken.
Packets leave in candidate order. A packet is a header beat followed by the
winner's W x H / 8 level beats, and ``coef_last`` marks the final beat. With
no winner the packet is the header beat alone, with ``coef_last`` set.

Packet header beat
------------------

=============  ==============  =====================================================
Bits           Field           Meaning
=============  ==============  =====================================================
[7:0]          block           the header's block tag
[15:8]         candidate       the header's candidate tag
[19:16]        size            the header's size code, as received
[23:20]        type            winning type, 0 when there is no winner
[34:24]        nonzero         number of nonzero levels of the winner (0 to
                               1,024), 0 when there is no winner
[35]           no winner       every type was dropped, or none was priced
                               because of an error
[36]           error           framing error, invalid size code or empty
                               effective mask
[127:37]       zero
=============  ==============  =====================================================

Level beats
-----------

Each level beat is a 4x2 tile, four rows of two adjacent columns. Bits
[16k+15:16k] hold row r+k of column c for k = 0 to 3, and row r+k-4 of column
c+1 for k = 4 to 7. The tiles come in column order, down a pair of columns and
then on to the next pair to the right. An 8x8 block, for example, sends rows 0
to 3 of columns 0 and 1, then rows 4 to 7 of columns 0 and 1, then rows 0 to 3
of columns 2 and 3, and so on. Levels are signed 16-bit and lie at
coefficient positions (row r is the vertical frequency, column c the
horizontal one).

Mode-decision port
==================

For every candidate the lane raises ``md_valid`` for exactly one cycle, with
``md_block``, ``md_candidate``, ``md_type``, ``md_cost`` and ``md_no_winner``
valid in that cycle. Results come in candidate order. The result of a
candidate comes no later than the cycle in which its packet's header beat is
first offered on ``coef_``. When ``md_no_winner`` is high, ``md_type`` and
``md_cost`` are zero. A result is held back by ``coef_ready`` only as the
section below describes.

The cost of a type is defined in the Arithmetic chapter. The lane drops type k
as soon as its running cost reaches the bound while it is priced. The bound is
the lower of the candidate's best cost so far and, in a cycle where
``md_threshold_block`` equals the candidate's block tag, ``md_threshold``. The
running cost only grows, so a dropped type could not have won. A later type
must be strictly cheaper than the best so far to replace it, so ties keep the
earlier type. If every type of the effective mask is dropped, the candidate has
no winner.

``md_threshold`` and ``md_threshold_block`` are sampled by their pin flops at
every edge, and each compare uses the value that the pin flops hold in the
cycle in which it is made. The threshold may change at any time, and mode
decision normally lowers it as better candidates of the block are found. When
the threshold of a candidate's block stays constant from the cycle its header
is taken to the cycle of its ``md_`` result, the result is exactly that of the
reference model with that threshold. When it changes in that window, the
result is one of these:

* no winner, or
* a type of the effective mask whose cost, as the reference model computes it,
  is below the highest threshold in force during the window, reported with
  that cost and its levels.

If the result is the same for the lowest and the highest threshold in force in
the window, that result is the outcome. A threshold whose block tag does not
match counts as no bound.

Results while ``coef_ready`` is low
-----------------------------------

A packet waits on ``coef_`` from its candidate's ``md_`` result until its last
beat is taken. Waiting packets hold two resources that a later candidate
needs, so ``coef_ready`` can hold back that candidate's result.

* The lane works on at most four candidates whose packets have not left. It
  takes the header of a fifth and at most two beats after it, and prices that
  candidate once the oldest packet's last beat has been taken.
* A packet with a winner keeps its slot in the coefficient buffer
  (Specification, section Memories) until its last level beat has been read
  into the output, which holds up to five beats (the pin register and a
  four-beat buffer). The slot returns once ``coef_ready`` has taken every beat
  ahead of the packet's last five. Pricing a type needs a free slot besides
  the one that holds the candidate's best type so far.

The first limit applies to every size. The second matters only for a 32x32
candidate with both DCT_DCT and IDTX in its effective mask. Three waiting
32x32 packets keep three of the four slots of 1,024 levels, DCT_DCT takes the
last one and keeps it as the best, and IDTX has to wait for a slot. Such a
candidate also needs its second slot beside the two that the candidate ahead
of it holds until that candidate's result (its best type and the type it is
pricing). So below the bound its result can still come later with
``coef_ready`` low than with it high, by up to the rest of the pricing of the
candidate ahead. For the same cause the candidate right behind a 32x32
candidate with both types, of any size, can also come later with
``coef_ready`` low, by up to the rest of that candidate's pricing, since that
candidate holds two slots of 1,024 levels until its result. Apart from that,
smaller blocks have eight or sixteen slots and never run short with three
packets ahead.

=================================================  ==========  ================  ============================
Candidate                                          Slots       Bound (packets    Result below the bound
                                                               waiting ahead)
=================================================  ==========  ================  ============================
up to 256 levels (up to 16x16, 8x32 and 32x8)      16 of 256   4                 independent of
                                                                                 ``coef_ready``, except
                                                                                 right behind a 32x32
                                                                                 candidate with both types
16x32 and 32x16                                    8 of 512    4                 independent of
                                                                                 ``coef_ready``, except
                                                                                 right behind a 32x32
                                                                                 candidate with both types
32x32 with one type in its effective mask          4 of 1,024  4                 independent of
                                                                                 ``coef_ready``, except
                                                                                 right behind a 32x32
                                                                                 candidate with both types
32x32 with DCT_DCT and IDTX in its effective mask  4 of 1,024  3                 later with ``coef_ready``
                                                                                 low by up to the rest of
                                                                                 the pricing of the
                                                                                 candidate ahead
=================================================  ==========  ================  ============================

Except for a 32x32 candidate with both types and the candidate right behind
one, while fewer packets than the bound wait ahead of a candidate, its result
does not depend on ``coef_ready``. At the bound the
result waits, with ``md_valid`` low and ``coef_`` offering the oldest packet's
next beat. At the bound of four it waits until the oldest packet's last beat
has been taken. At the bound of three it waits until the slot of the oldest
packet with levels returns. Once the beat that releases it has been taken, the
candidate is priced and its result follows whatever ``coef_ready`` does next,
with the outcome defined above, in candidate order and no later than its own
header beat.

Three details decide whether a 32x32 candidate with two types waits at the
bound of three. A packet without a winner keeps no slot, so only packets with
levels count. If DCT_DCT is dropped against the threshold, its slot is freed
for IDTX. A packet of a smaller block holds only part of a 32x32 slot, so when
one of the three is smaller the result waits only if the three lie in three
different slots of 1,024 levels, which depends on where the pool placed them.

For example, three 32x32 candidates with DCT_DCT and IDTX sent to an idle
lane give their third result 54 cycles later with ``coef_ready`` low than with
it high, although only two packets wait ahead of it. When the third
candidate's IDTX needs a slot, the four slots hold the first packet, the
second candidate's best type and the IDTX that it is still pricing, and the
third candidate's own DCT_DCT, so IDTX waits for the second candidate's last
decision. With ``coef_ready`` high the first packet's slot has returned by
then. The results and levels are the same, and only the cycle moves.

With ``coef_ready`` low from an idle lane and five such candidates sent, three
results come. The fourth comes once ``coef_ready`` has taken 124 beats, the
first packet's beats ahead of its last five. The fifth needs the first packet
to have left (129 beats) and the second packet's slot (253 beats), so it comes
once 253 beats have been taken.

Register map
============

Registers are 32 bits wide at byte addresses. Every access is a word access
(``hsize`` and ``haddr[1:0]`` are ignored), ``hburst`` and ``hprot`` are
ignored, and ``hresp`` is always OKAY. A transfer is taken when ``hsel`` is
high, ``htrans`` is NONSEQ or SEQ and ``hready`` is high. IDLE and BUSY
transfers have no effect and always complete with no wait state, whatever the
state of the lane. Unmapped addresses read as zero and ignore writes.
Reserved bits read as zero.

Reads and writes complete with no wait state. A write takes effect in the
second cycle after its data phase, and a read in the cycle between returns the
value being written. The exceptions are these:

* While a commit is busy (COMMIT[0] reads 1, from the COMMIT write until the
  commit has ended), a write to a staged table register waits until the
  commit ends, and every other NONSEQ or SEQ transfer takes one wait state.
  A write of 0 to COMMIT starts nothing, and the transfer after it may take
  one wait state.
* A transfer whose address phase falls before the register file has left
  reset (the second ``hclk`` edge after ``hresetn`` rises) waits until then.
  After a fabric reset that met a busy commit, a write to a staged table
  register waits until the commit has ended and the tables have been set to
  their reset values.

=============  ==============  ===========  =============  ========================================
Address        Name            Access       Reset          Content
=============  ==============  ===========  =============  ========================================
0x000          ID              RO           0x5244_4F01    [31:8] identifies the lane, [7:0]
                                                           metal revision
0x004          CTRL            RW           0x0000_0000    [0] interrupt on BIST done,
                                                           [1] interrupt on commit done
0x008          STATUS          RO           0x0000_0002    see below
0x00C          COMMIT          WO/RO        0x0000_0000    write 1 to copy the staged tables to
                                                           the core, reads [0] busy
0x010          BIST_CTRL       WO, reads 0  0x0000_0000    write 1 to start the memory BIST
0x014          BIST_RESULT     RO           0x0000_0000    [5:0] first failing macro, [22:16] its
                                                           address, [31] valid
0x018          BIST_FAILMAP0   RO           0x0000_0000    [31:0] macros 0 to 31, 1 = failed
0x01C          BIST_FAILMAP1   RO           0x0000_0000    [3:0] macros 32 to 35
0x020          CANDIDATES      RO           0x0000_0000    ``md_`` results issued, wraps
0x024          ABORTS          RO           0x0000_0000    types dropped by early abort, wraps
0x028          IRQ_STATUS      RW1C         0x0000_0000    [0] BIST done, [1] commit done
0x040 + 4k     LEVEL_COST k    RW           table below    [7:0] staged cost of level magnitude
                                                           k, k = 0 to 15
0x080 + 4t     TYPE_COST t     RW           4t             [7:0] staged cost of type t,
                                                           t = 0 to 15
0x0C0          BIST_CYCLES     RO           0x0000_0000    [15:0] core cycles of the last BIST
                                                           run, counting while a run is busy
=============  ==============  ===========  =============  ========================================

ID[7:0] is the metal revision. Each of its bits comes from a pair of tie cells
placed side by side beside the read multiplexer, one tied high and one tied
low, of which only one is wired. A fix made in metal alone raises the revision
by rewiring these pairs, so software can tell a fixed lane from the first one.
The base layers read 0x01, and ID[31:8] never changes.

STATUS holds these bits.

=====  ====================================================================
Bit    Meaning
=====  ====================================================================
[0]    the core is in reset
[1]    the core's tables hold their defaults, set by a core reset and
       cleared when a commit completes
[2]    commit busy
[3]    BIST busy, from the start until done
[4]    BIST is waiting for the lane to drain, the time that ``coef_ready``
       low holds it included
[5]    BIST done, the last run has finished
[6]    BIST failed, the last run found at least one failing macro
[7]    framing error seen
[8]    empty effective mask seen
[9]    sample clamped seen
[10]   invalid size code seen
=====  ====================================================================

Bits [7] to [10] are sticky until a core reset, and CANDIDATES and ABORTS
count from the last core reset. ABORTS counts every priced type that did not
become the best of its candidate.

The default level costs, which are both the reset value of the staged
registers and the core's tables after a core reset, are these.

=====  ====  =====  ====  =====  ====  =====  ====
Level  Cost  Level  Cost  Level  Cost  Level  Cost
=====  ====  =====  ====  =====  ====  =====  ====
0      2     4      88    8      152   12     216
1      40    5      104   9      168   13     232
2      56    6      120   10     184   14     248
3      72    7      136   11     200   15     255
=====  ====  =====  ====  =====  ====  =====  ====

Level k for 1 <= k <= 14 costs 24 + 16k, and level 15 stands for every
magnitude of 15 and above. Type t costs 4t by default. Writes to the table
registers keep bits [7:0], and the upper bits read as zero.

The macro index of BIST_RESULT and the fail maps counts 0 to 3 for the residual
buffer's banks 0 to 3, 4 to 11 for the row-result store's banks 0 to 7, 12 to 19
for the forward transpose, 20 to 27 for the inverse transpose and 28 to 35 for
the coefficient buffer.

``irq`` is high while IRQ_STATUS[0] and CTRL[0] are both set, or IRQ_STATUS[1]
and CTRL[1] are both set. Writing 1 to an IRQ_STATUS bit clears it.

Table commit
------------

Software writes the staged LEVEL_COST and TYPE_COST registers and then writes 1
to COMMIT. COMMIT[0] and STATUS[2] read 1 until the core has copied the staged
tables into its free bank and made that bank active. Then STATUS[1] reads 0
and IRQ_STATUS[1] is set. The core keeps two banks. The free
bank is the one that no candidate in flight uses, so under sustained traffic a
commit can wait for the candidates that still use the older bank to finish.

Every candidate is priced with one bank from start to end. A candidate whose
header was taken before the COMMIT write uses the old tables. A candidate whose
header is taken after software has read COMMIT[0] as 0 uses the new ones.
Candidates in between use one or the other.

Memory BIST run
---------------

Software writes 1 to BIST_CTRL. From the first data phase after the write,
STATUS[5] and STATUS[6] read 0 while STATUS[3] reads 1, and BIST_RESULT and
both fail maps, cleared at the start, show each failure of the run as it is
found. BIST_CYCLES is cleared with them and reads 0
through the drain, then counts the run's core cycles while the run is busy and
holds the last run's count afterwards.

The lane closes its input at the end of the candidate in progress, whatever
ends it (its last beat by count, an early ``res_last``, or the ``res_last``
that ends a discard), and takes no header after it once the start has reached
the core. While the drain waits inside a candidate, ``res_ready`` is high at
most every other cycle, because the lane must see each beat's ``res_last``
before it takes the next beat. Every candidate already taken completes with
its ``md_`` result and its ``coef_`` packet, and only then does the BIST take
the macros. STATUS[4] reads 1 while the drain lasts. When the run ends,
STATUS[3] falls, STATUS[5] rises, STATUS[6] and the BIST_RESULT and fail map
registers show the result, and IRQ_STATUS[0] is set. The buffers and the
sequencer then start again as after a core reset (the cost tables are kept),
and ``res_ready`` rises again. A run takes 1,287 core cycles after the drain
(Specification, section Memory BIST). A fail map bit is set for every macro
that returned a wrong word, and BIST_RESULT holds the lowest-numbered macro
that failed at the first failing read, with the address of that read.

Resets
======

The two resets are independent. Each is asserted asynchronously and released
synchronously inside the lane, so a port drops out of a transfer at once when
its reset falls and returns a fixed number of its own clock cycles after the
reset rises. No port takes or completes a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - What
     - ``rst_n`` alone
     - ``hresetn`` alone
     - both
   * - ``res_ready``, ``coef_valid``, ``md_valid``
     - low from the assertion until after the release
     - unchanged, the core keeps running
     - low from the assertion until after the release
   * - candidates in flight
     - lost, with no ``md_`` result and no further ``coef_`` beat, so a packet in progress ends without ``coef_last``
     - unchanged
     - lost
   * - first ``res_`` beat after the release
     - a header
     - unchanged
     - a header
   * - core cost tables
     - defaults, STATUS[1] set
     - kept
     - defaults, STATUS[1] set
   * - staged registers, CTRL, IRQ_STATUS
     - kept
     - reset values (the staged tables only once no commit is busy)
     - reset values
   * - commit in progress
     - nothing copied, COMMIT[0] falls with no commit-done interrupt, STATUS[1] set
     - copied exactly once when its bank is free, and IRQ_STATUS[1] is set after the release; a commit still waiting for STATUS[0] to fall is dropped, and nothing reports it done
     - nothing copied
   * - BIST in progress
     - stopped with no result and no interrupt, the input reopens after the release
     - runs on, its result and IRQ_STATUS[0] appear after the release
     - stopped with no result
   * - CANDIDATES, ABORTS, sticky error bits
     - zero
     - kept, read again after the release
     - zero
   * - STATUS, result registers and counters
     - reset values in every read that shows STATUS[0] set, except STATUS[2] or STATUS[3] for a COMMIT or BIST_CTRL write that waits for the core
     - the values from before the reset, until the first snapshot after the
       release
     - reset values
   * - AHB
     - answers normally; COMMIT and BIST_CTRL writes taken while STATUS[0] reads 1 wait and are carried out once it reads 0
     - ``hreadyout`` high, no transfer completes; a transfer in its data phase waits and is carried out after the release, unless the interconnect ends it by raising ``hready``
     - as for ``hresetn`` alone

A reset of one domain alone never changes a request toggle between the
domains, and never makes the other side repeat a request. Each side realigns
its acknowledge to the synchronised request, copying nothing, in its own reset
and while the other side announces that it is returning its toggles to 0,
which it does only while both sides are in reset (Infrastructure chapter,
section Resets).

An AHB transfer whose address phase falls in the cycles while ``hresetn`` is
being released is captured, ``hreadyout`` stays low until the register file
has left reset, and the transfer is then carried out. ``hready`` must come
from ``hreadyout`` in every data phase of the lane, IDLE ones included.

Minimum reset length
--------------------

Each reset must be held low for at least 15 ns (6 ``hclk`` cycles, about 21
``clk`` cycles) while both clocks run, alone or together. The longest need is
at power-up, when both resets are low and the crossings start from unknown
toggles. Each side must see the other's reset through its synchroniser, set its
own toggle to 0, and let the fabric side realign its copy of the acknowledges
and clear the staged tables, which takes six ``hclk`` edges. A core reset alone
needs 3 ``hclk`` and 1 ``clk`` cycles (8.3 ns) and a fabric reset alone one
``hclk`` edge and an idle bus cycle, but one figure serves both, so that every
test uses the same length. The Infrastructure_ chapter (section Resets) derives
it.

STATUS[0] rises two or three ``hclk`` cycles after ``rst_n`` falls, and falls
four or five ``hclk`` cycles after the core leaves reset (two ``clk`` edges
after ``rst_n`` rises). A COMMIT or BIST_CTRL write taken while it reads 1
waits for the core, so software need not poll it first.

When both requests meet
=======================

Where two requests can meet on one address or resource, the outcome is as
follows. Where the order is free, the testbench accepts either outcome.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
write to a staged table register while a    ``hreadyout`` stays low until the commit ends, then the
commit is busy                              write is done, so the commit copies the values from
                                            before the write
read of a staged table register while a     completes with one wait state and returns the staged
commit is busy                              value
write of 1 to COMMIT while a commit is      no second commit is started
busy
write of 1 to BIST_CTRL while BIST is busy  ignored
write of 1 to COMMIT or BIST_CTRL while     the request waits, COMMIT[0] or STATUS[3] reads 1, and
STATUS[0] reads 1                           the commit or BIST run is carried out once STATUS[0]
                                            reads 0
``rst_n`` falling just after a COMMIT or    the request is dropped like any request already in the
BIST_CTRL write taken while STATUS[0]       crossing: no commit-done or BIST result, STATUS[1] set
read 0
``hresetn`` while a commit waits for its    the commit is copied once when the bank is free, and
bank                                        IRQ_STATUS[1] is set after the release
commit during a BIST run                    carried out, the tables are flops and BIST does not
                                            touch them
BIST start during traffic                   the input closes at the next candidate boundary, every
                                            taken candidate completes on ``md_`` and ``coef_``, then
                                            BIST runs
BIST start in the middle of a candidate     the input stays open until that candidate ends, at its
                                            last beat by count, an early ``res_last`` or the
                                            ``res_last`` that ends a discard, then closes, so BIST
                                            waits for the source to finish the candidate
``coef_ready`` low during the BIST drain    the BIST waits with STATUS[4] set, and starts once the
                                            last packet has been taken
new event and IRQ_STATUS clear in the same  the bit stays set
cycle
``md_threshold`` or ``md_threshold_block``  as defined under Mode-decision port, each compare uses the
changes while a type is priced              value of its own cycle
abort of a type in the cycle its last SSE   the type is dropped if its final cost reaches the bound,
term is added                               otherwise it is complete
two candidates with equal tags              both are priced, the tags are only returned
==========================================  ==========================================================

Malformed input
---------------

==========================================  ==========================================================
Input                                       Outcome
==========================================  ==========================================================
``res_last`` before the expected final      the candidate ends at that beat with no winner and the
beat (the header beat included)             error flag, STATUS[7] is set, and the next beat is a header
expected final beat without ``res_last``    the candidate is priced normally and its packet has the
                                            error flag, STATUS[7] is set, and every beat up to and
                                            including the next ``res_last`` is discarded
invalid size code (14 or 15)                the candidate ends at the first ``res_last`` from its
                                            header beat on, with no winner and the error flag, and
                                            STATUS[10] is set (STATUS[7] is not)
empty effective mask                        the beats are taken by count, the candidate has no winner
                                            and the error flag, and STATUS[8] is set
sample outside -255 to 255                  clamped to the range, STATUS[9] is set, no error flag
reserved header bits set                    ignored
==========================================  ==========================================================

A candidate that ends with no winner still sends its ``md_`` result (with
``md_no_winner`` high) and its one-beat packet, so mode decision and the
entropy coder can close it. A candidate whose final beat lacked ``res_last``
has its winner and full packet, with the error flag set in the packet header.

.. _Arithmetic: arithmetic.html
.. _Specification: specification.html
.. _Integration: integration.html
.. _Infrastructure: infrastructure.html
