========
Datapath
========

The datapath moves a candidate from the ``res_`` pins through both engines to
the ``md_`` and ``coef_`` pins. The input writes each row tile to the residual
buffer and to a line-pair buffer, from which the forward engine runs every row
kind of the effective mask on the pair. When the rows are written, the
sequencer walks the candidate's types in ascending order. Each type takes an
entry of the type table, a forward transpose region and a coefficient slot,
and runs a forward column pass, an inverse row pass and an inverse column pass.
The SSE and rate unit returns one result per type in entry order, and retiring
the entries in that order decides the winner. The arithmetic of the passes is
in the Arithmetic chapter and the engines in the Engine chapter. This chapter
covers the units around them, their memory maps, the schedule and the
intervals it gives.

Units and hierarchy
===================

=====================  ===================  ===================================================
Instance               Module               Role
=====================  ===================  ===================================================
``u_input``            rdo_input            pin flops, skid buffer, header decode, framing,
                                            clamp, line-pair buffer and row jobs
``u_resbuf``           rdo_resbuf           residual buffer, 4 x rdo_sram_2p_128x64
``u_fwd_feed``         rdo_fwd_feed         forward engine input: row jobs and column passes
``u_fwd_engine``       rdo_engine           forward transforms (INVERSE = 0)
``u_fwd_result``       rdo_fwd_result       row results to the store, coefficients to the
                                            quantizer
``u_rowstore``         rdo_rowstore         row-result store, 8 x rdo_sram_2p_128x64
``u_quant``            rdo_quant            quantizer and dequantizer
``u_quant_result``     rdo_quant_result     levels, dequantized values and rate beats
``u_coefbuf``          rdo_coefbuf          coefficient buffer, 8 x rdo_sram_1p_128x64,
                                            slot pool, best and output pointers
``u_fwd_transpose``    rdo_transpose        forward transpose, 8 x rdo_sram_2p_64x64
``u_inv_feed``         rdo_inv_feed         inverse engine input: row and column passes
``u_inv_engine``       rdo_engine           inverse transforms (INVERSE = 1)
``u_inv_result``       rdo_inv_result       row results to the inverse transpose,
                                            reconstruction and residual to the SSE
``u_inv_transpose``    rdo_transpose        inverse transpose, 8 x rdo_sram_2p_64x64
``u_sse``              rdo_sse_rate         rate, SSE, cost and early abort
``u_sequencer``        rdo_sequencer        candidates, type table, pass order, winner,
                                            completion and the BIST drain
``u_output``           rdo_output           ``coef_`` packets
``u_md_port``          rdo_md_port          ``md_`` pins
``u_abort_west``,      rdo_abort_repeater   registered copies of the abort, one per
``u_abort_south``,                          floorplan region
``u_abort_north``,
``u_abort_east``
=====================  ===================  ===================================================

Every buffer instantiates its wrappers in a generate loop, so a macro is
``u_<buffer>.g_bank[i].u_sram.u_macro``. The register file, the crossings, the
cost tables, the memory BIST and the reset synchronisers sit beside these
units and are described in the Infrastructure chapter. The types shared by the
units are in ``rdo_datapath_pkg``.

Memory maps
===========

Residual buffer
---------------

A word holds a 2x2 patch: bits [15:0] row r, column c, [31:16] row r,
column c+1, [47:32] row r+1, column c and [63:48] row r+1, column c+1. Half h
(banks 2h and 2h+1) belongs to the candidates whose sequence number has
bit 0 = h. The patch at (px, py) = (c/2, r/2) lies in bank 2h + ((px + py) mod 2).
With the raster map its word is (py W/2 + px)/2, with the transposed map,
which only 32x32 blocks use, (px H/2 + py)/2. A row tile is two horizontally
adjacent patches and a column tile two vertically adjacent ones, so each takes
one word from both banks of the half. Every write takes the whole word (lane
mask 1111), as in the row-result store.

