=================
Quantizer and SSE
=================

Two units sit between the engines and the sequencer. ``rdo_quant`` turns the
forward engine's coefficients into levels, into level magnitudes for the rate
and into dequantized values for the inverse engine. ``rdo_sse_rate`` sums the
rate of each type, compares the inverse engine's reconstruction with the
residual, forms the cost and decides the early abort and the candidate's
winner. Both take one tile beat of eight samples (``TILE_SAMPLES``) a cycle
whatever ``COLUMNS`` is, never stall, and
follow the rules of the Arithmetic chapter to the bit. Each multiply takes two
stages or more, carry-save stages and an add stage, so that both units close
741 ps at the slow corner in RVT and LVT cells.

Quantizer
=========

A beat enters with a DC flag for each sample, the candidate's qindex and the
dqDenom shift, and leaves ``QUANT_LATENCY`` = 6 cycles later. A beat that
enters in cycle n is at the outputs, with ``out_valid``, in cycle n + 6. The
qindex, the shift and the DC flags are sampled with each beat, so a new
candidate may follow the last beat of the previous one directly.

=====  ==============================================================
stage  work
=====  ==============================================================
1      dc_q, ac_q and their reciprocals from qindex (``rdo_qlookup``),
       ``|c|``, ``|c| * dqDenom``, the sample's reciprocal
2      ``|c| * dqDenom * recip(q)`` in carry-save form
3      add, round (plus 2^15), shift by 16
4      cap at 32767, signed level, magnitude capped at 15, the
       dequantizer's operands (inverted magnitude of a negative level,
       q and its correction)
5      the dequantizer product in carry-save form
6      add, divide by dqDenom, clamp to 16 bits
=====  ==============================================================

Ports
-----

================  ===  ===================================  ===========================================
port              dir  width                                content
================  ===  ===================================  ===========================================
in_valid          in   1                                    a beat enters
in_coef           in   ``TILE_SAMPLES`` x ``ENGINE_OUT_W``  coefficients, sample k in bits [18k+17:18k]
in_dc             in   ``TILE_SAMPLES``                     sample k is the DC (0, 0) and takes dc_q
in_qindex         in   8                                    qindex of the beat's candidate
in_dq_shift       in   1                                    1 when dqDenom is 2
in_tag            in   ``tag_t``                            the beat's tag
in_meta           in   ``META_W``                           returned unchanged with the beat
abort_valid       in   1                                    abort of ``abort_tag``
abort_tag         in   ``tag_t``
out_valid         out  1                                    a beat leaves
out_level         out  ``TILE_SAMPLES`` x 16                signed levels
out_dequant       out  ``TILE_SAMPLES`` x 16                dequantized values, the inverse engine's input
out_magnitude     out  ``TILE_SAMPLES`` x 4                 ``min(|level|, 15)``, the rate table index
out_tag           out  ``tag_t``                            the beat's tag
out_meta          out  ``META_W``                           the beat's meta field
================  ===  ===================================  ===========================================

The tag travels on its own pair of ports rather than inside the meta field, so
the abort compare does not depend on how the caller lays out its meta bits.
An abort drops every beat of its tag that entered in the abort cycle or in the
five cycles before it. A beat that is already at the outputs in the abort
cycle has been delivered. Every output comes straight from a flop.

Widths
------

The input is any 18-bit coefficient, so ``|c|`` needs 18 bits and
``|c| * dqDenom`` 19. The reciprocal ``floor((65536 + q / 2) / q)`` is at most
16384 (15 bits), and the product needs 34 bits. Only the steps 4 and 8 have a
reciprocal of 2^13 or more, and theirs are 16384 and 8192, powers of two. The
top three reciprocal bits therefore share one partial-product row, and the
multiply has 13 rows instead of 15. The rounding constant is added in stage 3.
The add and the cap were one stage at first, and with the cap's select and the
magnitude's fan-out into the dequantizer rows that stage missed 741 ps by
76 ps after placement, so the cap and the operands of the dequantizer have a
stage of their own.

``|level| * q`` stays below 2^19 for every input. The level is at most
``(|c| * dqDenom * recip + 2^15) / 2^16`` and ``recip * q`` is at most
``2^16 + q / 2``, so

::

    |level| * q <= 2^18 * (1 + 1828 / 2^17) + 914 = 266,714 < 2^19

The dequantizer holds its signed product in 20 bits, and the 24-bit mask of
the AV1 rule never acts. The vector generator checks the bound and the
power-of-two property over both step tables.

For a negative level the product rows take the inverted magnitude, and two
more rows add ``q + dqDenom - 1 - q * 2^15``. Modulo 2^20 that is q in bits 0
to 10, ``-q mod 32`` in bits 15 to 19 and ``dqDenom - 1`` in a row of its
own at bit 0, so the rows need no adder. The rows then sum to
``-|level| * q + dqDenom - 1``, and an arithmetic right shift by
``dqDenom - 1`` gives ``-((|level| * q) >> (dqDenom - 1))``. This is the AV1
rule, which truncates the magnitude before it restores the sign. For example a
level of -5 at q = 7 with dqDenom 2 gives -35 + 1 = -34 and -17 after the
shift. The clamp to 16 bits follows the shift.

