==========
Arithmetic
==========

The lane prices a candidate in integer arithmetic that is fixed to the bit. The
forward transform is the AV1 reference encoder's (libaom) set of forward 1D
transforms, applied rows first. The inverse is the 2D inverse transform process
of the AV1 Bitstream and Decoding Process Specification at BitDepth 8, so the
levels the lane sends to the entropy coder reconstruct in every decoder exactly
as the lane priced them. This chapter defines every shift, rounding, scaling
and clamp, the widths each stage needs, the quantizer and dequantizer, the cost
and the search over the types.

The Python reference model (package ``model``) implements this chapter and is
the reference for the RTL and the testbench. Where the two disagree the chapter
is to be corrected, since the model is what the vectors come from.

Conventions
===========

Samples are signed two's complement integers. ``Round2(x, n)`` is
``(x + 2^(n-1)) >> n`` with an arithmetic shift, and ``Round2(x, 0) = x``
(AV1 Bitstream and Decoding Process Specification, section 4.7). It rounds
halves towards plus infinity, so ``Round2(-5, 1) = -2``. ``clamp(x, b)`` limits
``x`` to the range of a b-bit signed integer, ``-2^(b-1)`` to ``2^(b-1) - 1``.
A width of b bits always means a b-bit two's complement field.

A block is W samples wide and H tall. Rows are transformed by a W-point
transform, columns by an H-point one. The coefficient at (i, j) is vertical
frequency i and horizontal frequency j, and (0, 0) is the DC.

Types and kinds
===============

Each AV1 type pairs a column (vertical) kind with a row (horizontal) kind. The
AV1 name is VERTICAL_HORIZONTAL, so ADST_DCT has ADST columns and DCT rows.

====  =================  ========  ========
type  name               column    row
====  =================  ========  ========
0     DCT_DCT            DCT       DCT
1     ADST_DCT           ADST      DCT
2     DCT_ADST           DCT       ADST
3     ADST_ADST          ADST      ADST
4     FLIPADST_DCT       FLIPADST  DCT
5     DCT_FLIPADST       DCT       FLIPADST
6     FLIPADST_FLIPADST  FLIPADST  FLIPADST
7     ADST_FLIPADST      ADST      FLIPADST
8     FLIPADST_ADST      FLIPADST  ADST
9     IDTX               IDTX      IDTX
10    V_DCT              DCT       IDTX
11    H_DCT              IDTX      DCT
12    V_ADST             ADST      IDTX
13    H_ADST             IDTX      ADST
14    V_FLIPADST         FLIPADST  IDTX
15    H_FLIPADST         IDTX      FLIPADST
====  =================  ========  ========

The kind codes are 0 DCT, 1 ADST, 2 FLIPADST and 3 IDTX, as in ``rdo_pkg``.
When W or H is 32 only DCT_DCT and IDTX are allowed, so a 32-point line is
always a DCT or an identity. Every other size allows all 16 types.

Constants
=========

The rotations use the 12-bit cosine table of the AV1 specification (section
7.13.2.1), ``COS128[k] = round(4096 cos(k pi / 128))`` for k = 0 to 64. The
forward transforms use the same values (the reference encoder's ``cospi`` table
for cos_bit 12).

====  =============================================================
k     COS128[k], COS128[k+1], ...
====  =============================================================
0     4096 4095 4091 4085 4076 4065 4052 4036
8     4017 3996 3973 3948 3920 3889 3857 3822
16    3784 3745 3703 3659 3612 3564 3513 3461
24    3406 3349 3290 3229 3166 3102 3035 2967
32    2896 2824 2751 2675 2598 2520 2440 2359
40    2276 2191 2106 2019 1931 1842 1751 1660
48    1567 1474 1380 1285 1189 1092 995 897
56    799 700 601 501 401 301 201 101
64    0
====  =============================================================

The 4-point ADST uses ``SINPI = 1321, 2482, 3344, 3803`` for k = 1 to 4. The
identity and rectangular scalings use ``5793`` (sqrt 2 in 12 bits) and ``2896``
(1/sqrt 2).

Inverse 1D transforms
=====================

