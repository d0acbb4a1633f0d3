"""Writes the engine unit-bench vectors tests/cases/engine/{forward,inverse}_{row,column}.hex.

Run from the repository root: python3 -m model.gen_engine_vectors [output directory]
Check vector files against the model: python3 -m model.gen_engine_vectors --check FILE...

Every file holds one 64-bit record per sample, one record per line in hex, for $readmemh.
Fields of a record (two's complement where signed):

  [17:0]   expected output sample (18 bits, natural order, flips applied)
  [33:18]  input sample (16 bits)
  [38:34]  sample index within the line, 0 .. n-1
  [39]     last sample of the line
  [41:40]  kind: 0 DCT, 1 ADST, 2 FLIPADST, 3 IDTX
  [44:42]  n_log2, the line length
  [47:45]  other_log2, the other dimension of the block
  [48]     pass: 0 row, 1 column
  [49]     direction: 0 forward, 1 inverse
  [63:50]  line number within the file

The samples of a line are consecutive records. Lines come in pairs with the same configuration,
so a bench can send lines 2m and 2m+1 in one beat. Forward row inputs stay within -255..255 (the
lane clamps its input), forward column inputs are row-pass outputs of real blocks, inverse inputs
are dequantized levels of real blocks and full-range 16-bit values.
"""

import os
import random
import sys

from . import transforms as tx
from .quant import quantize, dequantize

COMMAND = "python3 -m model.gen_engine_vectors"
DEFAULT_DIRECTORY = os.path.join("tests", "cases", "engine")
LINES_PER_CONFIG = 8
SEED = 20240611

PASSES = {
    "forward_row": (tx.forward_row_pass, 0, 0),
    "forward_column": (tx.forward_column_pass, 1, 0),
    "inverse_row": (tx.inverse_row_pass, 0, 1),
    "inverse_column": (tx.inverse_column_pass, 1, 1),
}
PASS_FUNCTIONS = {(inverse, pass_bit): function for function, pass_bit, inverse in PASSES.values()}


def log2(n):
    return n.bit_length() - 1


def size_kinds(size_code):
    width, height = tx.SIZES[size_code]
    if 32 in (width, height):
        return (tx.DCT, tx.IDTX)
    return (tx.DCT, tx.ADST, tx.FLIPADST, tx.IDTX)


def configurations(pass_name):
    """(size code, kind, n, other) of every line configuration a pass sees."""
    result = []
    for size_code, (width, height) in sorted(tx.SIZES.items()):
        for kind in size_kinds(size_code):
            if pass_name.endswith("row"):
                result.append((size_code, kind, width, height))
            else:
                result.append((size_code, kind, height, width))
    return result


def record(line_number, inverse, pass_bit, kind, n, other, index, value_in, value_out):
    word = value_out & 0x3FFFF
    word |= (value_in & 0xFFFF) << 18
    word |= index << 34
    word |= int(index == n - 1) << 39
    word |= kind << 40
    word |= log2(n) << 42
    word |= log2(other) << 45
    word |= pass_bit << 48
    word |= inverse << 49
    word |= line_number << 50
    return word


def type_with(column_kind=None, row_kind=None):
    """Some AV1 type with the given column and row kinds."""
    for tx_type, (column, row) in enumerate(tx.TYPE_KINDS):
        if column_kind in (None, column) and row_kind in (None, row):
            return tx_type
    raise ValueError("no such type")


def random_block(rng, width, height, limit):
    return [[rng.randint(-limit, limit) for _ in range(width)] for _ in range(height)]


def extreme_blocks(rng, width, height):
    """Blocks that drive the forward transform to its largest values."""
    full = [[255] * width for _ in range(height)]
    negative = [[-255] * width for _ in range(height)]
    checker = [[255 if (r + c) % 2 else -255 for c in range(width)] for r in range(height)]
    stripes = [[255 if c % 2 else -255 for c in range(width)] for r in range(height)]
    blocks = [full, negative, checker, stripes]
    # sign patterns of a few 2D basis functions
    for _ in range(4):
        row_signs = [rng.choice((1, -1)) for _ in range(width)]
        column_signs = [rng.choice((1, -1)) for _ in range(height)]
        blocks.append([[255 * row_signs[c] * column_signs[r] for c in range(width)] for r in range(height)])
    return blocks


