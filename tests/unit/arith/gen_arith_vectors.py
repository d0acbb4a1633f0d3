"""Cycle-by-cycle vectors for the quantizer and SSE-and-rate unit benches, from the reference model.

Run from the repository root:
    python3 tests/unit/arith/gen_arith_vectors.py [--seed N] [--out DIR]
    python3 tests/unit/arith/gen_arith_vectors.py --bad tests/cases/arith

Each file is for $readmemh, one record a line. Record 0 holds a magic word in [31:0] and the
number of cycle records in [63:32]. Record n + 1 holds the inputs of cycle n and the outputs
expected in cycle n, at the positions of QUANT_FIELDS and SSE_FIELDS below (two's complement
where signed). Cycle 0 is the first cycle after reset.

The expected values come from model.quant (levels and dequantized values) and model.lane (rate,
cost and the type search). The SSE-and-rate vectors run the unit's own timing on top: the cost of
a type is compared after each SSE beat, SSE_COMPARE cycles after the beat went in, against the
threshold of that cycle. Candidates whose threshold stays constant are also priced by
model.lane.evaluate from a real residual, and the two must agree.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import lane, quant, transforms  # noqa: E402

TILE_SAMPLES = 8
QUANT_LATENCY = 6
SSE_COMPARE = 6          # compare cycle of an SSE beat, after its input cycle
RATE_SLOTS = 4
COST_MAX = lane.COST_MAX

QUANT_MAGIC = 0x51554E54
SSE_MAGIC = 0x53534552
QUANT_RECORD = 768
SSE_RECORD = 1024

# name: (lsb, bits)
QUANT_FIELDS = {
    "in_coef": (0, 144), "in_dc": (144, 8), "in_qindex": (152, 8), "in_dq_shift": (160, 1),
    "in_tag": (161, 6), "in_meta": (167, 8), "in_valid": (175, 1),
    "abort_valid": (176, 1), "abort_tag": (177, 6),
    "out_valid": (256, 1), "out_tag": (257, 6), "out_meta": (263, 8), "out_magnitude": (271, 32),
    "out_level": (303, 128), "out_dequant": (431, 128),
}
SSE_FIELDS = {
    "lambda": (0, 16), "level_cost": (16, 128), "type_cost": (144, 128), "threshold": (272, 32),
    "threshold_apply": (304, 4), "rate_valid": (308, 1), "rate_tag": (309, 6),
    "rate_magnitude": (315, 32), "rate_last": (347, 1), "sse_valid": (348, 1), "sse_tag": (349, 6),
    "cand_start": (355, 1), "sse_recon": (356, 128), "sse_residual": (484, 128), "sse_last": (612, 1),
    "done_valid": (768, 1), "done_tag": (769, 6), "done_cost": (775, 32), "done_aborted": (807, 1),
    "abort_valid": (808, 1), "abort_tag": (809, 6),
    "best_valid": (815, 1), "best_type": (816, 4), "best_cost": (820, 32),
}


def pack(fields, layout):
    record = 0
    for name, value in fields.items():
        lsb, bits = layout[name]
        record |= (value & ((1 << bits) - 1)) << lsb
    return record


def pack_lanes(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * k)
    return word


def tag(seq, tx_type):
    return (seq & 3) << 4 | (tx_type & 15)


def write_records(path, magic, width, records):
    digits = width // 4
    with open(path, "w") as out:
        out.write("%0*x\n" % (digits, magic | len(records) << 32))
        for record in records:
            out.write("%0*x\n" % (digits, record))


# -------------------------------------------------------------------------------------------------
# Quantizer

def quant_expect(coefficient, dc, qindex, dq_shift):
    q = quant.dc_q(qindex) if dc else quant.ac_q(qindex)
    denominator = 2 if dq_shift else 1
    level = quant.quantize_value(coefficient, q, denominator)
    return level, quant.dequantize_value(level, q, denominator), min(abs(level), 15)


def random_coefficient(rng, q, denominator):
    """Uniform, small, extreme, and halfway between two levels."""
    choice = rng.random()
    if choice < 0.25:
        return rng.randint(-(1 << 17), (1 << 17) - 1)
    if choice < 0.45:
        return rng.randint(-4 * q, 4 * q)
    if choice < 0.55:
        return rng.choice((-(1 << 17), (1 << 17) - 1, -(1 << 17) + 1, 0, 1, -1, 65535, -65536, 32767, -32768))
    if choice < 0.75:
        # close to the rounding point of some level
        level = rng.randint(0, min(32767, ((1 << 17) * denominator) // q))
        value = (2 * level + 1) * q // (2 * denominator) + rng.randint(-2, 2)
        value = max(0, min((1 << 17) - 1, value))
        return -value if rng.random() < 0.5 else value
    return rng.randint(-(1 << 15), (1 << 15) - 1)


def real_coefficients(rng):
    """Column-pass outputs of a random block, as the forward engine makes them."""
    size_code = rng.choice((0, 1, 2, 4, 5, 6, 7))
    width, height = transforms.SIZES[size_code]
    style = rng.random()
    residual = [[(rng.choice((-255, 255)) if style < 0.3 else rng.randint(-255, 255))
                 for _ in range(width)] for _ in range(height)]
    tx_type = rng.randrange(16)
    coefficients = transforms.forward_2d(size_code, tx_type, residual)
    return [value for row in coefficients for value in row]


def quant_vectors(rng, cycles, abort_rate=0.06):
    records = []
    expected = {}
    in_flight = []          # (input cycle, tag)
    real = []
    qindex = 0
    dq_shift = 0
    seq = 0
    tx_type = 0
    run = 0
    for cycle in range(cycles):
        if run == 0:
            run = rng.randint(1, 40)
            qindex = rng.choice((0, 255, rng.randrange(256), rng.randrange(256), rng.randrange(256)))
            dq_shift = rng.randint(0, 1)
            tx_type = rng.randrange(16)
            seq = (seq + rng.randint(0, 1)) & 3
        run -= 1

        valid = rng.random() < 0.8
        beat_tag = tag(seq, tx_type) if rng.random() < 0.9 else rng.randrange(64)
        meta = rng.randrange(256)
        dc = 0
        if rng.random() < 0.3:
            dc = 1 << rng.randrange(TILE_SAMPLES)
        if rng.random() < 0.1:
            dc = rng.randrange(256)
        coefficients = []
        for k in range(TILE_SAMPLES):
            q = quant.dc_q(qindex) if dc >> k & 1 else quant.ac_q(qindex)
            if rng.random() < 0.3:
                if not real:
                    real = real_coefficients(rng)
                coefficients.append(real.pop())
            else:
                coefficients.append(random_coefficient(rng, q, 2 if dq_shift else 1))

        # abort: often a tag in flight, sometimes one that nothing carries
        abort_valid = rng.random() < abort_rate
        abort_tag = rng.randrange(64)
        live = [t for c, t in in_flight if cycle - c < QUANT_LATENCY]
        if abort_valid and live and rng.random() < 0.7:
            abort_tag = rng.choice(live)
        if abort_valid and valid and rng.random() < 0.1:
            abort_tag = beat_tag

        stimulus = {
            "in_coef": pack_lanes(coefficients, 18), "in_dc": dc, "in_qindex": qindex,
            "in_dq_shift": dq_shift, "in_tag": beat_tag, "in_meta": meta, "in_valid": int(valid),
            "abort_valid": int(abort_valid), "abort_tag": abort_tag,
        }
        records.append(stimulus)

        # a beat is dropped by an abort of its tag in its input cycle or the next LATENCY - 1
        if valid:
            in_flight.append((cycle, beat_tag))
            results = [quant_expect(c, dc >> k & 1, qindex, dq_shift) for k, c in enumerate(coefficients)]
            expected[cycle + QUANT_LATENCY] = {
                "tag": beat_tag, "meta": meta,
                "level": [r[0] for r in results], "dequant": [r[1] for r in results],
                "magnitude": [r[2] for r in results],
            }
        in_flight = [(c, t) for c, t in in_flight if cycle - c < QUANT_LATENCY]
        if abort_valid:
            for c, t in list(in_flight):
                if t == abort_tag:
                    expected.pop(c + QUANT_LATENCY, None)

    result = []
    for cycle, stimulus in enumerate(records):
        fields = dict(stimulus)
        beat = expected.get(cycle)
        if beat is not None:
            fields.update({
                "out_valid": 1, "out_tag": beat["tag"], "out_meta": beat["meta"],
                "out_magnitude": pack_lanes(beat["magnitude"], 4),
                "out_level": pack_lanes(beat["level"], 16), "out_dequant": pack_lanes(beat["dequant"], 16),
            })
        result.append(pack(fields, QUANT_FIELDS))
    return result


def check_quant_bound():
    """|level| * q < 2^19 for every 18-bit coefficient, step and dqDenom (the RTL holds 20 bits), and
    every reciprocal of 2^13 or more is a power of two (the RTL gives those bits one row)."""
    for q in set(quant.DC_QLOOKUP) | set(quant.AC_QLOOKUP):
        recip = quant.reciprocal(q)
        assert recip < 1 << 13 or recip & (recip - 1) == 0, (q, recip)
    worst = 0
    for q in set(quant.DC_QLOOKUP) | set(quant.AC_QLOOKUP):
        for denominator in (1, 2):
            level = quant.quantize_value(1 << 17, q, denominator)
            worst = max(worst, level * q)
    assert worst < 1 << 19, worst
    return worst


# -------------------------------------------------------------------------------------------------
# SSE and rate

class TypeWork:
    def __init__(self, tx_type, rate_beats, sse_beats, rate, sse):
        self.tx_type = tx_type
        self.rate_beats = rate_beats          # lists of TILE_SAMPLES capped magnitudes
        self.sse_beats = sse_beats            # (recon, residual) lists of TILE_SAMPLES samples
        self.rate = rate
        self.sse = sse
        self.candidate = None


class Candidate:
    def __init__(self, seq, lambda_, tables, types, model_result=None, threshold=None):
        self.seq = seq
        self.lambda_ = lambda_
        self.tables = tables
        self.types = types
        self.model_result = model_result      # lane.Result when priced by lane.evaluate
        self.threshold = threshold            # constant threshold of a model candidate, or None
        for work in types:
            work.candidate = self


def chunks(values, size):
    return [values[i:i + size] for i in range(0, len(values), size)]


def make_type(tx_type, levels, recon, residual, tables):
    magnitudes = [min(abs(level), 15) for level in levels]
    rate = lane.rate_of([levels], tx_type, tables)
    sse = sum((r - s) ** 2 for r, s in zip(recon, residual))
    return TypeWork(tx_type, chunks(magnitudes, TILE_SAMPLES), list(zip(chunks(recon, TILE_SAMPLES), chunks(residual, TILE_SAMPLES))),
                    rate, sse)


def random_tables(rng):
    style = rng.random()
    if style < 0.3:
        return lane.default_tables()
    if style < 0.4:
        return {"level_cost": [255] * 16, "type_cost": [255] * 16}
    return {"level_cost": [rng.randrange(256) for _ in range(16)],
            "type_cost": [rng.randrange(256) for _ in range(16)]}


def random_samples(rng, count, style):
    if style == "saturate":
        return ([rng.choice((32767, 32766)) for _ in range(count)],
                [rng.choice((-32768, -32767)) for _ in range(count)])
    if style == "wide":
        return ([rng.randint(-32768, 32767) for _ in range(count)],
                [rng.randint(-32768, 32767) for _ in range(count)])
    residual = [rng.randint(-255, 255) for _ in range(count)]
    spread = {"close": 2, "loose": 40, "far": 600}[style]
    recon = [max(-32768, min(32767, s + rng.randint(-spread, spread))) for s in residual]
    return recon, residual


def random_candidate(rng, seq):
    tables = random_tables(rng)
    lambda_ = rng.choice((0, 1, 65535, rng.randrange(1 << 16), rng.randrange(1 << 12)))
    count = rng.randint(1, 5)
    tx_types = sorted(rng.sample(range(16), count))
    types = []
    beats = rng.choice((2, 4, 8, 16, 32))
    data = None
    for tx_type in tx_types:
        # now and then the same data as the type before: a tie unless the type costs differ
        if data is None or rng.random() >= 0.2:
            if rng.random() < 0.3:
                beats = rng.choice((2, 4, 8, 16, 32, 64))
            samples = beats * TILE_SAMPLES
            style = rng.choice(("close", "close", "loose", "far", "wide", "saturate"))
            levels = [rng.choice((0, 0, 0, 1, -1, 2, rng.randint(-20, 20), rng.randint(-32768, 32767)))
                      for _ in range(samples)]
            recon, residual = random_samples(rng, samples, style if rng.random() < 0.9 else "close")
            data = (levels, recon, residual)
        types.append(make_type(tx_type, *data, tables))
    return Candidate(seq, lambda_, tables, types)


def model_candidate(rng, seq, threshold_value, apply):
    """Types priced by the model from a real residual, with recon from the model's transforms."""
    size_code = rng.choice((0, 0, 1, 4, 5, 2, 10, 3))
    width, height = transforms.SIZES[size_code]
    style = rng.random()
    residual = [[(rng.choice((-255, 255)) if style < 0.2 else
                  rng.randint(-20, 20) if style < 0.6 else rng.randint(-255, 255))
                 for _ in range(width)] for _ in range(height)]
    mask = rng.randrange(1, 1 << 16) & lane.allowed_types(size_code)
    if mask == 0:
        mask = 1
    header = lane.Header(size_code=size_code, mask=mask, qindex=rng.choice((0, 40, 120, 200, 255, rng.randrange(256))),
                         lambda_=rng.choice((0, 16, 300, 4000, rng.randrange(1 << 16))), block=rng.randrange(256),
                         candidate=rng.randrange(256))
    tables = random_tables(rng)
    threshold = (threshold_value, header.block) if apply else None
    result = lane.evaluate(header, residual, tables, threshold)
    types = []
    flat_residual = [value for row in residual for value in row]
    for entry in result.types:
        coefficients = transforms.forward_2d(size_code, entry.tx_type, residual)
        levels = quant.quantize(size_code, header.qindex, coefficients)
        assert levels == entry.levels
        recon = transforms.inverse_2d(size_code, entry.tx_type, quant.dequantize(size_code, header.qindex, levels))
        work = make_type(entry.tx_type, [v for row in levels for v in row], [v for row in recon for v in row],
                         flat_residual, tables)
        assert work.rate == entry.rate and work.sse == entry.sse
        types.append(work)
    return Candidate(seq, header.lambda_, tables, types, result, threshold_value if apply else None)


