"""Packet-level model of the lane: header and residual beats in, md_ result and coef_ packet out.
Beats are Python ints of 128 bits; a stream is a list of (data, last) pairs."""

from dataclasses import dataclass, field

from .transforms import SIZES, TYPE_KINDS, forward_rows, forward_columns, inverse_2d, clamp_signed
from .quant import quantize, dequantize

BEAT_BITS = 128
SAMPLE_BITS = 16
SAMPLE_LIMIT = 255
COST_MAX = (1 << 32) - 1
ALL_TYPES = 0xFFFF
SIZE_32_TYPES = (1 << 0) | (1 << 9)      # DCT_DCT and IDTX


def default_tables():
    """Cost tables after reset."""
    level_cost = [2] + [24 + 16 * k for k in range(1, 15)] + [255]
    type_cost = [4 * t for t in range(16)]
    return {"level_cost": level_cost, "type_cost": type_cost}


def allowed_types(size_code):
    width, height = SIZES[size_code]
    return SIZE_32_TYPES if 32 in (width, height) else ALL_TYPES


def _field(value, lsb, bits):
    return (value >> lsb) & ((1 << bits) - 1)


def _to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _pack_samples(samples):
    beat = 0
    for k, sample in enumerate(samples):
        beat |= (sample & 0xFFFF) << (SAMPLE_BITS * k)
    return beat


def _unpack_samples(beat):
    return [_to_signed(beat >> (SAMPLE_BITS * k), SAMPLE_BITS) for k in range(8)]


# ---------------------------------------------------------------------------
# Input stream

@dataclass
class Header:
    size_code: int
    mask: int
    qindex: int
    lambda_: int
    block: int
    candidate: int


def pack_header(header):
    return (header.size_code & 0xF
            | (header.mask & 0xFFFF) << 4
            | (header.qindex & 0xFF) << 20
            | (header.lambda_ & 0xFFFF) << 28
            | (header.block & 0xFF) << 44
            | (header.candidate & 0xFF) << 52)


def unpack_header(beat):
    return Header(size_code=_field(beat, 0, 4), mask=_field(beat, 4, 16), qindex=_field(beat, 20, 8),
                  lambda_=_field(beat, 28, 16), block=_field(beat, 44, 8), candidate=_field(beat, 52, 8))


def residual_beats(size_code):
    width, height = SIZES[size_code]
    return width * height // 8


def pack_residual(size_code, residual):
    """Residual beats: 2x4 tiles (rows r and r+1, columns c..c+3) in raster order."""
    width, height = SIZES[size_code]
    beats = []
    for row in range(0, height, 2):
        for column in range(0, width, 4):
            beats.append(_pack_samples(residual[row][column:column + 4]
                                       + residual[row + 1][column:column + 4]))
    return beats


def unpack_residual(size_code, beats):
    width, height = SIZES[size_code]
    residual = [[0] * width for _ in range(height)]
    tiles = iter(beats)
    for row in range(0, height, 2):
        for column in range(0, width, 4):
            samples = _unpack_samples(next(tiles))
            residual[row][column:column + 4] = samples[:4]
            residual[row + 1][column:column + 4] = samples[4:]
    return residual


def candidate_stream(header, residual):
    """Beats of one well-formed candidate, res_last on the final beat."""
    beats = [pack_header(header)] + pack_residual(header.size_code, residual)
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


# ---------------------------------------------------------------------------
# Output stream

def pack_output_header(block, candidate, size_code, winner_type, nonzero, no_winner, error):
    return ((block & 0xFF)
            | (candidate & 0xFF) << 8
            | (size_code & 0xF) << 16
            | (winner_type & 0xF) << 20
            | (nonzero & 0x7FF) << 24
            | int(no_winner) << 35
            | int(error) << 36)


def unpack_output_header(beat):
    return {"block": _field(beat, 0, 8), "candidate": _field(beat, 8, 8), "size_code": _field(beat, 16, 4),
            "winner_type": _field(beat, 20, 4), "nonzero": _field(beat, 24, 11),
            "no_winner": _field(beat, 35, 1), "error": _field(beat, 36, 1)}


def pack_levels(size_code, levels):
    """Level beats: 4x2 tiles (rows r..r+3 of columns c and c+1) in column order."""
    width, height = SIZES[size_code]
    beats = []
    for column in range(0, width, 2):
        for row in range(0, height, 4):
            samples = [levels[row + k][column] for k in range(4)]
            samples += [levels[row + k][column + 1] for k in range(4)]
            beats.append(_pack_samples(samples))
    return beats


def unpack_levels(size_code, beats):
    width, height = SIZES[size_code]
    levels = [[0] * width for _ in range(height)]
    tiles = iter(beats)
    for column in range(0, width, 2):
        for row in range(0, height, 4):
            samples = _unpack_samples(next(tiles))
            for k in range(4):
                levels[row + k][column] = samples[k]
                levels[row + k][column + 1] = samples[4 + k]
    return levels


# ---------------------------------------------------------------------------
# Pricing

@dataclass
class TypeResult:
    tx_type: int
    levels: list
    rate: int
    sse: int
    cost: int
    bound: int          # None when nothing bounds the type
    aborted: bool


@dataclass
class Result:
    """Everything the lane reports for one candidate."""
    block: int
    candidate: int
    size_code: int
    no_winner: bool = True
    winner_type: int = 0
    cost: int = 0
    levels: list = None
    nonzero: int = 0
    aborts: int = 0
    framing_error: bool = False
    size_error: bool = False
    empty_mask: bool = False
    clamped: bool = False
    types: list = field(default_factory=list)

    @property
    def error(self):
        return self.framing_error or self.size_error or self.empty_mask

    def md(self):
        """The md_ port values of this candidate."""
        return {"block": self.block, "candidate": self.candidate, "type": self.winner_type,
                "cost": self.cost, "no_winner": int(self.no_winner)}

    def output_beats(self):
        """coef_ packet as (data, last) pairs."""
        header = pack_output_header(self.block, self.candidate, self.size_code, self.winner_type,
                                    self.nonzero, self.no_winner, self.error)
        beats = [header]
        if not self.no_winner:
            beats += pack_levels(self.size_code, self.levels)
        return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