SSE and rate unit
=================

The unit has two inputs. Rate beats carry the capped level magnitudes of a
type and SSE beats carry the reconstruction and the residual. Both inputs carry
the type's tag. The rate of a type accumulates in a rate slot while the
quantizer runs. Once the type's last rate beat is in, the slot holds the lambda
term ``(lambda * rate) >> 4``. When the type's first SSE beat arrives it takes
the lambda term out of the slot as its running cost, and every SSE beat adds its
squared errors. After each SSE beat the running cost is compared with the
bound, and a type whose running cost reaches the bound is aborted at once.
Types of the same candidate, and of the next candidate, can be in flight
together, because the rate of type k + 1 (and k + 2 and k + 3) accumulates
while the SSE of type k runs.

=====  ===========================================================
rate   work
=====  ===========================================================
1      level costs of the beat, and the type cost on the last beat
2      sum of the beat (nine addends)
3      add into the open slot of the tag, or open the lowest free
       slot
4      lambda times rate in carry-save form, as two trees of eight
       rows (last beat only)
5      the two trees' four vectors to two, add, shift by 4
6      write the lambda term into the slot
=====  ===========================================================

=====  ===========================================================
SSE    work
=====  ===========================================================
1      error magnitudes ``|reconstructed - residual|``, 16 bits
2      squares in carry-save form
3      sum of the eight lanes in carry-save form, as two trees of
       four lanes
4      the two trees' four vectors to two, add, the beat's SSE
5      type boundaries, the lambda term of a new type and its first
       running cost
6      running cost, saturating at 2^32 - 1
7      compare, outputs registered
=====  ===========================================================

The reconstruction reaches 15 bits (Arithmetic chapter, Intermediate ranges),
so the unit squares full 16-bit error magnitudes and is exact for any two
16-bit inputs. A square is below 2^32 and a beat's SSE below 2^35.

The compare for an SSE beat that enters in cycle n happens in cycle n + 6, with
the threshold and its block of that cycle. The done record and the abort
broadcast of that compare are at the outputs in cycle n + 7. The bound is the
candidate's best cost and the threshold, each only where it applies:

* The best cost applies from the candidate's second priced type on, and only
  when an earlier type of the candidate has finished (``best_valid``).
* The threshold applies when ``threshold_block`` equals the block tag of the
  type's candidate. The unit reads the candidate's block from ``cand_block``
  by sequence number a cycle before the compare and keeps it with the beat,
  so that the compare itself reads only the threshold's pin flops and the
  unit's own registers.

A type is aborted when its running cost is greater than or equal to a bound
that applies, so a later type must be strictly cheaper than the best to win. A
type that reaches its last beat without an abort becomes the candidate's best.
When the first type of a candidate is aborted the best is cleared, so a
candidate whose every type is aborted ends with ``best_valid`` low.

Ports
-----

=================  ===  ======================  ================================================
port               dir  width                   content
=================  ===  ======================  ================================================
lambda             in   16                      sampled with the type's last rate beat
level_cost         in   16 x 8                  entry k in bits [8k+7:8k], sampled with every
                                                rate beat
type_cost          in   16 x 8                  sampled with the type's last rate beat
threshold          in   32                      the registered ``md_threshold``
threshold_block    in   8                       the registered ``md_threshold_block``
cand_block         in   4 x 8                   entry s: block tag of the candidate with
                                                sequence number s
rate_valid         in   1                       a rate beat enters
rate_tag           in   ``tag_t``
rate_magnitude     in   ``TILE_SAMPLES`` x 4    ``min(|level|, 15)`` of each sample
rate_last          in   1                       last rate beat of the type
sse_valid          in   1                       an SSE beat enters
sse_tag            in   ``tag_t``
cand_start         in   1                       with the first SSE beat of a candidate's first
                                                type
sse_recon          in   ``TILE_SAMPLES`` x 16   reconstructed residual, signed
sse_residual       in   ``TILE_SAMPLES`` x 16   residual as clamped at the input, signed
sse_last           in   1                       last SSE beat of the type
done_valid         out  1                       a type is finished or aborted
done_tag           out  ``tag_t``
done_cost          out  32                      the cost, or the running cost at the abort
done_aborted       out  1
abort_valid        out  1                       the abort broadcast, one cycle
abort_tag          out  ``tag_t``
best_valid         out  1                       the candidate has a winner so far
best_type          out  4
best_cost          out  32
=================  ===  ======================  ================================================

``best_*`` change only in the cycle of a done record, so when the done record
of a candidate's last type is at the outputs, ``best_*`` hold that candidate's
result. They keep it until the first done record of the next candidate.

Rules for the caller
--------------------

* The last rate beat of a type enters at least two cycles before its first SSE
  beat. An assertion checks that the lambda term is there when the SSE starts.
* A type holds a rate slot from its first rate beat until three cycles after
  its first SSE beat. When a type's first rate beat enters, at most
  ``RATE_SLOTS`` - 1 other types may hold slots. ``RATE_SLOTS`` is a parameter
  (4 by default), and an assertion checks the rule. Rate beats of different
  types may be interleaved.