The inverse DCT (4 to 32 points), ADST (4, 8, 16) and identity (4 to 32) are
exactly the processes of the AV1 specification, sections 7.13.2.2 to 7.13.2.15,
with the butterfly steps of section 7.13.2.1. ``B(a, b, angle)`` rotates two
entries and rounds each by ``Round2(., 12)``. ``H(a, b)`` forms ``x + y`` and
``x - y`` and clamps both to r bits. In the lane r is 16 for rows and columns
(rowClampRange and colClampRange at BitDepth 8).

The specification requires a conformant stream to keep every B output within r
bits but does not clamp it. The lane's levels are not guaranteed to meet that
requirement (a full-scale input breaks it), so we keep B outputs exact, as the
reference decoders do. A B output then needs r + 1 = 17 bits, and the next H
clamps it back to 16. The 4-point ADST is computed exactly as well, without the
r + 12 bit limit the specification places on its sums.

===========  ==================================================
identity     output
===========  ==================================================
4 points     ``Round2(x * 5793, 12)``
8 points     ``2 x``
16 points    ``Round2(x * 11586, 12)``
32 points    ``4 x``
===========  ==================================================

The forward identities are the same four rules.

Forward 1D transforms
=====================

The forward transforms are the reference encoder's ``fdct4`` to ``fdct32``,
``fadst4`` to ``fadst16`` and ``fidentity4`` to ``fidentity32`` with cos_bit
12 in every stage. Every rotation is ``Round2(w0 * a + w1 * b, 12)`` with w0
and w1 taken from COS128 (signed), and nothing is clamped inside a transform.

The N-point DCT first forms the sums ``x[i] + x[N-1-i]`` and the differences
``x[N/2-1-k] - x[N/2+k]``. The sums go through the N/2-point DCT, which is the
same network one size down, and the differences through the odd network of
that size. Frequency k is element ``brev(k)`` of the result, where brev reverses
the log2(N) index bits. The 2-point core is ``Round2(2896 (a + b), 12)`` and
``Round2(2896 (a - b), 12)``. The odd networks alternate rotations with
additions, ending in a rotation by the angles in the table below (each angle
k rotates entries k and its mirror with COS128[k] and COS128[64-k]).

==========  =============  ==========================================
DCT size    odd points     final rotation angles
==========  =============  ==========================================
4           2              48
8           4              56, 24
16          8              60, 28, 44, 12
32          16             62, 30, 46, 14, 54, 22, 38, 6
==========  =============  ==========================================

The 8 and 16-point ADSTs permute and negate the input, then run two (8
points) or three (16 points) rounds of rotations followed by additions (the
rotations are by 32, then by 16 and 48, then by 8, 56, 40 and 24), end in
rotations by the angles
``4 + 16 m`` (8 points) or ``2 + 8 m`` (16 points), and permute the output. The
4-point ADST is the reference encoder's ``fadst4`` with SINPI. The exact
operation lists are in the reference model (``model.transforms``), one Python
statement per stage.

Both directions carry a gain of sqrt(N/2) against the orthonormal transform,
which is what the 2D shifts below compensate.

Flipped ADST
============

FLIPADST is the ADST with the order of the line reversed. The forward engine
reverses the input (sample N-1 first) and the inverse engine reverses the
output, in both passes. For the inverse this is the flipUD and flipLR of the
AV1 reconstruction (section 7.13.3) moved into the passes. Because a column
transform acts on each column alone, reversing the row outputs before the
column pass equals the specification's left-right flip at the end.

Forward 2D transform
====================

The forward transform runs rows first, so each row type's results can be
kept for every column type that shares it.

1. Row input ``x << 2`` (samples are within -255 to 255 after the input
   clamp).
2. Row transform of W points.
3. ``Round2(., shift1)``.
4. For 2:1 and 1:2 blocks, ``Round2(x * 5793, 12)``.
5. Clamp to 16 bits. This is what the row-result store keeps.
6. Column transform of H points.
7. ``Round2(., shift2)`` (0 at every size here).
8. Clamp to 18 bits, the quantizer input.

The shifts are the reference encoder's forward shift table. The reference
encoder runs columns first and scales after the rows. Both orders have the
same gain, so the coefficients match the AV1 dequantizer's scale, but the
rounding differs and the lane's coefficients are not bit-equal to the
reference encoder's. The reference model is the definition. Note that the
rectangular factor is sqrt 2 (5793). The inverse divides by it again.

