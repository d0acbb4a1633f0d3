======
Engine
======

The forward and the inverse transform engine are the same module,
``rdo_engine``, built with ``INVERSE`` = 0 or 1. An engine holds
``LINE_UNITS`` = ``COLUMNS`` / 4 line units that run in lockstep (one at
``COLUMNS`` = 4, the lane's setting, two at 8). Every cycle
each line unit may take four consecutive samples of its own line, and all line
units of a beat share one configuration (length, kind, pass, tag). A line unit
is a fixed pipeline of an input window, seven layer stages and an output
window. The lines stream through it at one beat a cycle whatever their length
or kind, so the engine never refuses a beat and needs no buffer for whole
lines. The arithmetic it implements, bit for bit, is that of the Arithmetic
chapter, and the reference model's vectors check it.

Operation
=========

A line of N samples enters in N/4 consecutive beats and leaves, in natural
order, in N/4 consecutive beats. A beat that enters in cycle n leaves in cycle
n + L with ``out_beat`` set to its index within the line and the ``in_meta``
it came with. L is the same for every configuration, so lines leave in the
order they came, without gaps between them that were not at the input.

=========  ===========  ==========================================
engine     L (cycles)   first beat in to last beat out, N = 32
=========  ===========  ==========================================
forward    38           45
inverse    40           47
=========  ===========  ==========================================

``in_ready`` is high in every cycle outside reset. The engine relies on the
beats of a line arriving in consecutive cycles, because it times every line
by its first beat. A testbench assertion in ``rdo_engine`` checks this. Lines
may follow each other directly in any mix of lengths, kinds and passes, and
gaps between lines are allowed.

========================  ===  ========================================================
port                      dir  content
========================  ===  ========================================================
``in_valid``              in   a beat is present
``in_cfg``                in   ``line_cfg_t`` of the beat's lines
``in_data``               in   ``COLUMNS`` x 16 bits, segment j for line unit j
``in_meta``               in   returned with every output beat of the line
``in_ready``              out  high except in reset
``out_valid``             out  an output beat is present
``out_data``              out  ``COLUMNS`` x ``ENGINE_OUT_W`` bits, segment j from line unit j
``out_beat``              out  index of the beat within its line, 0 when idle
``out_meta``              out  the line's ``in_meta``, 0 when idle
``abort_valid``           in   drop every line whose tag is ``abort_tag``
``abort_tag``             in   tag to drop
========================  ===  ========================================================

One line unit
-------------

The ports carry whole tiles at any ``COLUMNS``, so that every unit around
the engines works on tile beats. With one line unit the feed sends each beat
of a line pair twice, first with ``in_cfg.segment`` = 0 and then, right after
the pair's last beat, with ``segment`` = 1, and the line unit takes that
segment of ``in_data``. The two lines of a pair are thus two lines of N/4
beats each, and the framing and order rules above hold for each. The output
beats of the first line wait in a buffer of eight beats until the matching
beat of the second line leaves the line unit, N/4 cycles later, and the
engine then sends both as one tile, with the second line's ``out_beat`` and
``out_meta``. A pair that enters in cycle n therefore leaves from cycle
n + L + N/4, so the latency depends on N, and the result units of the lane
take beats by ``out_valid`` alone. With two line units ``segment`` is ignored
and must be 0.

Abort
-----

Each beat travels with a token (valid bit, configuration, beat index, tag and
meta) down a token pipeline of length L. When ``abort_valid`` is asserted,
every token with the tag loses its valid bit, the output of that cycle is
suppressed if it carries the tag, and an input beat of that cycle with the tag
is dropped. If the abort falls inside a line that is still arriving, the
rest of that line is dropped as well. Data of a dropped line still runs
through the datapath, but it never reaches ``out_valid``. Other lines are not
affected, and a new line with the same tag after the abort is processed
normally.

With one line unit the held beats carry the tag of their pair. An abort of that
tag empties the buffer, and a second line whose first line was dropped finds
no held beat and is dropped at the output. The feeds do not start a pair's
second line after an abort of its tag, but the engine drops it if it comes.

Structure
=========

The shared control reads each token at fixed distances down the token
pipeline and looks up the controls of every stage from tables. The tables are
built at elaboration by constant functions in ``rdo_txfm_pkg`` from the
butterfly networks of the AV1 specification's inverse processes and of the
reference encoder's forward transforms. The selects of the windows are decoded
to one-hot form once and go to every line unit.

Each line unit carries four lanes. The stages are listed in forward order. The
inverse engine uses the same stages in reverse order, because its networks are
the forward networks run backwards.

==========  ===================================================  ======
stage       function                                              cycles
==========  ===================================================  ======
input       window of 15 beats, each first-layer value formed    2
            as a signed sum of up to four samples (the DCT32
            split, the DCT16's first Hadamard layer, the ADST
            input order and flips, the ADST4 pre-additions)
L1          lanes 2 and 3 form ``Round2(2896 (x +- y), 12)``     2
            or pass, lanes 0 and 1 pass
L2          adder per lane                                        1
L3          one pair unit (lanes 2 and 3), lanes 0 and 1 pass    3
L4          adder per lane                                        1
L5          one pair unit (lanes 2 and 3), lanes 0 and 1 pass    3
L6          adder per lane                                        1
L7          two pair units, the ADST4 combination and the        4
            identity scalings
output      window of 13 (forward) or 15 (inverse) beats,        4 or 3
            natural order, pass shift, scaling and clamp
==========  ===================================================  ======

The inverse input stage also scales the row input of 2:1 blocks by 2896 in
two extra cycles before its window. The inverse output stage performs the last
Hadamard steps of the DCT (``H(i, 15 - i)`` of the 16-point and
``H(i, 31 - i)`` of the 32-point transform), the ADST's output negations, the
pass shift and the 16-bit clamp. The forward output stage applies the row
shift, the 2:1 scaling by 5793 and the row-result clamp, the clamp a cycle
after the scaling's final add because both do not fit one cycle.

Pair unit
---------

A pair unit computes both outputs of a rotation, ``u = a x + b y`` and
``v = b x - a y`` (or its other sign forms), with three multipliers instead of
four. It forms ``P1 = k1 (x + y)``, ``P2 = k2 y`` and ``P3 = k3 x`` and then
``u = P1 + P2`` and ``v = +-P1 + P3``, with ``k1 = a``, ``k2 = b - a`` and
``k3`` = ``-(a + b)`` or ``a + b``. The constants reach at most 13 bits plus
sign. The three cycles of a pair unit are:

1. operand selection and ``x + y``
2. radix-4 Booth partial products of the three multiplies, reduced to
   carry-save form, with the rounding constant folded in as an extra term
3. the 4:2 reduction of u and v, the carry-propagate add and the Round2
   by 12 bits

A subtracted P1 is the complement of both carry-save vectors, and its two
plus-ones ride on P3's rounding term. The constants are looked up one cycle
after the operand selects, because they are needed one cycle later. L7 keeps
its four exact sums for one more cycle and then adds up to three of them with
the rounding. This is what the 4-point ADST needs, whose outputs add products
of both pair units before rounding, and the identity scalings (5793 for 4
points, ``Round2(x * 5793, 11)`` for 16 points, plain shifts for 8 and 32).

Widths
------

The forward datapath is 16 bits wide with 28-bit products, the inverse 18 bits
with 30-bit products, as derived in the Arithmetic chapter. The inverse
adders clamp their Hadamard sums to 16 bits and the pair units keep their
outputs exact, as the specification's process requires.

Folding
=======

A line of N points occupies its stages for N/4 cycles, one slot per cycle.
Each stage spreads the operations of its network layer over those slots, so
one pair unit serves all rotations of a layer. The table counts the rotation
outputs per line in the forward networks (the inverse ones have the same
counts in reverse order).

=========================  ====  ====  ====  ====  =====
job                        L1    L3    L5    L7    slots
=========================  ====  ====  ====  ====  =====
16-point ADST              8     8     8     16    4
16-point DCT, even         0     4     6     16    4
32-point DCT, odd half     8     8     8     16    4
8-point ADST               0     4     4     8     2
8-point DCT                0     0     2     8     2
4-point DCT                0     0     0     4     1
capacity per slot          2     2     2     4
=========================  ====  ====  ====  ====  =====

At N = 16 and N = 8 the ADST fills L3, L5 and L7 exactly, and at N = 4 the
DCT fills L7. A 32-point DCT is split into two jobs
of four slots each. The input stage forms ``x[i] + x[31 - i]`` for the even
job, which runs as a 16-point DCT, and ``x[15 - i] - x[16 + i]`` for the odd
job, which runs through the network of the 32-point DCT's odd half. The
output stage merges the two halves, so a 32-point line also moves at one beat
a cycle. The identity and the 4-point ADST use only the input stage and L7.

A line unit thus holds four general pair units (12 Booth multipliers) and the
fixed 2896 multipliers of L1, which together deliver 10 rotation outputs a
cycle. The whole 32-point DCT needs 66 rotation outputs over 8 slots.

Placement and windows
---------------------

Each value of a job has a place (slot, lane) at every stage boundary. The
places follow the index bits of the networks, as in an FFT. The two outputs of
every rotation share a slot and sit on the lanes of one pair unit, and each
operand of a stage lies at most one slot before or after its result. A stage
whose results need a later slot waits one cycle and reads from a window of
three positions. Stages L3, L4 and L5 do this in the forward engine and L4,
L3 and L2 in the inverse engine, which costs 3 cycles in each.

Slot s of a line is formed from beats up to 7 of the 32-point line, so the
input stage reads slot s at position ``7 + s - b`` of its window for beat b.
With s and b from 0 to 7 the window needs 15 positions, and the first slot is
formed 7 cycles after the first beat. The output stage has the mirror
problem. An output beat needs values up to 6 (forward) or 7 (inverse) slots
after its own, which sets the output windows to 13 and 15 positions.

Latency
=======

L is the sum of the stage cycles, the waits of the windows and the pipeline
registers at the ends.

=====================================  =======  =======
part                                   forward  inverse
=====================================  =======  =======
input register and 2:1 scaling         1        3
input window, 32-point gather          7        7
first-layer sums                       2        2
layer stages                           15       15
waits for the next slot                3        3
output window                          6        7
output pick, shift, scaling, clamp     4        3
total L                                38       40
=====================================  =======  =======

Only the 32-point DCT needs the deep windows. Without it the same stages would
give about 8 cycles less, but a second latency class would make the output
order depend on the mix of lines, so a single L is used.

Area and timing
===============

A synthesis of the whole lane at ``COLUMNS`` = 4 (``make synth``, slow corner,
RVT and LVT) gives the forward engine 28,482 cells with 6,933 registers and the
inverse engine 31,584 cells with 7,454 registers, 46% of the lane's standard
cells between them (Specification, section Area, which has every unit). The
pair buffers of the two engines add about 1,100 registers. The first
synthesis at eight columns gave the lane 173,241 cells (run synth-c8-1).

The figures below are of the engines alone at eight columns, from an earlier
run, and show where an engine's cells go. A synthesis of ``rdo_engine`` alone
at ``COLUMNS`` = 8, with the slow-corner RVT and LVT libraries, the lane's cell
rules and a 741 ps clock, gives these figures. The slack is the synthesis
estimate of the layout.

=======  ======  =========  ==========
engine   cells   registers  slack (ps)
=======  ======  =========  ==========
forward  47,222  10,375     +1
inverse  55,491  11,809     +10
=======  ======  =========  ==========

At eight columns the two engines take about 103,000 cells against the plan's
budget of about 40,000. A run that keeps the hierarchy (52,057 and 58,855 cells) shows where they go.

=====================================  =======  =======
part (both line units)                 forward  inverse
=====================================  =======  =======
pair units and the L1 multipliers      27,100   29,900
input stage                            8,200    7,500
output stage                           6,700    10,400
adder stages                           4,700    5,400
control and token pipeline             5,400    5,600
=====================================  =======  =======

Every register costs two cells, because the library's flip-flop has only an
inverted output and the lane's rules keep the polarity. Registers and their
inverters make about 40 % of the cells. The input and output windows hold
1,800 bits (forward) or 2,000 bits (inverse) per line unit, and the token
pipeline 1,400 or 1,500 bits. The pair units alone exceed the budget of a line
unit, so a smaller engine needs fewer multipliers, either at half rate for
N = 4 and 8 (L7 would need one pair unit) or with ``COLUMNS`` = 4, which the
lane takes.

The worst paths run through a pair unit's carry-save reduction and its final
add, and through the one-hot selects of the input window into the first-layer
sums. Both close with little margin, so these stages are the first to watch
when scan or layout adds delay.