def rate_of(levels, tx_type, tables):
    level_cost = tables["level_cost"]
    rate = tables["type_cost"][tx_type]
    for row in levels:
        for level in row:
            rate += level_cost[min(abs(level), 15)]
    return rate


def cost_of(sse, rate, lambda_):
    return min(COST_MAX, sse + ((lambda_ * rate) >> 4))


def clamp_residual(residual):
    clamped = False
    result = []
    for row in residual:
        line = []
        for sample in row:
            value = max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, sample))
            clamped |= value != sample
            line.append(value)
        result.append(line)
    return result, clamped


def price_type(size_code, tx_type, qindex, residual, row_results=None):
    """Levels, reconstruction and SSE of one type; residual already clamped."""
    column_kind, row_kind = TYPE_KINDS[tx_type]
    if row_results is None:
        row_results = forward_rows(size_code, row_kind, residual)
    coefficients = forward_columns(size_code, column_kind, row_results)
    levels = quantize(size_code, qindex, coefficients)
    reconstruction = inverse_2d(size_code, tx_type, dequantize(size_code, qindex, levels))
    sse = 0
    for recon_row, residual_row in zip(reconstruction, residual):
        for recon, sample in zip(recon_row, residual_row):
            sse += (recon - sample) ** 2
    return levels, sse


def evaluate(header, residual, tables=None, threshold=None):
    """Price every type of the effective mask in ascending order and pick the winner.

    threshold is md_threshold as seen for this candidate, or None; it applies only when
    threshold_block (the second item) equals the header's block tag."""
    tables = tables or default_tables()
    result = Result(block=header.block, candidate=header.candidate, size_code=header.size_code)
    if header.size_code not in SIZES:
        result.size_error = True
        return result
    residual, result.clamped = clamp_residual(residual)
    mask = header.mask & allowed_types(header.size_code)
    if mask == 0:
        result.empty_mask = True
        return result

    limit = None
    if threshold is not None and threshold[1] == header.block:
        limit = threshold[0]
    best = None
    row_cache = {}
    for tx_type in range(16):
        if not mask >> tx_type & 1:
            continue
        row_kind = TYPE_KINDS[tx_type][1]
        if row_kind not in row_cache:
            row_cache[row_kind] = forward_rows(header.size_code, row_kind, residual)
        levels, sse = price_type(header.size_code, tx_type, header.qindex, residual, row_cache[row_kind])
        rate = rate_of(levels, tx_type, tables)
        cost = cost_of(sse, rate, header.lambda_)
        bounds = [value for value in (best.cost if best else None, limit) if value is not None]
        bound = min(bounds) if bounds else None
        aborted = bound is not None and cost >= bound
        entry = TypeResult(tx_type, levels, rate, sse, cost, bound, aborted)
        result.types.append(entry)
        if aborted:
            result.aborts += 1
        else:
            best = entry

    if best is not None:
        result.no_winner = False
        result.winner_type = best.tx_type
        result.cost = best.cost
        result.levels = best.levels
        result.nonzero = sum(1 for row in best.levels for level in row if level != 0)
    return result


# ---------------------------------------------------------------------------
# Stream framing

def run_stream(beats, tables=None, thresholds=None):
    """Split a res_ stream into candidates and evaluate each.

    thresholds maps a candidate's position in the stream (0, 1, ...) to (md_threshold,
    md_threshold_block); candidates missing from it see no threshold. A candidate that the
    stream leaves unfinished gives no result, as the lane would still be waiting for it."""
    thresholds = thresholds or {}
    results = []
    index = 0
    while index < len(beats):
        header = unpack_header(beats[index][0])
        last = beats[index][1]
        index += 1
        threshold = thresholds.get(len(results))

        # invalid size: skip to res_last
        if header.size_code not in SIZES:
            while not last and index < len(beats):
                last = beats[index][1]
                index += 1
            if last:
                results.append(evaluate(header, None, tables, threshold))
            continue

        expected = residual_beats(header.size_code)
        body = []
        while not last and len(body) < expected and index < len(beats):
            body.append(beats[index][0])
            last = beats[index][1]
            index += 1
        if len(body) < expected and not last:
            break

        # res_last too early
        if len(body) < expected:
            results.append(Result(block=header.block, candidate=header.candidate,
                                  size_code=header.size_code, framing_error=True))
            continue

        # res_last missing: evaluate, then drop through the next res_last
        result = evaluate(header, unpack_residual(header.size_code, body), tables, threshold)
        if not last:
            result.framing_error = True
            while index < len(beats):
                last = beats[index][1]
                index += 1
                if last:
                    break
        results.append(result)
    return results


def stream_status(results):
    """Counters and sticky status bits after a stream, from reset."""
    return {
        "candidates": len(results) & 0xFFFFFFFF,
        "aborts": sum(result.aborts for result in results) & 0xFFFFFFFF,
        "framing_error_seen": any(result.framing_error for result in results),
        "empty_mask_seen": any(result.empty_mask for result in results),
        "sample_clamped_seen": any(result.clamped for result in results),
        "invalid_size_seen": any(result.size_error for result in results),
    }


def output_stream(results):
    """coef_ beats of a list of results, in order."""
    beats = []
    for result in results:
        beats += result.output_beats()
    return beats