The table gives the forward shifts with the inverse's rowShift and colShift and
the dequantizer's dqDenom, so that one row holds everything a size needs. The
inverse scales the row input of the same 2:1 sizes by 2896.

=====  ======  ======  ======  ============  ========  ========  =======
size   shift0  shift1  shift2  forward rect  rowShift  colShift  dqDenom
=====  ======  ======  ======  ============  ========  ========  =======
4x4    2       0       0       no            0         4         1
8x8    2       1       0       no            1         4         1
16x16  2       2       0       no            2         4         1
32x32  2       4       0       no            2         4         2
4x8    2       1       0       5793          0         4         1
8x4    2       1       0       5793          0         4         1
8x16   2       2       0       5793          1         4         1
16x8   2       2       0       5793          1         4         1
16x32  2       4       0       5793          1         4         2
32x16  2       4       0       5793          1         4         2
4x16   2       1       0       no            1         4         1
16x4   2       1       0       no            1         4         1
8x32   2       2       0       no            2         4         1
32x8   2       2       0       no            2         4         1
=====  ======  ======  ======  ============  ========  ========  =======

Inverse 2D transform
====================

The inverse is the 2D inverse transform process of the AV1 specification
(section 7.13.3) for BitDepth 8, without lossless.

1. For 2:1 and 1:2 blocks, ``Round2(x * 2896, 12)`` on the row input.
2. Clamp the row input to 16 bits (BitDepth + 8). The dequantizer already
   clamps to 16 bits, so this clamp never acts in the lane.
3. Row transform of W points with r = 16.
4. ``Round2(., rowShift)``, then clamp to 16 bits (colClampRange, which is
   ``max(BitDepth + 6, 16)``). This is what the inverse transpose keeps.
5. Column transform of H points with r = 16.
6. ``Round2(., 4)`` (colShift). The result is the reconstructed residual that
   the SSE compares against the clamped input.

At qindex 0 the round trip ``inverse(dequantize(quantize(forward(x))))`` comes
back within the errors below (every allowed type, checkerboard, flat and six
random blocks per type, samples within -255 to 255).

=====  ==========  ==========  =====  ==========  ==========
size   max error   mean sq.    size   max error   mean sq.
=====  ==========  ==========  =====  ==========  ==========
4x4    1           0.002       16x8   1           0.054
8x8    1           0.021       16x32  2           0.266
16x16  1           0.033       32x16  2           0.342
32x32  2           0.077       4x16   1           0.062
4x8    1           0.055       16x4   1           0.010
8x4    1           0.011       8x32   1           0.014
8x16   1           0.053       32x8   1           0.004
=====  ==========  ==========  =====  ==========  ==========

Intermediate ranges
===================

The tables give the width each value needs, the widest over every size that
uses the line. We measured them with the model on the input that drives each
intermediate value to its maximum (the sign pattern of its coefficients on the
inputs) and on random inputs, and derived them from the sum of the absolute
coefficients of each value's linear map. For the forward passes every measured
width equals the derived one. "sum" is an adder output, "product" the sum of
products inside a rotation before its ``Round2(., 12)``, "rotation" a
rotation's output, "transform" the 1D output and "output" the pass output
before its final clamp.

The forward row inputs are within -255 to 255. The forward column inputs are
row results of such blocks, at most 14 bits.

Forward row pass (``python3 -m model.ranges --rst``):

==  ========  =====  ===  =======  =========  ======
n   kind      input  sum  product  transform  output
==  ========  =====  ===  =======  =========  ======
4   DCT       9      12   25       13         13
4   ADST      9      13   25       13         13
4   FLIPADST  9      13   25       13         13
4   IDTX      9                    12         12
8   DCT       9      14   26       14         13
8   ADST      9      14   26       14         13
8   FLIPADST  9      14   26       14         13
8   IDTX      9                    12         12
16  DCT       9      15   27       15         14
16  ADST      9      15   27       15         14
16  FLIPADST  9      15   27       15         14
16  IDTX      9                    13         12
32  DCT       9      16   28       16         14
32  IDTX      9                    13         11
==  ========  =====  ===  =======  =========  ======

Forward column pass:

