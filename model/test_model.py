"""Self-tests of the reference model; run with python3 -m pytest -q model."""

import os
import random

import pytest

from model import transforms as tx
from model import quant
from model import lane
from model import ranges
from model import gen_engine_vectors as vectors

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(REPOSITORY, "tests", "cases", "engine")


def allowed_types(size_code):
    mask = lane.allowed_types(size_code)
    return [t for t in range(16) if mask >> t & 1]


def random_block(rng, size_code, limit=255):
    width, height = tx.SIZES[size_code]
    return [[rng.randint(-limit, limit) for _ in range(width)] for _ in range(height)]


def max_error(a, b):
    return max(abs(x - y) for row_a, row_b in zip(a, b) for x, y in zip(row_a, row_b))


# ---------------------------------------------------------------------------
# Tables

def test_cosine_table():
    assert tx.COS128[:4] == (4096, 4095, 4091, 4085)
    assert tx.COS128[32] == 2896 and tx.COS128[63] == 101 and tx.COS128[64] == 0
    assert tx.SINPI[1:] == (1321, 2482, 3344, 3803)
    assert tx.sin128(32) == 2896 and tx.cos128(96) == -2896


def test_quantizer_tables():
    assert len(quant.DC_QLOOKUP) == 256 and len(quant.AC_QLOOKUP) == 256
    assert (quant.dc_q(0), quant.ac_q(0), quant.dc_q(255), quant.ac_q(255)) == (4, 4, 1336, 1828)
    assert quant.dc_q(100) == 93 and quant.ac_q(100) == 112
    assert list(quant.DC_QLOOKUP) == sorted(quant.DC_QLOOKUP)
    assert list(quant.AC_QLOOKUP) == sorted(quant.AC_QLOOKUP)


def test_dq_denom():
    denominators = {code: quant.dq_denom(code) for code in tx.SIZES}
    assert [code for code, d in denominators.items() if d == 2] == [3, 8, 9]


# ---------------------------------------------------------------------------
# 1D transforms

LINES = [(kind, n) for n in (4, 8, 16, 32) for kind in (tx.DCT, tx.ADST, tx.FLIPADST, tx.IDTX)
         if tx.allowed(n, kind)]