The transposed map makes the 32x32 follow work. Step s of the input writes
row tile (rp, cq) with s = 8 rp + cq, and step s of the SSE reads column tile
(cp, rq) with s = 8 cp + rq. Under opposite maps both touch the same two words
at the same step: the raster read of (cp, rq) and the transposed write of
(rp, cq) = (cp, rq) both use parity cp mod 2 at word 16 rq + cp/2 and the
other parity at 16 rq + cp/2 + 8.

Row-result store
----------------

A word holds a 2x2 patch as above. Half h (banks 4h to 4h+3) holds the row
results of the candidates with sequence bit 0 = h. Each half has two parity
groups of two banks in depth, bank 4h + 2p + d, and a patch of parity
p = (px + py) mod 2 lies in its group at address
``slot << (log2 W + log2 H - 3) | py << (log2 W - 2) | px/2``, with d the
address's bit 7. The slot of a row kind is the number of needed kinds below it
(DCT, ADST, flipped ADST, identity). The largest case, two kinds of a 32x32
block or four of a 16x16, fills 256 words of a group.

Transposes
----------

Each bank stores one sample per 16-bit lane. A write gives the wrapper the
sample and a one-hot lane mask, and the collar puts the sample on all four
lanes of the data pins. Sample (r, c)
lies in bank ``{r[0], c[1] ^ r[1], c[0]}`` at index
i = (r/2)(W/4) + c/4, in lane i mod 4 of word ``8 region + i/4``. Every
aligned 2x4 row tile and 4x2 column tile covers the eight banks once. A row
tile uses one index in all banks, a column tile two, one for the banks with
bit 1 equal to the column pair's parity and one for the others. A region is a
granule of 256 samples (eight words per bank), and a block takes one, two or
four aligned granules (up to 256, 512 or 1,024 samples). The forward transpose
is written in column tiles and read in row tiles, the inverse one the other
way round (parameter ``WRITE_COLUMNS``).

Coefficient buffer
------------------

A beat of eight levels is one word in both banks of a pair: bits [63:0] of the
beat (column c) in bank 2p, bits [127:64] (column c+1) in bank 2p+1. The 4,096
levels form sixteen granules of 256 levels (32 words of a pair). A slot is one,
two or four aligned granules by block size, and granule g lies in pair g/4 at
word ``32 (g mod 4) + beat``, with the beats in the packet's column-tile
order. The pool hands out the first free aligned group, preferring a pair that
the output is not reading. A write always takes its pair, so an output read
of that pair waits a cycle.

Sequencing
==========

Candidates
----------

The sequencer keeps four candidates by a 2-bit sequence number. A decoded
header is granted when its sequence number is free (its last user's packet
has left) and, for a candidate with work, when its residual half is free. A
32x32 candidate may also be granted while the 32x32 candidate two places
earlier still holds the half. It then follows that candidate's last type:
its input may write beat n only once that type's residual read n has been
issued (one beat of margin, so the compare is registered). A candidate with an
invalid size or an empty effective mask takes no half and no work, and is
completed in order once its input has ended. The cost table bank of a
candidate is the one active when its header was taken at the pins, and the
banks of headers still waiting in the input count as in use.

Forward engine
--------------

The forward engine takes one job at a time, a pair of lines granted whole. A
row job is a pair of rows from the line-pair buffer, replayed once per needed
row kind. A column job is a column pair of a column pass, read from the
row-result store. Column jobs go first, so a column pass is never held back by
the next candidate's rows. The line-pair buffer has two slots of eight beats,
so the next pair fills while the current one is replayed, and a slot takes a
new beat only behind the reads of its previous pair's last job. A slot's row
jobs are offered to the engine only once the slot's previous pair has finished
its last replay, so the stream of an older pair never changes the state of the
pair that refilled its slot. A row beat is released ``BUFFER_READ_LATENCY``
cycles after its grant, so both kinds of job meet the engine input register in
grant order.