==  ========  =====  ===  =======  ======
n   kind      input  sum  product  output
==  ========  =====  ===  =======  ======
4   DCT       14     15   27       15
4   ADST      14     16   27       15
4   FLIPADST  14     16   27       15
4   IDTX      14                   14
8   DCT       14     16   28       16
8   ADST      13     16   28       16
8   FLIPADST  13     16   28       16
8   IDTX      14                   15
16  DCT       13     16   28       16
16  ADST      13     16   28       16
16  FLIPADST  13     16   28       16
16  IDTX      13                   14
32  DCT       12     16   28       16
32  IDTX      12                   14
==  ========  =====  ===  =======  ======

So the forward engine needs 16-bit adders and 28-bit product sums. The
16-bit row-result clamp and the 18-bit quantizer-input clamp never act, because
no row result exceeds 14 bits and no coefficient exceeds 16 bits. The forward
rectangular scaling multiplies a row result of at most 14 bits by 5793, a
27-bit product.

The inverse passes accept any 16-bit input, because the dequantizer can
produce any 16-bit value and the specification defines the result for all of
them. Their widths follow from the rules above. H inputs are at most 17 bits
(a B output), so an H sum needs 18 bits before its clamp. B inputs are 16 bits
(an input or an H output), so a product sum needs 16 + 12 + 1 = 29 bits and a
B output 17 bits. The 4-point ADST adds three products and needs 30 bits. The
measured widths agree with these rules.

Inverse row pass:

==  ========  =====  ===  =======  ========  =========  ======
n   kind      input  sum  product  rotation  transform  output
==  ========  =====  ===  =======  ========  =========  ======
4   DCT       16     18   29       17        16         16
4   ADST      16     18   30                 18         18
4   FLIPADST  16     18   30                 18         18
4   IDTX      16                             17         17
8   DCT       16     18   29       17        16         16
8   ADST      16     18   29       17        17         17
8   FLIPADST  16     18   29       17        17         17
8   IDTX      16                             17         17
16  DCT       16     18   29       17        16         16
16  ADST      16     18   29       17        17         16
16  FLIPADST  16     18   29       17        17         16
16  IDTX      16                             18         17
32  DCT       16     18   29       17        16         16
32  IDTX      16                             18         17
==  ========  =====  ===  =======  ========  =========  ======

Inverse column pass:

==  ========  =====  ===  =======  ========  =========  ======
n   kind      input  sum  product  rotation  transform  output
==  ========  =====  ===  =======  ========  =========  ======
4   DCT       16     18   29       17        16         13
4   ADST      16     18   30                 18         14
4   FLIPADST  16     18   30                 18         14
4   IDTX      16                             17         13
8   DCT       16     18   29       17        16         13
8   ADST      16     18   29       17        17         13
8   FLIPADST  16     18   29       17        17         13
8   IDTX      16                             17         14
16  DCT       16     18   29       17        16         13
16  ADST      16     18   29       17        17         13
16  FLIPADST  16     18   29       17        17         13
16  IDTX      16                             18         14
32  DCT       16     18   29       17        16         13
32  IDTX      16                             18         15
==  ========  =====  ===  =======  ========  =========  ======

A DCT output always comes from an H step, so it is within 16 bits. The row
output clamp acts for the 4 and 8-point ADSTs and for the identities. The reconstructed
residual is at most 15 bits. With levels from real blocks (qindex 0, 128 and
255, extreme and random residuals) the H clamp still acts in the 16-point ADST
row pass, so it is part of normal operation and not only of corner cases.

Quantizer
=========

The steps come from the AV1 specification's 8-bit Dc_Qlookup and Ac_Qlookup
tables (section 7.12.2, dc_q and ac_q). Position (0, 0) uses ``dc_q(qindex)``
and every other position ``ac_q(qindex)``. For example dc_q(0) = ac_q(0) = 4,
dc_q(255) = 1336 and ac_q(255) = 1828.

dqDenom is 2 for 32x32, 16x32 and 32x16 (the sizes of 512 samples or more) and
1 for every other size, as in the reconstruction process (section 7.12.3).
The forward transform of those three sizes gives coefficients in the same
units as the dequantizer's output, so the quantizer multiplies by dqDenom to
match the dequantizer's division.

A coefficient c becomes the level

::

    recip(q) = floor((65536 + floor(q / 2)) / q)
    m        = (|c| * recip(q)) << (dqDenom - 1)
    |level|  = min(32767, (m + 32768) >> 16)
    level    = -|level| if c < 0 else |level|

