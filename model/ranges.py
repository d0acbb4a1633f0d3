"""Intermediate ranges of every engine pass, derived from the linear maps and measured on extreme inputs.

Run from the repository root: python3 -m model.ranges (prints the tables of the arithmetic chapter)."""

import random
import sys

from . import transforms as tx

IMPULSE = 1 << 20
FORWARD_INPUT = 255
INVERSE_INPUT = 1 << 15
KEYS = ("sum", "product", "rotation", "transform", "output")

# Widths the engines need, in bits of two's complement, over every size and kind:
# sum is an adder output before any clamp, product a rotation's sum of products before
# Round2 by 12, rotation a rotation's output, transform the 1D output, output the pass
# output before its final clamp.
WIDTHS = {
    "forward_row": {"input": 9, "sum": 16, "product": 28, "transform": 16, "output": 14},
    "forward_column": {"input": 14, "sum": 16, "product": 28, "output": 16},
    "inverse_row": {"input": 16, "sum": 18, "product": 30, "rotation": 17, "transform": 18, "output": 18},
    "inverse_column": {"input": 16, "sum": 18, "product": 30, "rotation": 17, "transform": 18, "output": 15},
}


class Trace(tx.Probe):
    """Records every noted value in call order; the order is the same for any input."""

    def __init__(self):
        super().__init__()
        self.values = []

    def note(self, key, value):
        self.values.append((key.rsplit(".", 1)[1], value))


def _pass(pass_name):
    return {
        "forward_row": tx.forward_row_pass,
        "forward_column": tx.forward_column_pass,
        "inverse_row": tx.inverse_row_pass,
        "inverse_column": tx.inverse_column_pass,
    }[pass_name]


def _run(pass_name, kind, n, other, values, probe):
    function = _pass(pass_name)
    if pass_name.startswith("inverse") and probe is not None and isinstance(probe, Trace):
        # the linear map of the inverse is traced without its clamps
        key = "trace"
        line = list(values)
        if pass_name == "inverse_row" and abs(n.bit_length() - other.bit_length()) == 1:
            line = [tx.round2(v * tx.HALF_SQRT2, 12) for v in line]
        line = tx.inverse_1d(kind, n, line, 64, probe, key)
        probe.notes(key + ".transform", line)
        return line
    return function(kind, n.bit_length() - 1, other.bit_length() - 1, values, probe)


def linear_map(pass_name, kind, n, other):
    """Coefficient of every traced intermediate on every input, as lists of (key, [coefficient])."""
    columns = []
    for i in range(n):
        impulse = [0] * n
        impulse[i] = IMPULSE
        trace = Trace()
        _run(pass_name, kind, n, other, impulse, trace)
        columns.append(trace.values)
    keys = [key for key, _ in columns[0]]
    return [(keys[j], [columns[i][j][1] / IMPULSE for i in range(n)]) for j in range(len(keys))]


def derived(pass_name, kind, n, other, amplitude):
    """Largest magnitude of each kind of intermediate for inputs within +-amplitude, ignoring rounding and clamps."""
    bounds = {}
    for key, coefficients in linear_map(pass_name, kind, n, other):
        bound = amplitude * sum(abs(c) for c in coefficients)
        bounds[key] = max(bounds.get(key, 0), bound)
    return bounds


def measured(pass_name, kind, n, other, amplitude, rng, randoms=16):
    """Ranges seen on the sign pattern that maximizes each intermediate, and on random inputs."""
    probe = tx.Probe()
    patterns = set()
    for _, coefficients in linear_map(pass_name, kind, n, other):
        patterns.add(tuple(1 if c >= 0 else -1 for c in coefficients))
        patterns.add(tuple(-1 if c >= 0 else 1 for c in coefficients))
    high = amplitude - 1 if pass_name.startswith("inverse") else amplitude
    for pattern in sorted(patterns):
        values = [high if sign > 0 else -amplitude for sign in pattern]
        _pass(pass_name)(kind, n.bit_length() - 1, other.bit_length() - 1, values, probe)
    for _ in range(randoms):
        values = [rng.randint(-amplitude, high) for _ in range(n)]
        _pass(pass_name)(kind, n.bit_length() - 1, other.bit_length() - 1, values, probe)
    result = {}
    for full_key, (low, top) in probe.ranges.items():
        key = full_key.rsplit(".", 1)[1]
        known = result.get(key, (0, 0))
        result[key] = (min(known[0], low), max(known[1], top))
    return result