def basis_signs(kind, n, k):
    """Input signs that drive output k of a forward 1D transform to its maximum."""
    signs = []
    for i in range(n):
        impulse = [0] * n
        impulse[i] = 1 << 10
        signs.append(1 if tx.forward_1d(kind, n, impulse)[k] >= 0 else -1)
    return signs


def forward_row_inputs(rng, size_code, kind, n, other):
    lines = [[255] * n, [-255] * n, [255 if i % 2 else -255 for i in range(n)]]
    for k in (1, n - 1):
        lines.append([255 * sign for sign in basis_signs(kind, n, k)])
    while len(lines) < LINES_PER_CONFIG:
        lines.append([rng.randint(-255, 255) for _ in range(n)])
    return lines


def forward_column_inputs(rng, size_code, kind, n, other):
    width, height = tx.SIZES[size_code]
    row_kinds = size_kinds(size_code)
    blocks = extreme_blocks(rng, width, height)[:2] + [random_block(rng, width, height, 255)]
    blocks.append(random_block(rng, width, height, 32))
    lines = []
    for number, block in enumerate(blocks):
        rows = tx.forward_rows(size_code, row_kinds[number % len(row_kinds)], block)
        column = rng.randrange(0, width, 2)
        for c in (column, column + 1):
            lines.append([rows[r][c] for r in range(height)])
    return lines


def real_coefficients(rng, size_code, tx_type, qindex):
    width, height = tx.SIZES[size_code]
    block = random_block(rng, width, height, rng.choice((255, 64, 8)))
    levels = quantize(size_code, qindex, tx.forward_2d(size_code, tx_type, block))
    return dequantize(size_code, qindex, levels)


def full_range_lines(rng, n):
    return [
        [32767] * n,
        [-32768] * n,
        [32767 if i % 2 else -32768 for i in range(n)],
        [rng.randint(-32768, 32767) for _ in range(n)],
    ]


def inverse_row_inputs(rng, size_code, kind, n, other):
    width, height = tx.SIZES[size_code]
    lines = full_range_lines(rng, n)
    tx_type = type_with(row_kind=kind) if 32 not in (width, height) else (0 if kind == tx.DCT else 9)
    for qindex in (0, rng.randint(1, 255)):
        coefficients = real_coefficients(rng, size_code, tx_type, qindex)
        row = rng.randrange(0, height, 2)
        lines += [coefficients[row], coefficients[row + 1]]
    return lines


def inverse_column_inputs(rng, size_code, kind, n, other):
    width, height = tx.SIZES[size_code]
    lines = full_range_lines(rng, n)
    tx_type = type_with(column_kind=kind) if 32 not in (width, height) else (0 if kind == tx.DCT else 9)
    row_kind = tx.TYPE_KINDS[tx_type][1]
    for qindex in (0, rng.randint(1, 255)):
        coefficients = real_coefficients(rng, size_code, tx_type, qindex)
        rows = [tx.inverse_row_pass(row_kind, log2(width), log2(height), line) for line in coefficients]
        column = rng.randrange(0, width, 2)
        for c in (column, column + 1):
            lines.append([rows[r][c] for r in range(height)])
    return lines


INPUTS = {
    "forward_row": forward_row_inputs,
    "forward_column": forward_column_inputs,
    "inverse_row": inverse_row_inputs,
    "inverse_column": inverse_column_inputs,
}