class Schedule:
    """md_threshold and the per-sequence apply bits of every cycle, made as far ahead as asked."""

    def __init__(self, rng):
        self.rng = rng
        self.threshold = []
        self.apply = []
        self.fixed = None
        self.scale = 1000

    def _extend(self, cycle):
        while len(self.threshold) <= cycle:
            if self.fixed is not None:
                value, apply = self.fixed
                self.threshold.append(value)
                self.apply.append(apply)
                continue
            run = self.rng.randint(1, 30)
            pick = self.rng.random()
            if pick < 0.15:
                value = self.rng.randrange(1 << 32)
            elif pick < 0.2:
                value = self.rng.choice((0, COST_MAX))
            else:
                value = max(0, int(self.scale * self.rng.uniform(0.2, 1.5)))
            apply = self.rng.randrange(16) if self.rng.random() < 0.6 else 0
            self.threshold += [value] * run
            self.apply += [apply] * run

    def hold(self, cycle, value, apply):
        """From this cycle on, one threshold and one set of apply bits."""
        self._extend(cycle)
        del self.threshold[cycle:]
        del self.apply[cycle:]
        self.fixed = (value, apply)

    def at(self, cycle):
        self._extend(cycle)
        return self.threshold[cycle], self.apply[cycle]


def sse_vectors(rng, candidates, schedule, fixed):
    """Runs the caller's and the unit's timing over the candidates; returns the records."""
    works = [work for candidate in candidates for work in candidate.types]
    rate_index = 0
    rate_progress = {}
    sse_index = 0
    sse_beat = 0
    rate_first_cycle = {}
    rate_last_cycle = {}
    sse_first_cycle = {}
    depth = {}
    stimulus = []
    events = {}             # cycle -> dict of done / abort fields
    best_changes = {}       # cycle -> (valid, type, cost)
    best = {"valid": 0, "type": 0, "cost": 0}
    outcome = {}            # work index -> (cost, aborted)
    state = None            # running state of the SSE type in progress
    cycle = 0
    counts = dict.fromkeys(("types", "finished", "abort_threshold", "abort_best", "tie_best", "tie_threshold",
                            "saturated", "threshold_moved", "no_winner", "model_types", "rate_interleaved"), 0)
    live_slots = 0
    garbage_tables = random_tables(rng)

    while sse_index < len(works):
        fields = {"lambda": rng.randrange(1 << 16),
                  "level_cost": pack_lanes(garbage_tables["level_cost"], 8),
                  "type_cost": pack_lanes(garbage_tables["type_cost"], 8)}

        # rate channel: a type opens a slot only once the slot of the type RATE_SLOTS back is free,
        # and the next type's beats may come between the current type's
        choices = []
        for index in (rate_index, rate_index + 1):
            if index >= len(works) or index in rate_last_cycle:
                continue
            if index not in depth:
                depth[index] = rng.randint(1, RATE_SLOTS)
            behind = index - depth[index]
            if index in rate_progress or behind < 0 or (behind in sse_first_cycle and cycle >= sse_first_cycle[behind] + 3):
                choices.append(index)
        if len(choices) == 2 and rng.random() < 0.8:
            choices = choices[:1]
        if choices and rng.random() < 0.85:
            index = rng.choice(choices)
            work = works[index]
            candidate = work.candidate
            beat = rate_progress.get(index, 0)
            last = beat == len(work.rate_beats) - 1
            fields.update({
                "rate_valid": 1, "rate_tag": tag(candidate.seq, work.tx_type),
                "rate_magnitude": pack_lanes(work.rate_beats[beat], 4), "rate_last": int(last),
                "lambda": candidate.lambda_,
                "level_cost": pack_lanes(candidate.tables["level_cost"], 8),
                "type_cost": pack_lanes(candidate.tables["type_cost"], 8),
            })
            if beat == 0:
                rate_first_cycle[index] = cycle
            rate_progress[index] = beat + 1
            if last:
                rate_last_cycle[index] = cycle
                if index != rate_index:
                    counts["rate_interleaved"] += 1
            while rate_index in rate_last_cycle:
                rate_index += 1

        # a slot holds a type from its allocation (first rate beat + 3) until its first SSE beat + 5
        live_slots = max(live_slots, sum(1 for i in range(max(0, sse_index - 1), rate_index + 2)
                                         if i in rate_first_cycle and rate_first_cycle[i] + 3 <= cycle
                                         and (i not in sse_first_cycle or cycle < sse_first_cycle[i] + 5)))

        # SSE channel
        if sse_index < len(works):
            work = works[sse_index]
            candidate = work.candidate
            ready = sse_index in rate_last_cycle and cycle > rate_last_cycle[sse_index] + 1
            if state is None and ready and rng.random() < 0.6:
                first = work is candidate.types[0]
                if candidate.model_result is not None and schedule.fixed is None:
                    schedule.hold(cycle + SSE_COMPARE, *fixed)
                state = {"sse": 0, "term": (candidate.lambda_ * work.rate) >> 4, "aborted": False,
                         "stop": None, "fresh": first, "done": False}
                sse_beat = 0
            if state is not None and (state["stop"] is None or cycle <= state["stop"]) and rng.random() < 0.85:
                recon, residual = work.sse_beats[sse_beat]
                last = sse_beat == len(work.sse_beats) - 1
                if sse_beat == 0:
                    sse_first_cycle[sse_index] = cycle
                fields.update({
                    "sse_valid": 1, "sse_tag": tag(candidate.seq, work.tx_type),
                    "cand_start": int(state["fresh"] and sse_beat == 0),
                    "sse_recon": pack_lanes(recon, 16), "sse_residual": pack_lanes(residual, 16),
                    "sse_last": int(last),
                })
                sse_beat += 1
                if not state["aborted"]:
                    state["sse"] += sum((r - s) ** 2 for r, s in zip(recon, residual))
                    running = min(COST_MAX, state["sse"] + state["term"])
                    compare = cycle + SSE_COMPARE
                    threshold, apply = schedule.at(compare)
                    over_best = best["valid"] and not state["fresh"] and running >= best["cost"]
                    over_threshold = apply >> candidate.seq & 1 and running >= threshold
                    over = over_best or over_threshold
                    seen = (threshold, apply >> candidate.seq & 1)
                    if state.get("seen", seen) != seen:
                        state["moved"] = True
                    state["seen"] = seen
                    if running == COST_MAX:
                        state["saturated"] = True
                    work_tag = tag(candidate.seq, work.tx_type)
                    if over:
                        state["aborted"] = True
                        state["stop"] = compare + 1 + rng.randint(0, 4)
                        events[compare + 1] = {"done_valid": 1, "done_tag": work_tag, "done_cost": running,
                                               "done_aborted": 1, "abort_valid": 1, "abort_tag": work_tag}
                        if state["fresh"]:
                            best = {"valid": 0, "type": best["type"], "cost": best["cost"]}
                            best_changes[compare + 1] = dict(best)
                        outcome[sse_index] = (running, True)
                        counts["abort_best" if over_best else "abort_threshold"] += 1
                        if over_best and running == best["cost"] and not over_threshold:
                            counts["tie_best"] += 1
                        if over_threshold and running == threshold:
                            counts["tie_threshold"] += 1
                    elif last:
                        events[compare + 1] = {"done_valid": 1, "done_tag": work_tag, "done_cost": running,
                                               "done_aborted": 0}
                        best = {"valid": 1, "type": work.tx_type, "cost": running}
                        best_changes[compare + 1] = dict(best)
                        outcome[sse_index] = (running, False)
                if last:
                    state["done"] = True
                if state["aborted"] or last:
                    if not state.get("counted"):
                        state["counted"] = True
                        counts["types"] += 1
                        counts["finished"] += int(not state["aborted"])
                        counts["saturated"] += int(state.get("saturated", False))
                        counts["threshold_moved"] += int(state.get("moved", False))
                        counts["model_types"] += int(candidate.model_result is not None)
            if state is not None and (state["done"] or (state["stop"] is not None and cycle >= state["stop"])):
                state = None
                sse_index += 1

        threshold, apply = schedule.at(cycle)
        fields.update({"threshold": threshold, "threshold_apply": apply})
        stimulus.append(fields)
        cycle += 1

    # let the pipeline drain
    for _ in range(SSE_COMPARE + 4):
        threshold, apply = schedule.at(cycle)
        stimulus.append({"threshold": threshold, "threshold_apply": apply, "lambda": rng.randrange(1 << 16)})
        cycle += 1

    # every type's outcome against the plain cost rule, and model candidates against the model
    index = 0
    for candidate in candidates:
        counts["no_winner"] += int(all(outcome[index + i][1] for i in range(len(candidate.types))))
        for position, work in enumerate(candidate.types):
            cost, aborted = outcome[index]
            if not aborted:
                assert cost == lane.cost_of(work.sse, work.rate, candidate.lambda_), (cost, work.sse, work.rate)
            if candidate.model_result is not None:
                entry = candidate.model_result.types[position]
                assert entry.tx_type == work.tx_type
                assert entry.aborted == aborted, (index, entry.aborted, aborted)
                if not aborted:
                    assert entry.cost == cost
            index += 1

    records = []
    best = {"valid": 0, "type": 0, "cost": 0}
    for cycle, fields in enumerate(stimulus):
        fields = dict(fields)
        if cycle in best_changes:
            best = best_changes[cycle]
        fields.update({"best_valid": best["valid"], "best_type": best["type"], "best_cost": best["cost"]})
        fields.update(events.get(cycle, {}))
        records.append(pack(fields, SSE_FIELDS))
    counts["live_slots"] = live_slots
    return records, counts