At ``COLUMNS`` = 4 the engine has one line unit, so every job is sent twice:
its beats once with ``segment`` = 0 in the line configuration (line 0 of the
pair) and then again with ``segment`` = 1 (line 1). The feed books the engine
for twice the job's beats, the input streams a row job twice from its slot,
and only the second stream frees the slot's positions for the next pair. Every
beat still carries the whole tile, and every unit behind the engine still sees
tile beats, because the engine pairs the two lines again at its output.

The column pointer enters a candidate once its rows are ready, and issues its
types in ascending order. Each type needs a free type table entry (eight), a
forward transpose region and a coefficient slot. The rows are ready before
they are all written. The feed flags the grant of the candidate's last row job
(the last kind of the last pair), and a countdown per row-store half then
releases the candidate so that the first column's beat h/4 - 1, which reads
quad 0 of the last pair, comes in the cycle after that tile is written. From
that grant the tile needs 1 + 6 + (W/4)(2 - LINE_UNITS) + 38 + 1 cycles
(grant, read path, second segment, engine, result register), and the pass
needs 5 + h/4 plus the count to that read, so the count would be 42 at 32x32.
At 32x32 that beat takes the tile from the result unit's held copy instead
(see Last-tile bypass below), so its read comes six cycles earlier and the
count is 36. This holds because the feed, the engine and the result unit
never stall and row lines are never dropped. The sequencer checks that the last row write never
comes before the release, the row-result store that every column read finds
both row pairs of its tile written by its own candidate a cycle before, and
the lane that a row job's first beat reaches the engine as a column job's
would.

Inverse engine
--------------

The inverse engine runs the row and column passes of the type table entries in
entry order, with at most eight row passes ahead of the column passes (the
inverse transpose regions). Each cycle the sequencer offers the column pass of
the oldest entry without one if that entry's row results are written, and
otherwise the row pass of the oldest entry without one if its forward column
pass is written and an inverse region is free. A column pass can also be
released by a countdown from the issue of its row pass, the last one issued,
in the same way as the forward one. Its first read of the word that holds the
last pair's quad 0 then comes a cycle after the last write into that word,
because the transpose packs four tiles into a word under a lane mask and a
read and a write of one word in one cycle are undefined for the macro. At
32x32 the last-tile bypass replaces that read, which then comes nine cycles
earlier (a count of 280 cycles from the row issue instead of 289). A column pass released this way waits
while a row pass is ready, so that the row pass still covers its tail, as for
a column pass whose rows are written. Passes follow each other with no
gap. At ``COLUMNS`` = 4 the inverse feed reads each line pair of a pass twice,
once per segment. For 16x16 this gives row k, row k+1, column k, column k+1, and with
eight regions a row pass can also run two types ahead when a tail is longer
than one pass.

Last-tile bypass
----------------

At 32x32 the first column of a column pass needs the last row pair in its
eighth beat, and only rows 2 and 3 of that beat come from the pair's first
tile (quad 0), which is still in the result register when the release would
like the column to start. Every other beat of the pass finds its rows in the
buffer with at least seven cycles to spare. So each result unit keeps a copy of columns 0
and 1 of that tile (four samples), loaded in the same edge as its own data
register, and the feed puts them into the engine input register in place of
rows 2 and 3 of the buffer's data. A beat can then take the tile two cycles
after it leaves the engine, against eight (forward) and eleven (inverse,
with the rest of the word) through the buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Forward
     - Inverse
   * - held copy
     - one per row-store half, of the candidate's last row job
     - one, of the last pair of every row pass
   * - beats that take it
     - column 0, last beat, both segments, of a 32x32 pass
     - the same
   * - pass served
     - the half's candidate, kind of its last row job
     - a column pass with no other row pass issued since its own
   * - banks not read
     - the bank of the lower patch
     - the banks of the upper index