def pass_records(pass_name, seed=SEED):
    """Records of one pass, and the (config, input, output) lines behind them."""
    function, pass_bit, inverse = PASSES[pass_name]
    rng = random.Random("%s/%d" % (pass_name, seed))
    records = []
    lines = []
    for size_code, kind, n, other in configurations(pass_name):
        for values in INPUTS[pass_name](rng, size_code, kind, n, other):
            output = function(kind, log2(n), log2(other), values)
            number = len(lines)
            lines.append((kind, n, other, values, output))
            for index in range(n):
                records.append(record(number, inverse, pass_bit, kind, n, other, index, values[index], output[index]))
    return records, lines


def bad_copy(records):
    """The first line of a pass with the expected value of its first sample off by one."""
    first = [word for word in records if word >> 50 == 0]
    first[0] = (first[0] & ~0x3FFFF) | (((first[0] & 0x3FFFF) + 1) & 0x3FFFF)
    return first


def _header(handle, pass_name, lines, records, command):
    handle.write("// Generated by model/gen_engine_vectors.py (%s); do not edit.\n" % command)
    handle.write("// %s pass: %d lines, %d records; fields [63:50] line, [49] inverse, [48] pass,\n"
                 % (pass_name.replace("_", " "), lines, records))
    handle.write("// [47:45] other_log2, [44:42] n_log2, [41:40] kind, [39] last, [38:34] index, [33:18] input,"
                 " [17:0] expected\n")


def write(directory=DEFAULT_DIRECTORY):
    os.makedirs(directory, exist_ok=True)
    written = []
    for pass_name in PASSES:
        records, lines = pass_records(pass_name)
        path = os.path.join(directory, pass_name + ".hex")
        with open(path, "w") as handle:
            _header(handle, pass_name, len(lines), len(records), COMMAND)
            for word in records:
                handle.write("%016x\n" % word)
        written.append((path, len(lines), len(records)))

        # a corrupted copy, to see the checker fail
        if pass_name == "forward_row":
            bad = bad_copy(records)
            path = os.path.join(directory, "bad_forward_row.hex")
            with open(path, "w") as handle:
                _header(handle, pass_name, 1, len(bad), COMMAND + "; first expected value off by one")
                for word in bad:
                    handle.write("%016x\n" % word)
            written.append((path, 1, len(bad)))
    return written


def read_records(path):
    records = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//", 1)[0].strip()
            if text:
                records.append(int(text, 16))
    return records


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def check_file(path):
    """Mismatches (line, index, expected in file, model output) of a vector file."""
    lines = {}
    for word in read_records(path):
        lines.setdefault(word >> 50, []).append(word)
    problems = []
    for number, words in sorted(lines.items()):
        first = words[0]
        kind = (first >> 40) & 3
        n_log2 = (first >> 42) & 7
        other_log2 = (first >> 45) & 7
        function = PASS_FUNCTIONS[((first >> 49) & 1, (first >> 48) & 1)]
        if len(words) != 1 << n_log2:
            problems.append((number, None, len(words), 1 << n_log2))
            continue
        values = [_signed((word >> 18) & 0xFFFF, 16) for word in words]
        output = function(kind, n_log2, other_log2, values)
        for index, word in enumerate(words):
            if (word >> 34) & 31 != index or (word >> 39) & 1 != int(index == len(words) - 1):
                problems.append((number, index, "index", index))
            expected = _signed(word & 0x3FFFF, 18)
            if expected != output[index]:
                problems.append((number, index, expected, output[index]))
    return problems


def main(arguments):
    if arguments and arguments[0] == "--check":
        failed = False
        for path in arguments[1:]:
            problems = check_file(path)
            for number, index, expected, model in problems[:10]:
                print("%s: line %d sample %s: file %s, model %s" % (path, number, index, expected, model))
            print("%s: %s" % (path, "FAIL, %d mismatches" % len(problems) if problems else "ok"))
            failed |= bool(problems) or not read_records(path)
        return 1 if failed or len(arguments) < 2 else 0
    directory = arguments[0] if arguments else DEFAULT_DIRECTORY
    for path, lines, records in write(directory):
        print("%s: %d lines, %d records" % (path, lines, records))


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