def build_sse(rng, random_count, model_count):
    """Random candidates under a changing threshold, then model candidates under a constant one."""
    schedule = Schedule(rng)
    candidates = []
    seq = 0
    for _ in range(random_count):
        candidates.append(random_candidate(rng, seq))
        seq = (seq + 1) & 3
    costs = sorted(min(COST_MAX, w.sse + ((c.lambda_ * w.rate) >> 4)) for c in candidates for w in c.types)
    schedule.scale = costs[len(costs) // 2] if costs else 1000

    threshold_value = rng.choice((300, 3000, 30000, 300000))
    apply = rng.randrange(16)
    for _ in range(model_count):
        candidates.append(model_candidate(rng, seq, threshold_value, apply >> seq & 1))
        seq = (seq + 1) & 3
    records, counts = sse_vectors(rng, candidates, schedule, (threshold_value, apply))
    return records, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join("build", "arith"))
    parser.add_argument("--bad", help="write short vector files with one wrong expected value here")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    check_quant_bound()

    if arguments.bad:
        os.makedirs(arguments.bad, exist_ok=True)
        records = quant_vectors(random.Random(7), 40, abort_rate=0.0)
        index = next(i for i, r in enumerate(records) if r >> QUANT_FIELDS["out_valid"][0] & 1)
        records[index] ^= 1 << QUANT_FIELDS["out_level"][0]
        write_records(os.path.join(arguments.bad, "quant_bad.hex"), QUANT_MAGIC, QUANT_RECORD, records)
        records, _ = build_sse(random.Random(7), 2, 0)
        index = next(i for i, r in enumerate(records) if r >> SSE_FIELDS["done_valid"][0] & 1)
        records[index] ^= 1 << SSE_FIELDS["done_cost"][0]
        write_records(os.path.join(arguments.bad, "sse_rate_bad.hex"), SSE_MAGIC, SSE_RECORD, records)
        return

    os.makedirs(arguments.out, exist_ok=True)
    records = quant_vectors(rng, 20000)
    write_records(os.path.join(arguments.out, "quant.hex"), QUANT_MAGIC, QUANT_RECORD, records)
    records, counts = build_sse(rng, 400, 40)
    write_records(os.path.join(arguments.out, "sse_rate.hex"), SSE_MAGIC, SSE_RECORD, records)
    print("sse_rate: %d cycles, " % len(records) + ", ".join("%s %d" % item for item in counts.items()))


if __name__ == "__main__":
    main()