A beat that takes the held copy does not read the banks holding those rows,
since at zero slack their words are being written in that cycle (inverse)
or not yet written. A column pass that the held copy does not serve has its
rows written a whole pass earlier: in the inverse engine another row pass
has run in between, and in the forward engine the DCT_DCT pass of a
candidate with two row kinds reads kind 0, whose last tile left the engine
16 cycles before the held one. Each feed checks that a beat taking the held
copy finds there the tile of its own pass, and the buffers' tile checks then
ask only for the upper row pair of that beat.

Retiring
--------

The SSE and rate unit returns one result per type, in entry order, and the
sequencer keeps it in the entry. An entry retires in order once it has its
result and its column pass has been issued (or skipped). A type that was not
aborted wins, because the SSE unit aborts every type whose cost reaches the
best so far. The coefficient buffer takes each decision a cycle later: a win
frees the old best slot and makes the type's slot the best, a loss frees the
slot. When the candidate's last entry retires, its result goes to ``md_`` and
to the output queue two cycles later, together with the best slot, which the
output frees once it has read the packet's levels. The result register is
loaded in the cycle after the last retire, from the type and cost of that
retire (registered) if it won and from the best so far otherwise, and the best
registers follow a winning retire a cycle later, so the retire decision drives
no wide select or enable. The retire pointer also has a one-hot copy, through which the entry it
names is read. The mode-decision port takes its own copy of the result's valid
flop, so that the valid that enables its 46 pin flops is placed beside them.

Early abort
-----------

Work carries the tag {sequence number, type}. The SSE unit registers the abort
and four repeaters, one per region, register it once more, so every unit sees
the abort in the same cycle, two cycles after the compare, and gates its SRAM
requests in that cycle. Every pipeline stage between the feeds and the SSE
drops beats of the tag in that cycle. The engines need every beat of a line
they have started, so a feed drops a line whose first beat has not yet reached
the engine input and lets a started line run to its end without SRAM reads,
for the engine to drop. At ``COLUMNS`` = 4 this holds per line, so an abort in
a pair's first line also keeps its second line from being sent. The sequencer
skips the remaining passes of an aborted
entry and releases their regions.

The engine drops every line whose tag matches an abort, rows included, and a
forward row line carries type 0, which is also the tag of DCT_DCT. Although the
column pass of DCT_DCT starts while its candidate's last rows are still in the
engine, its first possible abort needs its first rate beat, which leaves the
quantizer at least 40 cycles after the last row line has left the engine, at
every size but 32x32, and 34 there, where the last-tile bypass releases the
column pass six cycles earlier. An assertion in the forward engine checks that no abort matches a
row line.

A column pass aborted in a started line reports its end only after that line.
By then its entry can have retired and been taken by the next forward column
pass, which may belong to a candidate of another size. The entry therefore
keeps the size class of its inverse region beside the region's base, both
recorded when the row pass takes the region, and the region is released with
that class. A check in the sequencer fails when a transpose granule is still
taken while no candidate is in flight.

Latencies and tails
===================

=======================================  ========  =====================================
Step                                     Cycles    Note
=======================================  ========  =====================================
buffer read, request to data register    5         request register, wrapper (3),
                                                   output or lane select register
feed read to engine input register       6
forward engine, first beat in to out     38 + N/4  Engine chapter, N/4 for the pair
                                                   buffer of one line unit
inverse engine, first beat in to out     40 + N/4  as above
quantizer                                6         Quantizer and SSE chapter
pass written to next pass issued         3         write stage, event, sequencer
=======================================  ========  =====================================