which is round to nearest with halves away from zero, up to the error of the
16-bit reciprocal (exact for q = 4 and 8, 0.4% low at q = 1828). The RTL takes
one stage for the multiply and one for the add, shift and clamp. recip(q) is at
most 16384 (15 bits unsigned) and ``|c|`` at most 2^17, so the product needs 32
bits and ``m`` 33 bits. With the coefficient ranges above ``|c|`` never exceeds
2^15, which keeps every level within 14 bits of magnitude, so the level clamp
never acts in the lane.

Dequantizer
===========

The dequantizer is the AV1 rule (section 7.12.3)

::

    d     = (|level| * q) & 0xFFFFFF
    d     = d >> (dqDenom - 1)
    value = clamp(-d if level < 0 else d, 16)

so the division by dqDenom truncates the magnitude before the sign is
restored (-5 at q = 7 and dqDenom 2 gives -17). ``|level| * q`` needs 26 bits.
The 16-bit result is the inverse row input.

Cost and rate
=============

::

    rate = type_cost[type] + sum over all W*H levels of level_cost[min(|level|, 15)]
    cost = min(2^32 - 1, sse + ((lambda * rate) >> 4))
    sse  = sum over all samples of (reconstructed - residual)^2

The residual is the input after its clamp to -255 to 255. The tables hold 16
unsigned 8-bit entries each. Their values after reset are below.

=======================  ==========================
entry                    value after reset
=======================  ==========================
level_cost[0]            2
level_cost[k], 1 to 14   24 + 16 k (40 to 248)
level_cost[15]           255
type_cost[t]             4 t (0 to 60)
=======================  ==========================

The rate is at most 60 + 1024 x 255 = 261,180 (18 bits), lambda x rate needs
34 bits and the lambda term 30. A squared error is below 2^29 and the SSE of a
32x32 block below 2^39, so an SSE accumulator that saturates at 2^32 is
enough, because the cost saturates there.

Type order, early abort and winner
==================================

The effective mask is the header mask ANDed with the size's allowed set.
Types are priced in ascending type number over the effective mask. An empty
effective mask gives no winner and the error flag.

While type k is priced, its running cost is its SSE so far plus the lambda term
of its complete rate (the rate is known before the SSE starts). Its bound is
the smaller of the best cost so far of this candidate and ``md_threshold``,
where the threshold counts only while ``md_threshold_block`` equals the
candidate's block tag. Type k is dropped (aborted) as soon as its running cost
reaches the bound (greater than or equal). The running cost only grows, so a
type is dropped exactly when its final cost is greater than or equal to its
bound, and the model decides on the final cost. A type that is not dropped
becomes the best.

So the winner is the earliest type of minimal cost among those whose cost is
below the threshold when the threshold applies. A later type must be strictly
cheaper to win. The abort count of a candidate (added to the ABORTS counter)
is the number of priced types that were dropped, which is every priced type
that did not become the best. When every type is dropped there is no winner,
and the lane reports ``md_no_winner`` with type 0 and cost 0, and sends the
output header alone with no-winner set and a nonzero count of 0.

Reference model and vectors
===========================

The model has four modules. ``model.transforms`` holds the 1D transforms
(``forward_1d(kind, n, values)``, ``inverse_1d(kind, n, values)``), the passes
as the engines run them (``forward_row_pass``, ``forward_column_pass``,
``inverse_row_pass``, ``inverse_column_pass``, each taking kind, n_log2,
other_log2 and the line in natural order) and the 2D transforms
(``forward_2d`` and ``inverse_2d``). ``model.quant`` holds the tables, the
quantizer and the dequantizer, ``model.lane`` the packets, the pricing and the
stream framing, and ``model.ranges`` the range tables above.

``python3 -m model.gen_engine_vectors`` writes the engine unit-bench vectors
under tests/cases/engine, one record a sample for ``$readmemh``, with the field
layout in each file's header. ``python3 -m model.gen_engine_vectors --check
FILE`` recomputes a vector file from its inputs and fails on any mismatch (it
fails on tests/cases/engine/bad_forward_row.hex, a copy with one expected value
changed). ``python3 -m pytest -q model`` runs the model's own tests.