def bits_of_bound(bound):
    """Width of the bound rounded to the nearest integer, as a Round2 would."""
    return tx.signed_bits(int(bound + 0.5))


def bits_of_range(low_high):
    low, high = low_high
    return max(tx.signed_bits(low), tx.signed_bits(high))


def _configurations(pass_name):
    result = []
    for size_code, (width, height) in sorted(tx.SIZES.items()):
        kinds = (tx.DCT, tx.IDTX) if 32 in (width, height) else (tx.DCT, tx.ADST, tx.FLIPADST, tx.IDTX)
        for kind in kinds:
            if pass_name.endswith("row"):
                result.append((size_code, kind, width, height))
            else:
                result.append((size_code, kind, height, width))
    return result


def forward_row_maximum(size_code, rng):
    """Largest row-result magnitude of a size over its row kinds, measured."""
    best = 0
    for code, kind, n, other in _configurations("forward_row"):
        if code != size_code:
            continue
        low, high = measured("forward_row", kind, n, other, FORWARD_INPUT, rng, randoms=0)["output"]
        best = max(best, -low, high)
    return min(best, (1 << (tx.ROW_RESULT_BITS - 1)) - 1)


def table(pass_name, seed=1):
    """Rows (size code, n, other, kind, input bits, {key: (measured bits, derived bits)})."""
    rng = random.Random(seed)
    rows = []
    for size_code, kind, n, other in _configurations(pass_name):
        if pass_name == "forward_row":
            amplitude = FORWARD_INPUT
        elif pass_name == "forward_column":
            amplitude = forward_row_maximum(size_code, rng)
        else:
            amplitude = INVERSE_INPUT
        seen = measured(pass_name, kind, n, other, amplitude, rng)
        bounds = derived(pass_name, kind, n, other, amplitude)
        entry = {}
        for key in KEYS:
            if key in seen or key in bounds:
                entry[key] = (bits_of_range(seen[key]) if key in seen else None,
                              bits_of_bound(bounds[key]) if key in bounds else None)
        rows.append((size_code, n, other, kind, tx.signed_bits(-amplitude), entry))
    return rows


def summary(pass_name):
    """Measured widths per (n, kind), the widest over the sizes that use the line."""
    result = {}
    for _, n, _, kind, input_bits, entry in table(pass_name):
        cell = result.setdefault((n, kind), {"input": 0})
        cell["input"] = max(cell["input"], input_bits)
        for key, (measured_bits, _) in entry.items():
            if measured_bits:
                cell[key] = max(cell.get(key, 0), measured_bits)
    return result


def rst_table(pass_name):
    keys = ["input"] + [key for key in KEYS if key in ranges_of(pass_name)]
    header = ["n", "kind"] + keys
    rows = [[str(n), tx.KIND_NAMES[kind]] + [str(cell.get(key, "")) for key in keys]
            for (n, kind), cell in sorted(summary(pass_name).items())]
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def ranges_of(pass_name):
    return WIDTHS[pass_name]


def main(arguments):
    if arguments and arguments[0] == "--rst":
        for pass_name in ("forward_row", "forward_column", "inverse_row", "inverse_column"):
            print(pass_name)
            print(rst_table(pass_name))
            print()
        return
    for pass_name in ("forward_row", "forward_column", "inverse_row", "inverse_column"):
        print(pass_name)
        print("  size  n   other kind      in  " + "  ".join("%-9s" % key for key in KEYS))
        for size_code, n, other, kind, input_bits, entry in table(pass_name):
            cells = []
            for key in KEYS:
                if key in entry:
                    seen, bound = entry[key]
                    cells.append("%-9s" % ("%s/%s" % (seen if seen else "-", bound if bound else "-")))
                else:
                    cells.append("%-9s" % "")
            width, height = tx.SIZES[size_code]
            print("  %-5s %-3d %-5d %-9s %-3d " % ("%dx%d" % (width, height), n, other,
                                                   tx.KIND_NAMES[kind], input_bits) + "  ".join(cells))


if __name__ == "__main__":
    main(sys.argv[1:])