* No two types in flight have the same tag, so a candidate sequence number is
  used again only after its types have left the unit.
* The SSE beats of a type are consecutive, and types come in priced order. A
  new type starts with a beat whose tag differs from the previous beat's, with
  a beat that has ``cand_start`` set, or after a last beat.
* After an abort the caller may send further beats of the aborted type, as its
  repeaters and engines catch up. The unit drops them, up to the start of the
  next type.
* ``threshold`` and ``threshold_block`` are compared every cycle, so a change
  of ``md_threshold`` or ``md_threshold_block`` in the middle of a type counts
  from the next compare on. A candidate's entry of ``cand_block`` must hold
  from its first SSE beat until its last compare.

Carry-save trees
================

``rdo_quant_csa`` reduces a set of unsigned rows to a sum and a carry vector
with full adders, and registers them. The instance is told which bits of each
row can be 1. It first packs the live bits of each column into the lowest
rows, so the tree's depth follows the tallest column (the 16 rows of a
16-bit square become 9, four adder levels), and it builds no flop for an
output bit that can never be 1. Its rows must sum to less than 2^WIDTH, so
that no carry is lost at the top. The same module builds the quantizer's two
multiplies, the squares, the lane sum, the two halves of the lambda multiply
and (without their flops) the rate sum and the join of the lambda halves.

Verification
============

The unit benches (tests/unit/arith) drive each unit cycle by cycle from a
vector file and check every output in every cycle. Valid and done flags are
compared in every cycle, and the data fields in the cycles where the vector
expects them. Inputs that no valid qualifies are driven to X, so the
four-state simulator shows that nothing reads them.
``tests/unit/arith/gen_arith_vectors.py`` writes the vectors from the
reference model (``model.quant`` and ``model.lane``) and the unit's timing.
The vectors give the threshold's apply bit per sequence number and cycle, and
the SSE bench turns it into a block match: each sequence number has a block of
its own, and ``threshold_block`` takes the block of the type at the compare
when that type's bit is set.

* Quantizer: 20,000 cycles a seed with random qindex, shift, DC flags, tags
  and aborts. Coefficients are uniform over 18 bits, small, extreme, within
  two of a rounding point, or forward transforms of random blocks.
* SSE and rate: about 440 candidates a seed. Most are random (lambda 0 to
  65535, random and default tables, saturating and full-range samples, types
  with identical data for ties) under a threshold that moves every 1 to 30
  cycles. The last 40 are priced by ``model.lane.evaluate`` from a real
  residual under a constant threshold, and the generator requires the same
  aborts and costs from the unit's per-beat compare as from the model.

``tests/unit/arith/run.sh`` builds both benches with Verilator, writes the
vectors of seeds 1, 2 and 3 under build/arith and runs them. The same benches
run in the four-state simulator (tools/README.rst gives the command), also
from a random start state. Both fail on tests/cases/arith/quant_bad.hex and
sse_rate_bad.hex, short vector files with one expected value changed.

=====  =================================  ===========================================
seed   quantizer                          SSE and rate
=====  =================================  ===========================================
1      12,985 beats, 1,198 aborts, pass   572 types finished, 908 aborted, pass
2      13,081 beats, 1,178 aborts, pass   544 types finished, 890 aborted, pass
3      13,033 beats, 1,227 aborts, pass   587 types finished, 915 aborted, pass
=====  =================================  ===========================================

Over the three seeds the SSE vectors hold 1,618 aborts by the best and 1,095
by the threshold, 205 ties with the best, 15 ties with the threshold, 932
types that saturate, 1,086 types whose threshold changed while they were
priced, 210 candidates with no winner, 440 rate interleavings and all four rate
slots in use.

Trial synthesis
===============

These figures are from the units before the quantizer's sixth stage and the
split of the lambda multiply, and were not measured again after them. Each unit
was synthesized alone for the slow corner (SS, 0.63 V, 100 C) with
RVT and LVT cells at 741 ps, 22 ps uncertainty and a 5% derate, with the
project's register policy (every register kept). The figures are the synthesis
tool's estimate of the layout, before any placement.

==========================  ======  =====  =========  ============================
unit                        cells   flops  area um2   clock
==========================  ======  =====  =========  ============================
rdo_quant                   17,800  1,761  2,298      met (1 ps left), 33% LVT
rdo_sse_rate, 4 rate slots  8,629   1,308  1,208      met (3 ps left), 25% LVT
rdo_sse_rate, 8 rate slots  9,304   1,466  1,310      met (10 ps left), 26% LVT
==========================  ======  =====  =========  ============================

Synthesis meets the clock with the smallest cells it can, so the slack left
says little about margin. At 660 ps (with 4 rate slots) the quantizer still
meets the clock (2,394 um2) and the SSE and rate unit misses it by 1 ps
(1,229 um2). The quantizer's 16 multipliers (two per sample of the tile) are
about a fifth of the lane's planned cell count. In the synthesized lane, with
the later stages, the quantizer and dequantizer take 14,301 cells and the SSE
and rate unit 10,110 (Specification, section Area).