A pass's tail runs from its last beat at the engine to the first beat of the
pass that needs its results. Waiting for the whole row pass to be written, the
tail of a 32x32 row pass is 50 cycles: the engine's latency, 7 more output
beats of the last line, the result register, the event, the issue and the read
path. Released by the countdown, the column pass overlaps its first seven
beats and the last pair's other quads with that tail, which leaves 32 cycles
forward and 37 inverse, where the read also waits for the rest of its word.
At 32x32 the last-tile bypass takes the write, the buffer and the read path
out of it, which leaves 26 cycles forward and 28 inverse (the engine's
latency, two cycles to the engine input register, less the first seven beats
and the last row line's other seven beats). A tail costs time only when no
other pass is ready.

Buffer lifetimes
================

======================  ===============================================  ============================
Buffer                  Held from and until                              Capacity
======================  ===============================================  ============================
residual half           header grant to the candidate's last retire      one candidate per half, and
                        (follow mode: the next 32x32 input shares it)    a second 32x32 in follow mode
row-store half          header grant to the last forward column read     two candidates
forward region          forward column pass to its inverse row pass's    8 granules of 256
                        last read
inverse region          inverse row pass to its column pass's last read  8 granules of 256
coefficient slot        forward column pass to the decision, or to the   16 granules of 256
                        last read of the packet for a winner
type table entry        forward column pass to retire                    8 types
======================  ===============================================  ============================

Intervals
=========

A pass over W x H samples takes P = W H / ``COLUMNS`` cycles, which at
``COLUMNS`` = 4 is twice the figure of the plan's eight columns. A candidate
with K row kinds and T types needs (K + T) P cycles of the forward engine and
2 T P of the inverse engine. The interval of a size is set by the largest of
three limits.

* The engines: max((K + T) P, 2 T P), plus any part of a tail that nothing
  covers.
* The type table: an entry lives about 170 + 2P cycles from its forward column
  pass to its retire (both engine latencies, the read pipelines, the quantizer
  and the SSE), and eight entries are in flight, so T types take about
  T (170 + 2P) / 8 cycles. With one line unit each engine adds N/4 cycles to
  that, which the figures below leave out.
* The residual halves: two candidates share the buffer, so a size whose single
  candidate takes long from input to retire runs at about half that time.

The targets are written for eight columns and scale by 8 / ``COLUMNS``, so
they are 2,200 cycles for 16x16 with every type and 540 for 32x32 DCT_DCT.

=======  ======================  =====================  ==========  =========  ======
Size     Engine work (fwd, inv)  Type table limit       Derived     Measured   Target
=======  ======================  =====================  ==========  =========  ======
4x4      80, 128                 356                    about 356   352
8x8      320, 512                404                    512         507
16x16    1,280, 2,048            596                    2,048       2,048      2,200
32x32    512, 512                85                     512 + 28    539        540
4x8      160, 256                372                    about 372   384
8x4      160, 256                372                    about 372   386
8x16     640, 1,024              468                    1,024       1,019
16x8     640, 1,024              468                    1,024       1,019
4x16     320, 512                404                    512         507
16x4     320, 512                404                    512         496
16x32    512, 512                107                    512 + 37    547
32x16    512, 512                107                    512 + 37    547
8x32     256, 256                75                     256 + 37    300
32x8     256, 256                75                     256 + 37    293
=======  ======================  =====================  ==========  =========  ======

The measured intervals come from the testbench's workload run (``tb/run.sh +test=workload``, ``FIGURE interval_*``) with the reference
model's cases (full masks, so DCT_DCT and IDTX where a side is 32, except the
32x32 stream, which is DCT_DCT alone). An aborted type ends its column pass
early, so a measured interval can fall below the engine work. The 16x16 stream
with every type runs at the inverse engine's own work of 2,048 cycles, because
eight regions let row passes of later types cover every row tail.