@pytest.mark.parametrize("kind, n", LINES)
def test_inverse_of_forward_1d(kind, n):
    rng = random.Random(n * 10 + kind)
    for _ in range(20):
        values = [rng.randint(-1000, 1000) for _ in range(n)]
        back = tx.inverse_1d(kind, n, tx.forward_1d(kind, n, values), r=32)
        # both directions carry sqrt(n/2)
        assert all(abs(b - v * n // 2) <= n for b, v in zip(back, values))


def test_no_32_point_adst():
    with pytest.raises(ValueError):
        tx.forward_1d(tx.ADST, 32, [0] * 32)
    with pytest.raises(ValueError):
        tx.inverse_1d(tx.FLIPADST, 32, [0] * 32)


def test_flipped_adst_reverses():
    values = [3, -70, 25, 900, -4, 18, 2, -1]
    assert tx.forward_1d(tx.FLIPADST, 8, values) == tx.forward_1d(tx.ADST, 8, values[::-1])
    assert tx.inverse_1d(tx.FLIPADST, 8, values) == tx.inverse_1d(tx.ADST, 8, values)[::-1]


def test_identity_1d():
    values = [1000, -1000, 7, -7]
    assert tx.forward_1d(tx.IDTX, 4, values) == [1414, -1414, 10, -10]
    assert tx.inverse_1d(tx.IDTX, 4, values) == [1414, -1414, 10, -10]
    assert tx.forward_1d(tx.IDTX, 8, values * 2) == [2 * v for v in values * 2]
    assert tx.forward_1d(tx.IDTX, 16, values * 4) == [2829, -2829, 20, -20] * 4
    assert tx.inverse_1d(tx.IDTX, 32, values * 8) == [4 * v for v in values * 8]


def test_dct4_by_hand():
    # forward: Round2(2896 * (a + b), 12) for the DC, rotations by 48/16 for the odd pair
    assert tx.forward_1d(tx.DCT, 4, [1020] * 4) == [2885, 0, 0, 0]
    assert tx.forward_1d(tx.DCT, 4, [100, 0, 0, 0]) == [71, 92, 71, 38]
    # inverse: a lone DC gives Round2(2896 * x, 12) everywhere
    assert tx.inverse_1d(tx.DCT, 4, [8160, 0, 0, 0]) == [5769] * 4
    assert tx.inverse_1d(tx.DCT, 4, [0, 4096, 0, 0]) == [3784, 1567, -1567, -3784]


def test_adst4_by_hand():
    assert tx.inverse_1d(tx.ADST, 4, [4096, 0, 0, 0]) == [1321, 2482, 3344, 3803]
    assert tx.forward_1d(tx.ADST, 4, [4096, 0, 0, 0]) == [1321, 3344, 3803, 2482]


def test_hadamard_clamps_at_16_bits():
    # a full-scale DC through a 32-point inverse DCT saturates in the butterflies
    output = tx.inverse_1d(tx.DCT, 32, [32767] * 32)
    assert max(output) <= 32767 and min(output) >= -32768


# ---------------------------------------------------------------------------
# 2D transforms, quantizer and round trip

def test_4x4_flat_block_by_hand():
    block = [[255] * 4 for _ in range(4)]
    coefficients = tx.forward_2d(0, 0, block)
    assert coefficients[0][0] == 8159
    assert all(v == 0 for row in coefficients for v in row[1:])
    levels = quant.quantize(0, 0, coefficients)
    assert levels[0][0] == 2040
    dequantized = quant.dequantize(0, 0, levels)
    assert dequantized[0][0] == 8160
    assert tx.inverse_2d(0, 0, dequantized) == block


@pytest.mark.parametrize("size_code", sorted(tx.SIZES))
def test_round_trip_at_qindex_0(size_code):
    rng = random.Random(size_code)
    width, height = tx.SIZES[size_code]
    checker = [[255 if (r + c) % 2 else -255 for c in range(width)] for r in range(height)]
    for tx_type in allowed_types(size_code):
        for block in (checker, random_block(rng, size_code), random_block(rng, size_code, 16)):
            levels = quant.quantize(size_code, 0, tx.forward_2d(size_code, tx_type, block))
            back = tx.inverse_2d(size_code, tx_type, quant.dequantize(size_code, 0, levels))
            assert max_error(back, block) <= 2, tx.TYPE_NAMES[tx_type]


@pytest.mark.parametrize("size_code", sorted(tx.SIZES))
def test_identity_2d_round_trip_exact_for_flat(size_code):
    width, height = tx.SIZES[size_code]
    block = [[100] * width for _ in range(height)]
    coefficients = tx.forward_2d(size_code, 9, block)
    assert len({v for row in coefficients for v in row}) == 1
    assert tx.inverse_2d(size_code, 9, coefficients) == block


def test_quantizer_rule():
    assert quant.reciprocal(4) == 16384 and quant.reciprocal(1828) == 36
    assert quant.quantize_value(10, 4, 1) == 3          # 2.5 rounds up
    assert quant.quantize_value(-10, 4, 1) == -3
    assert quant.quantize_value(9, 4, 1) == 2
    assert quant.quantize_value(9, 4, 2) == 5           # dqDenom 2 doubles the level
    assert quant.quantize_value(-(1 << 17), 4, 2) == -32767
    assert quant.dequantize_value(5, 4, 2) == 10
    assert quant.dequantize_value(-5, 7, 2) == -17       # magnitude divided, sign restored
    assert quant.dequantize_value(32767, 1828, 1) == 32767
    assert quant.dequantize_value(-32767, 1828, 1) == -32768


def test_higher_qindex_loses_more():
    rng = random.Random(9)
    block = random_block(rng, 2)
    errors = []
    for qindex in (0, 100, 255):
        levels = quant.quantize(2, qindex, tx.forward_2d(2, 0, block))
        back = tx.inverse_2d(2, 0, quant.dequantize(2, qindex, levels))
        errors.append(sum((a - b) ** 2 for ra, rb in zip(back, block) for a, b in zip(ra, rb)))
    assert errors[0] < errors[1] < errors[2]


# ---------------------------------------------------------------------------
# Intermediate ranges

@pytest.mark.parametrize("pass_name", sorted(ranges.WIDTHS))
def test_ranges_within_documented_widths(pass_name):
    widths = ranges.WIDTHS[pass_name]
    seen = {}
    for _, _, _, _, input_bits, entry in ranges.table(pass_name):
        seen["input"] = max(seen.get("input", 0), input_bits)
        for key, (measured_bits, _) in entry.items():
            if measured_bits:
                seen[key] = max(seen.get(key, 0), measured_bits)
    for key, bits in seen.items():
        assert bits <= widths[key], (key, bits)
    # the documented widths are reached, so none of them is loose
    assert seen == {key: widths[key] for key in seen}


def test_forward_ranges_derived_equal_measured():
    for pass_name in ("forward_row", "forward_column"):
        for _, _, _, _, _, entry in ranges.table(pass_name):
            for key, (measured_bits, derived_bits) in entry.items():
                assert measured_bits == derived_bits, (pass_name, key)


def test_lane_blocks_stay_within_widths():
    rng = random.Random(4)
    probe = tx.Probe()
    for size_code in tx.SIZES:
        block = random_block(rng, size_code)
        for tx_type in allowed_types(size_code)[:4]:
            coefficients = tx.forward_2d(size_code, tx_type, block, probe)
            levels = quant.quantize(size_code, 255, coefficients)
            tx.inverse_2d(size_code, tx_type, quant.dequantize(size_code, 255, levels), probe)
    for key in probe.ranges:
        pass_name, _, field = key.split(".")
        assert probe.bits(key) <= ranges.WIDTHS[pass_name][field], key


# ---------------------------------------------------------------------------
# Packets

def test_header_round_trip():
    header = lane.Header(size_code=9, mask=0xA5C3, qindex=201, lambda_=65535, block=0x7E, candidate=0x81)
    beat = lane.pack_header(header)
    assert beat < 1 << 60
    assert lane.unpack_header(beat | (0x123 << 60)) == header
    assert lane.pack_header(lane.Header(1, 1, 0, 0, 0, 0)) == 0x11


def test_residual_and_level_beats_round_trip():
    rng = random.Random(3)
    for size_code in tx.SIZES:
        block = random_block(rng, size_code, 32767)
        beats = lane.pack_residual(size_code, block)
        assert len(beats) == lane.residual_beats(size_code)
        assert all(0 <= beat < 1 << 128 for beat in beats)
        assert lane.unpack_residual(size_code, beats) == block
        assert lane.unpack_levels(size_code, lane.pack_levels(size_code, block)) == block


def test_beat_layouts():
    block = [[r * 8 + c for c in range(8)] for r in range(8)]
    first = lane.pack_residual(1, block)[0]
    assert [(first >> (16 * k)) & 0xFFFF for k in range(8)] == [0, 1, 2, 3, 8, 9, 10, 11]
    second = lane.pack_residual(1, block)[1]
    assert second & 0xFFFF == 4
    first = lane.pack_levels(1, block)[0]
    assert [(first >> (16 * k)) & 0xFFFF for k in range(8)] == [0, 8, 16, 24, 1, 9, 17, 25]
    second = lane.pack_levels(1, block)[1]
    assert second & 0xFFFF == 32
    assert lane.pack_residual(0, [[-1] * 4] * 4)[0] == (1 << 128) - 1


def test_output_header_round_trip():
    beat = lane.pack_output_header(3, 250, 13, 9, 1024, False, True)
    assert lane.unpack_output_header(beat) == {"block": 3, "candidate": 250, "size_code": 13, "winner_type": 9,
                                               "nonzero": 1024, "no_winner": 0, "error": 1}
    assert beat < 1 << 37


# ---------------------------------------------------------------------------
# Lane behaviour

def make_candidate(size_code, mask=0xFFFF, qindex=40, lambda_=200, block=1, candidate=2, seed=0, limit=60):
    rng = random.Random(seed)
    return lane.Header(size_code, mask, qindex, lambda_, block, candidate), random_block(rng, size_code, limit)


def test_default_tables():
    tables = lane.default_tables()
    assert tables["level_cost"][:3] == [2, 40, 56] and tables["level_cost"][14:] == [248, 255]
    assert tables["type_cost"][15] == 60


def test_winner_is_earliest_minimum():
    header, block = make_candidate(2, seed=1)
    result = lane.evaluate(header, block)
    costs = [entry.cost for entry in result.types]
    assert [entry.tx_type for entry in result.types] == list(range(16))
    assert result.cost == min(costs)
    assert result.winner_type == costs.index(min(costs))
    assert result.aborts == 15 - sum(1 for k in range(1, 16) if costs[k] < min(costs[:k]))


def test_tie_keeps_earlier_type():
    header, block = make_candidate(0, mask=(1 << 4) | (1 << 6), lambda_=0, limit=0)
    result = lane.evaluate(header, block)
    assert [entry.cost for entry in result.types] == [0, 0]
    assert result.winner_type == 4 and result.aborts == 1


def test_threshold_and_abort():
    header, block = make_candidate(1, seed=2)
    free = lane.evaluate(header, block)
    costs = [entry.cost for entry in free.types]

    # a threshold on another block changes nothing
    assert lane.evaluate(header, block, threshold=(0, header.block + 1)).md() == free.md()

    # a threshold at the winner's cost drops every type
    none = lane.evaluate(header, block, threshold=(free.cost, header.block))
    assert none.no_winner and none.aborts == 16 and none.md()["no_winner"] == 1
    assert none.output_beats() == [(lane.pack_output_header(1, 2, 1, 0, 0, True, False), True)]

    # just above it, the same winner, and everything at or above the threshold aborts
    one = lane.evaluate(header, block, threshold=(free.cost + 1, header.block))
    assert one.winner_type == free.winner_type and one.cost == free.cost
    expected_aborts = 0
    best = free.cost + 1
    for cost in costs:
        if cost >= best:
            expected_aborts += 1
        else:
            best = cost
    assert one.aborts == expected_aborts


def test_size_32_mask_and_empty_mask():
    header, block = make_candidate(12)
    result = lane.evaluate(header, block)
    assert [entry.tx_type for entry in result.types] == [0, 9]
    header.mask = 0x0006
    empty = lane.evaluate(header, block)
    assert empty.no_winner and empty.empty_mask and empty.error


def test_input_clamp():
    header, block = make_candidate(0)
    block[0][0] = 400
    block[3][3] = -32768
    result = lane.evaluate(header, block)
    assert result.clamped
    clean = [row[:] for row in block]
    clean[0][0] = 255
    clean[3][3] = -255
    assert lane.evaluate(header, clean).md() == result.md() and not lane.evaluate(header, clean).clamped


def test_cost_saturates():
    assert lane.cost_of((1 << 32) + 5, 10, 10) == (1 << 32) - 1
    assert lane.cost_of(100, 17, 3) == 103


def test_output_packet():
    header, block = make_candidate(7, seed=5)
    result = lane.evaluate(header, block)
    beats = result.output_beats()
    assert len(beats) == 1 + 16 * 8 // 8
    assert [last for _, last in beats] == [False] * (len(beats) - 1) + [True]
    fields = lane.unpack_output_header(beats[0][0])
    assert fields["winner_type"] == result.winner_type and fields["nonzero"] == result.nonzero
    assert lane.unpack_levels(7, [data for data, _ in beats[1:]]) == result.levels


def test_stream_framing():
    good_header, good_block = make_candidate(0, candidate=1)
    good = lane.candidate_stream(good_header, good_block)
    short_header, short_block = make_candidate(1, candidate=2)
    short = lane.candidate_stream(short_header, short_block)[:3]
    short[-1] = (short[-1][0], True)
    long_header, long_block = make_candidate(0, candidate=3)
    long = lane.candidate_stream(long_header, long_block)
    long[-1] = (long[-1][0], False)
    long += [(0x1234, False), (0x5678, True)]
    bad_size = [(lane.pack_header(lane.Header(14, 0xFFFF, 0, 0, 9, 4)), False), (0, False), (0, True)]

    results = lane.run_stream(good + short + long + bad_size + good)
    assert [r.candidate for r in results] == [1, 2, 3, 4, 1]
    assert not results[0].error and not results[0].no_winner
    assert results[1].framing_error and results[1].no_winner
    assert results[2].framing_error and not results[2].no_winner
    assert results[2].md() == lane.evaluate(long_header, long_block).md()
    assert results[3].size_error and results[3].no_winner
    assert results[4].md() == results[0].md()
    assert lane.unpack_output_header(results[2].output_beats()[0][0])["error"] == 1
    status = lane.stream_status(results)
    assert status["candidates"] == 5 and status["framing_error_seen"] and status["invalid_size_seen"]
    assert not status["empty_mask_seen"]
    assert status["aborts"] == sum(r.aborts for r in results)


# ---------------------------------------------------------------------------
# Engine vectors

def test_engine_vectors_are_current(tmp_path):
    vectors.write(str(tmp_path))
    for name in ("forward_row", "forward_column", "inverse_row", "inverse_column", "bad_forward_row"):
        with open(os.path.join(VECTORS, name + ".hex")) as kept, open(tmp_path / (name + ".hex")) as fresh:
            assert kept.read() == fresh.read(), name


def test_engine_vectors_check():
    for name in ("forward_row", "forward_column", "inverse_row", "inverse_column"):
        path = os.path.join(VECTORS, name + ".hex")
        assert len(vectors.read_records(path)) > 1000
        assert vectors.check_file(path) == []


def test_engine_vector_check_fails_on_bad_file():
    problems = vectors.check_file(os.path.join(VECTORS, "bad_forward_row.hex"))
    assert problems == [(0, 0, 2886, 2885)]
    assert vectors.main(["--check", os.path.join(VECTORS, "bad_forward_row.hex")]) == 1