The 32x32 DCT_DCT stream meets its target by one cycle. A candidate has one
type, so nothing covers the row tails between a row and a column pass. The
next candidate's work cannot come earlier, because its input follows the SSE
reads of the candidate two places before it through their shared half.
Without contention that loop, from a candidate's first input beat to the
first input beat of the candidate two places later, takes about 995 cycles,
so it is not the limit. The column release and the last-tile bypass leave 26
cycles of the forward and 28 of the inverse row tail exposed, since the last
row pair still needs the engine's full latency before any column can use it,
so the inverse engine runs 512 + 27 cycles per candidate. The rectangles with
a 32-point side do not take the bypass. Their column releases are not at zero
slack in the workload (4 to 88 cycles to spare in the trace), so what is
exposed there is another wait, which the bypass would not shorten. The smallest blocks (4x4, 4x8 and 8x4) are held by
the type table, since their halves are not shared out by block size, and the
other sizes without a 32-point side run at the inverse engine's work.

The measured column gives the intervals with the column release and the
last-tile bypass (run interval-32x32-a2). Before the bypass 32x32 ran at 548
cycles, and before the release (run interval-32x32-a1) 32x32, 16x32 and 32x16
ran at 561 cycles, 8x32 at 308 and 32x8 at 305, and every other size as now.
``scripts/interval_trace.py`` traces where the cycles of a sustained stream
go.

BIST drain and reinitialisation
===============================

While ``drain_request`` is high the input lowers ``res_ready`` so that no beat
after a candidate's last is taken. It tracks the candidate boundaries at the
pins by the size code and ``res_last``, because the parse stage behind the skid
buffer learns them too late. ``drain_done`` is high once the input is closed
at a boundary with nothing in flight and every candidate has left through
``md_`` and ``coef_``. The cycle after ``reinit`` resets the datapath as a core
reset does, except the cost tables, the register file and the BIST results.
The input opens again 48 cycles after ``drain_request`` falls, two status
snapshots later, so that software sees BIST busy fall before ``res_ready``
rises.

Resets and clock gates
======================

The datapath's synchronous reset is a register of the core reset and the BIST
reinit pulse, so its fan-out has a cycle of its own. ``res_ready``,
``coef_valid`` and ``md_valid`` come from flops and pass one AND gate with a
reset of their own. Each of the three edges has its own ``rdo_reset_sync`` of
``rst_n`` (``u_res_reset_sync``, ``u_coef_reset_sync``, ``u_md_reset_sync``),
which asserts with ``rst_n`` at once and releases with the core reset. Its
output drives only the gate at its pin, so the gate no longer waits for the
buffer tree of the core reset, which reaches every clock gate and reset of the
core. A port synchroniser that releases a cycle earlier or later than the core
reset (two synchronisers can differ by one edge) changes nothing at the pin,
because the output flop behind the gate is held low by the datapath reset for a
cycle after the core reset ends, and a ready or valid flop rises only later. Each unit and buffer has its own ``rdo_clock_gate``, opened
by its own activity, by ``bist_mode`` for the buffers, and by reset. The
engines, the quantizer and the SSE unit report no state of their own, so a
counter keeps their gates open for 64, 8 and 24 cycles after their last input.
The pin flops of ``res_`` and ``md_threshold`` run on the ungated clock.

The ``coef_`` interface holds a beat until ``coef_ready`` takes it (Interface
chapter), and a flop behind ``coef_ready`` cannot tell in time whether the
beat on the pins was taken. So ``coef_ready`` selects, without a flop, between
the prepared values of the output register for a taken beat and for a waiting
one. It reaches only that select and the buffer pointers.

Verification
============

``tests/unit/datapath/run.sh`` builds a bench of the whole lane in which a
stand-in engine with the real engine's latency and port behaviour applies
exact permutations and scalings. At qindex 0 every block then survives the
quantizer, the SSE is zero, and the bench predicts every result and level from
the default cost tables and the abort rule. It runs every size with random
masks, gaps and ``coef_ready``, framing errors, thresholds, sustained streams
and a candidate list from ``tests/cases/datapath/``. With ``--four-state`` it also
runs in the four-state simulator. The bad input
``tests/cases/datapath/bad_winner.hex`` claims a wrong winner and must fail.
The lane testbench (Verification chapter) checks the real arithmetic against
the reference model.
