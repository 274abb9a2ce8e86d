#!/usr/bin/env python3
import argparse
import math
import os
import random
import struct
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nbu_model as nbu  # noqa: E402
from nbu_model import E4M3, E5M2  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ONE_CODE = {E4M3: 0x38, E5M2: 0x3C}


def fp32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def real(word):
    return struct.unpack(">f", struct.pack(">I", word))[0]


def to_fp8(value, fmt):
    return nbu.quantize(fp32(value), fmt)[0]


def to_bf16(value):
    word = fp32(value)
    return ((word + 0x7FFF + ((word >> 16) & 1)) >> 16) & 0xFFFF


def format_word(fmt_x, fmt_dy, fmt_dx):
    return fmt_x | fmt_dy << 1 | fmt_dx << 2


def finite_codes(fmt):
    return [code for code in range(256) if (nbu.widen_fp8(code, fmt) >> 23) & 0xFF != 255]


def exponent_word(exponent):
    return nbu.scale_from_exponent(exponent)


class Row:
    def __init__(self, x_codes, dy_codes, mean, rstd, header_context=None):
        self.x_codes = x_codes
        self.dy_codes = dy_codes
        self.mean = mean
        self.rstd = rstd
        self.header_context = header_context
        self.reserved_after = None
        self.inserted = {}


def statistics(x_codes, fmt_x):
    values = [real(nbu.widen_fp8(code, fmt_x)) for code in x_codes]
    mean = sum(values) / len(values)
    variance = sum((value - mean) ** 2 for value in values) / len(values)
    return fp32(mean), fp32(1.0 / math.sqrt(variance + 1e-5))


def realistic_row(rng, fmt_x, fmt_dy, gradient_octaves=(-10.0, 3.0), center=None, spread=None):
    # activations around a row mean, gradients spread over many octaves
    center = rng.uniform(-1.0, 2.0) if center is None else center
    spread = rng.uniform(0.5, 2.0) if spread is None else spread
    x_codes = [to_fp8(rng.gauss(center, spread), fmt_x) for _ in range(nbu.ROW_LENGTH)]
    low, high = gradient_octaves
    dy_codes = [to_fp8(rng.gauss(0.0, 1.0) * 2.0 ** rng.uniform(low, high), fmt_dy)
                for _ in range(nbu.ROW_LENGTH)]
    mean, rstd = statistics(x_codes, fmt_x)
    return Row(x_codes, dy_codes, mean, rstd)


def paired_row(rng, fmt_x, fmt_dy, rstd, peak_pair=None):
    # columns 2m and 2m+1 share x and gamma and carry dy of opposite sign, so S1 and S2
    # cancel exactly for every lane count and dx = rstd * dy * gamma
    x_codes = []
    dy_codes = []
    center = rng.uniform(-1.0, 2.0)
    for _ in range(nbu.ROW_LENGTH // 2):
        x_code = to_fp8(rng.gauss(center, 1.0), fmt_x)
        magnitude = min(abs(rng.gauss(0.0, 1.0)) * 2.0 ** rng.uniform(-8.0, 0.0), 0.875)
        dy_code = to_fp8(magnitude if rng.random() < 0.5 else -magnitude, fmt_dy)
        x_codes += [x_code, x_code]
        dy_codes += [dy_code, dy_code ^ 0x80]
    if peak_pair is not None:
        dy_codes[peak_pair] = ONE_CODE[fmt_dy] | (0x80 if rng.random() < 0.5 else 0)
        dy_codes[peak_pair + 1] = dy_codes[peak_pair] ^ 0x80
    mean, _ = statistics(x_codes, fmt_x)
    return Row(x_codes, dy_codes, mean, rstd)


def zero_row(rng, fmt_x, codes=(0x00, 0x80)):
    row = realistic_row(rng, fmt_x, E4M3)
    row.dy_codes = [rng.choice(codes) for _ in range(nbu.ROW_LENGTH)]
    return row


def realistic_gamma(rng, center=1.0, spread=0.25):
    return [to_bf16(rng.gauss(center, spread)) for _ in range(nbu.ROW_LENGTH)]


def fitting_scale(rows, gamma, formats, lanes):
    # the scale rule applied to the largest finite |dx| of a tile at scale 1
    largest = 0
    for row in rows:
        result = nbu.compute_row(row.x_codes, row.dy_codes, gamma, row.mean, row.rstd, formats,
                                 nbu.ONE, lanes)
        for value in result.dx:
            if (value >> 23) & 0xFF != 255:
                largest = max(largest, value & 0x7FFFFFFF)
    return nbu.next_scale(largest, formats[2], nbu.ONE)


class Case:
    def __init__(self, name, lanes, b1=False):
        self.name = name
        self.lanes = lanes
        self.b1 = b1
        self.config = [(0, nbu.ONE) for _ in range(nbu.CONTEXTS)]
        self.items = []
        self.model = None

    def configure(self, context, formats, scale=nbu.ONE):
        self.config[context] = (format_word(*formats), scale)

    def load_gamma(self, gamma):
        self.items.append(("gamma", list(gamma)))

    def tile(self, context, rows):
        self.items.append(("tile", context, rows))

    def reserved(self, word):
        self.items.append(("reserved", word))

    def beats(self):
        beats = []
        for item in self.items:
            if item[0] == "gamma":
                gamma = item[1]
                for b in range(nbu.ROW_BEATS):
                    word = 0
                    for k in range(4):
                        word |= gamma[4 * b + k] << (16 * k)
                    beats.append((word, nbu.BEAT_GAMMA, 1 if b == nbu.ROW_BEATS - 1 else 0))
            elif item[0] == "reserved":
                beats.append((item[1], 3, 0))
            else:
                _, context, rows = item
                for index, row in enumerate(rows):
                    last = 1 if index == len(rows) - 1 else 0
                    header_context = context if row.header_context is None else row.header_context
                    beats.append((row.mean | row.rstd << 32,
                                  nbu.BEAT_HEADER | last << 2 | header_context << 3, 0))
                    for b in range(nbu.ROW_BEATS):
                        word = 0
                        for k in range(4):
                            column = 4 * b + k
                            word |= row.x_codes[column] << (16 * k) | row.dy_codes[column] << (16 * k + 8)
                        beats.append((word, nbu.BEAT_DATA, 1 if b == nbu.ROW_BEATS - 1 else 0))
                        if row.reserved_after == b:
                            beats.append((0xFFFFFFFFFFFFFFFF, 3, 0))
                        for tdata, tuser in row.inserted.get(b, ()):
                            beats.append((tdata, tuser, 0))
        return beats

    def run(self):
        model = nbu.NbuModel(self.lanes, self.b1)
        for context, (formats, scale) in enumerate(self.config):
            model.write(nbu.ADDR_CTX_BASE + 8 * context, formats)
            model.write(nbu.ADDR_CTX_BASE + 8 * context + 4, scale)
        self.stream = self.beats()
        for tdata, tuser, tlast in self.stream:
            model.beat(tdata, tuser, tlast)
        self.model = model
        return model

    def files(self):
        model = self.model
        return {
            "meta.hex": ["%08x" % len(self.stream), "%08x" % len(model.dx_beats),
                         "%08x" % len(model.dw_beats), "%08x" % len(model.tiles)],
            "config.hex": [line for formats, scale in self.config
                           for line in ("%08x" % formats, "%08x" % scale)],
            "rows.hex": ["%01x%02x%016x" % (tlast, tuser, tdata) for tdata, tuser, tlast in self.stream],
            "dx.hex": ["%01x%08x" % (tlast, tdata) for tdata, tlast in model.dx_beats],
            "dw.hex": ["%01x%016x" % (tlast, tdata) for tdata, tlast in model.dw_beats],
            "tiles.hex": ["%02x%02x%08x%08x" % (record.context, record.flags, record.applied_scale,
                                                record.next_scale) for record in model.tiles],
        }

    def write(self, directory, folder_name=None):
        folder = os.path.join(directory, folder_name or self.name)
        os.makedirs(folder, exist_ok=True)
        size = 0
        for name, lines in self.files().items():
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
            size += os.path.getsize(path)
        return size


def dx_codes(model, row_index):
    codes = []
    for word, _ in model.dx_beats[row_index * nbu.ROW_BEATS:(row_index + 1) * nbu.ROW_BEATS]:
        codes += [(word >> (8 * k)) & 0xFF for k in range(4)]
    return codes


def is_nan_code(code, fmt):
    return (nbu.widen_fp8(code, fmt) & 0x7FFFFFFF) > nbu.INFINITY


def saturated_code(code, fmt):
    return code & 0x7F == nbu.FP8_FORMATS[fmt][2]


def workload(lanes, b1=False):
    rng = random.Random(1001)
    case = Case("workload", lanes, b1)
    gamma = realistic_gamma(rng)
    case.load_gamma(gamma)
    for context, fmt in ((0, E4M3), (1, E5M2)):
        rows = [realistic_row(rng, fmt, fmt) for _ in range(3)]
        formats = (fmt, fmt, fmt)
        case.configure(context, formats, fitting_scale(rows, gamma, formats, lanes))
        case.tile(context, rows)
    model = case.run()
    for record in model.tiles:
        assert not record.saturated and record.applied_scale == record.next_scale
    return case


def with_specials(gamma, columns, values):
    gamma = list(gamma)
    for column, value in zip(columns, values):
        gamma[column] = value
    return gamma


def overflow_row(rng, fmt_x, gamma):
    # x is the mean in every column, so xhat and c2 are zero and dx = mul(rstd, g) - c1. With
    # rstd = 2^126 and sixteen dy of -448 that take S1 below -4,096, c1 is below -2^126, so a g
    # of 3 gives a finite t1 whose dx overflows in the adder and a g of 4 overflows t1 itself
    x_code = to_fp8(rng.uniform(0.5, 2.0), fmt_x)
    x_codes = [x_code] * nbu.ROW_LENGTH
    dy_codes = [rng.choice((0x00, 0x80)) for _ in range(nbu.ROW_LENGTH)]
    unit_columns = [column for column in range(nbu.ROW_LENGTH) if gamma[column] == 0x3F80]
    dy_codes[unit_columns[0]] = to_fp8(3.0, E4M3)
    dy_codes[unit_columns[1]] = to_fp8(4.0, E4M3)
    for column in range(100, 116):
        dy_codes[column] = to_fp8(-448.0, E4M3)
    return Row(x_codes, dy_codes, nbu.widen_fp8(x_code, fmt_x), exponent_word(126))


def overflows(row, gamma, formats):
    # whether some mul and some add of pass two overflow from finite operands
    def finite(word):
        return (word >> 23) & 0xFF != 255

    result = nbu.compute_row(row.x_codes, row.dy_codes, gamma, row.mean, row.rstd, formats, nbu.ONE)
    multiplied = False
    added = False
    for column in range(nbu.ROW_LENGTH):
        xhat, g, _, _, _ = nbu.pass_one_element(row.x_codes[column], row.dy_codes[column], gamma[column],
                                                row.mean, row.rstd, formats[0], formats[1])
        t1 = nbu.mul(row.rstd, g)
        t3 = nbu.add(nbu.mul(xhat, result.c2), result.c1)
        multiplied |= finite(g) and finite(row.rstd) and not finite(t1)
        added |= finite(t1) and finite(t3) and not finite(nbu.sub(t1, t3))
    return multiplied, added


def formats_case(lanes, b1=False):
    rng = random.Random(2002)
    case = Case("formats", lanes, b1)
    layout = {2: (E5M2, E4M3, E4M3), 3: (E4M3, E5M2, E4M3), 4: (E5M2, E5M2, E4M3),
              5: (E4M3, E4M3, E5M2), 6: (E5M2, E5M2, E5M2)}

    # gamma with zeros and subnormals of both signs among ordinary values
    base_gamma = realistic_gamma(rng)
    quiet = [0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x807F, 0x0040, 0x8040]
    quiet_columns = list(range(37, nbu.ROW_LENGTH, 61))
    quiet_values = [quiet[index % len(quiet)] for index in range(len(quiet_columns))]
    gamma_1 = with_specials(base_gamma, quiet_columns + [0, 2048], quiet_values + [0x3F80] * 2)
    case.load_gamma(gamma_1)

    def row(context, **options):
        fmt_x, fmt_dy, _ = layout[context]
        return realistic_row(rng, fmt_x, fmt_dy, **options)

    def sweep(target, codes, start):
        for offset, code in enumerate(codes):
            target[start + offset] = code

    def signed_zeros(target_row):
        for column in range(2400, 3700, 13):
            target_row.x_codes[column] = 0x80
            target_row.dy_codes[column + 1] = 0x80
            target_row.dy_codes[column + 2] = 0x00

    # every finite code of each format in x and in dy
    first = row(2)
    sweep(first.dy_codes, finite_codes(E4M3), 0)
    sweep(first.x_codes, finite_codes(E5M2), 1024)
    signed_zeros(first)
    first.mean, first.rstd = statistics(first.x_codes, E5M2)
    first.reserved_after = 511
    # a gamma beat of NaN gammas and a header inside the row break the protocol and are discarded
    first.inserted = {600: [(0x7FC07FC07FC07FC0, nbu.BEAT_GAMMA)],
                      700: [(0x40000000FFC00000, nbu.BEAT_HEADER | 4 | 9 << 3)]}
    sweep_row = row(3)
    sweep(sweep_row.dy_codes, finite_codes(E5M2), 0)
    sweep(sweep_row.x_codes, finite_codes(E4M3), 2048)
    signed_zeros(sweep_row)
    sweep_row.mean, sweep_row.rstd = statistics(sweep_row.x_codes, E4M3)
    subnormal_mean = row(3, center=0.0)
    subnormal_mean.mean = 0x80000005
    after_mean = row(3)
    after_mean.header_context = 31

    plain = row(4)
    subnormal_rstd = row(4)
    subnormal_rstd.rstd = 0x00000003
    subnormal_rstd.header_context = 2

    saturating = row(5)

    # dy of +49,152 and -49,152 at columns 0 and 2048, both in even steps, absorb the small
    # dy that join their partial between them, so the row sums depend on the reduction order
    order = row(6)
    order.dy_codes = [rng.choice((0x0C, 0x0D, 0x0E, 0x0F)) for _ in range(nbu.ROW_LENGTH)]
    order.dy_codes[0] = 0x7A
    order.dy_codes[2048] = 0xFA
    order.x_codes[2048] = order.x_codes[0]

    # a +inf dy gives inf and NaN dx, the next row NaN everywhere
    infinite_dy = row(6)
    infinite_dy.dy_codes[100] = 0x7C
    poisoned = row(6)
    poisoned.x_codes[200] = 0x7C
    poisoned.x_codes[201] = 0x7D
    poisoned.dy_codes[300] = 0xFF
    poisoned.dy_codes[301] = 0xFC

    first_tiles = ((2, [first]), (3, [subnormal_mean, after_mean]), (4, [plain, subnormal_rstd]),
                   (5, [saturating]), (6, [order]))
    for context, rows in first_tiles:
        scale = fitting_scale(rows, gamma_1, layout[context], lanes)
        if context == 5:
            scale = exponent_word(min(((scale >> 23) & 0xFF) - 127 + 4, 127))
        case.configure(context, layout[context], scale)
        case.tile(context, rows)
        if context == 2:
            case.reserved(0x0123456789ABCDEF)

    case.tile(6, [infinite_dy, poisoned])

    # the second sweep runs at the scale that the first tile of context 3 left
    case.tile(3, [sweep_row])

    # NaN codes of the other formats, each in the second row of a tile or alone
    clean = row(2)
    nan_row = row(2)
    nan_row.x_codes[4000] = 0xFE
    nan_row.dy_codes[4001] = 0x7F
    case.tile(2, [clean, nan_row])
    nan_x = row(3)
    nan_x.x_codes[5] = 0xFF
    nan_x.dy_codes[6] = 0xFC
    case.tile(3, [nan_x])

    # gamma with infinities of both signs, then with NaN codes
    inf_columns = (1500, 2600)
    gamma_2 = with_specials(gamma_1, inf_columns, (0x7F80, 0xFF80))
    case.load_gamma(gamma_2)
    infinite_gamma = row(4)
    infinite_gamma.dy_codes[1500] = 0x3C
    infinite_gamma.dy_codes[2600] = 0xBC
    infinite_gamma.x_codes[1500] = infinite_gamma.x_codes[2600] = to_fp8(real(infinite_gamma.mean) + 2.0, E5M2)
    case.tile(4, [infinite_gamma])
    gamma_3 = with_specials(gamma_1, (900, 3100), (0x7FC0, 0xFF81))
    case.load_gamma(gamma_3)
    case.tile(5, [row(5)])

    # the first gamma again, then a row whose dx overflow in a multiplier and in an adder
    case.load_gamma(gamma_1)
    overflow_formats = (E5M2, E4M3, E5M2)
    overflow = overflow_row(rng, E5M2, gamma_1)
    # two octaves below the fitting scale, so that the finite dx stay clear of the saturated code
    overflow_scale = fitting_scale([overflow], gamma_1, overflow_formats, lanes)
    case.configure(11, overflow_formats, overflow_scale - (2 << 23))
    case.tile(11, [overflow])

    model = case.run()
    records = model.tiles
    assert [record.context for record in records] == [2, 3, 4, 5, 6, 6, 3, 2, 3, 4, 5, 11]
    assert records[3].saturated and not records[0].saturated
    assert overflows(overflow, gamma_1, overflow_formats) == (True, True)

    # rows 7 and 8 are the second tile of context 6, row 13 the infinite gamma
    for row_index, fmt in ((7, E5M2), (13, E4M3)):
        codes = dx_codes(model, row_index)
        assert any(is_nan_code(code, fmt) for code in codes)
        assert any(saturated_code(code, fmt) for code in codes)
    for row_index, fmt in ((8, E5M2), (11, E4M3), (12, E4M3), (14, E5M2)):
        assert all(is_nan_code(code, fmt) for code in dx_codes(model, row_index))
    if b1:
        assert not any(record.next_scale in POISONED_SCALES for record in records)
        assert [record.nonfinite for record in records] == [False] * 5 + [True] + [False] + [True] * 5
    else:
        assert records[10].next_scale == exponent_word(-113)
    return case


POISONED_SCALES = (exponent_word(-120), exponent_word(-113))
OVERFLOW_GAMMA = 0x7F00


def nonfinite_columns(model, row_index):
    dx = model.row_dx[row_index]
    return [column for column in range(nbu.ROW_LENGTH) if not nbu.is_finite(dx[column])]


def lone_nan_row(rng, base_gamma, partner):
    mean_code = to_fp8(1.0, E4M3)
    x_codes = [mean_code] * nbu.ROW_LENGTH
    dy_codes = [to_fp8(rng.uniform(-1.0, 1.0), E4M3) for _ in range(nbu.ROW_LENGTH)]
    gamma = list(base_gamma)
    for column, x_value, dy_value, gamma_value in ((200, 1.5, 2.0, 2.0 ** 107), (200 + partner, 1.5, -2.0, 2.0 ** 107),
                                                   (1001, 1.125, 1.0, 2.0 ** 85)):
        x_codes[column] = to_fp8(x_value, E4M3)
        dy_codes[column] = to_fp8(dy_value, E4M3)
        gamma[column] = to_bf16(gamma_value)
    return Row(x_codes, dy_codes, nbu.widen_fp8(mean_code, E4M3), exponent_word(20)), gamma


def nonfinite_case(lanes, b1=False):
    rng = random.Random(7007)
    case = Case("nonfinite", lanes, b1)

    # Columns of gamma 2^127 overflow t1 = rstd * g to an infinite dx when dy is 1.75 and rstd is
    # above 8/7, while g itself stays finite. x is set to the mean there, so xhat and g * xhat are
    # zero. A column of +g and its partner of -g cancel exactly in S1: two lanes of one step in the
    # lane sum, or two steps of one partial, where the large value absorbs the small lane sums in
    # between. Every other column keeps dy zero under these gammas.
    partner = 2 * lanes
    single_pairs = ((0, partner), (2001, 2001 + partner), (3000, 3000 + partner))
    single_columns = [column for pair in single_pairs for column in pair]
    step_columns = (0, 1, 1200, 1201)
    base_gamma = realistic_gamma(rng)
    single_gamma = with_specials(base_gamma, single_columns, [OVERFLOW_GAMMA] * len(single_columns))
    step_gamma = with_specials(base_gamma, step_columns, [OVERFLOW_GAMMA] * len(step_columns))

    def quiet_row(formats):
        fmt_x, fmt_dy, _ = formats
        row = realistic_row(rng, fmt_x, fmt_dy, gradient_octaves=(-10.0, -4.0), spread=rng.uniform(0.3, 0.7))
        row.mean_code = to_fp8(real(row.mean), fmt_x)
        row.mean = nbu.widen_fp8(row.mean_code, fmt_x)
        for column in set(single_columns) | set(step_columns):
            row.dy_codes[column] = 0x00
        return row

    def overflow(row, formats, column, sign):
        row.x_codes[column] = row.mean_code
        row.dy_codes[column] = to_fp8(1.75 * sign, formats[1])

    def peak(row, formats, column):
        row.dy_codes[column] = to_fp8(rng.choice((1.0, -1.0)), formats[1])

    e4m3 = (E4M3, E4M3, E4M3)
    e5m2 = (E5M2, E5M2, E5M2)
    mixed = (E4M3, E5M2, E4M3)
    mixed_e5m2 = (E5M2, E4M3, E5M2)

    # first step: +inf in lane 0 beside the tile's largest finite dx in lane 1
    first = quiet_row(e4m3)
    overflow(first, e4m3, 0, 1.0)
    overflow(first, e4m3, partner, -1.0)
    peak(first, e4m3, 1)
    following = quiet_row(e4m3)

    # mid-row, after a finite row: +inf in lane 1 beside the largest finite dx in lane 0
    held = quiet_row(e5m2)
    high_lane = quiet_row(e5m2)
    overflow(high_lane, e5m2, 2001, 1.0)
    overflow(high_lane, e5m2, 2001 + partner, -1.0)
    peak(high_lane, e5m2, 2000)

    # mid-row: +inf in lane 0 beside the largest finite dx in lane 1
    low_lane = quiet_row(mixed)
    overflow(low_lane, mixed, 3000, 1.0)
    overflow(low_lane, mixed, 3000 + partner, -1.0)
    peak(low_lane, mixed, 3001)

    # both lanes of the first step and of a later step, with opposite signs in each step
    both = quiet_row(mixed_e5m2)
    for column, sign in ((0, 1.0), (1, -1.0), (1200, -1.0), (1201, 1.0)):
        overflow(both, mixed_e5m2, column, sign)
    peak(both, mixed_e5m2, 2500)

    # every dx NaN from an E4M3 NaN x, so nothing saturates, on a context whose history is empty
    all_nan = quiet_row(e4m3)
    all_nan.x_codes[77] = 0x7F
    after_nan = quiet_row(e4m3)

    # every dx NaN or -inf from an E5M2 +inf dy, after a finite tile of the same context
    before_infinite = quiet_row(e5m2)
    all_infinite = quiet_row(e5m2)
    all_infinite.dy_codes[333] = 0x7C

    # A lone NaN needs t1 and t3 to overflow with one sign in one column: rstd 2^20, x = mean + 0.5
    # and g = 2^108 there (with its partner of -g), and x = mean + 0.125 and g = 2^85 in a later step
    # of the same partial, which takes S2 and c2 to 2^110. x is the mean everywhere else, and every
    # finite dx is 2^93 or more.
    lone_nan, lone_gamma = lone_nan_row(rng, base_gamma, partner)

    case.configure(12, e4m3, fitting_scale([first], single_gamma, e4m3, lanes))
    case.configure(13, e5m2, fitting_scale([held, high_lane], single_gamma, e5m2, lanes))
    case.configure(14, mixed, fitting_scale([low_lane], single_gamma, mixed, lanes))
    case.configure(15, mixed_e5m2, fitting_scale([both], step_gamma, mixed_e5m2, lanes))
    case.configure(16, e4m3, fitting_scale([after_nan], step_gamma, e4m3, lanes))
    case.configure(17, e5m2, fitting_scale([before_infinite], step_gamma, e5m2, lanes) - (3 << 23))

    case.load_gamma(single_gamma)
    case.tile(12, [first])
    case.tile(12, [following])
    case.tile(13, [held, high_lane])
    case.tile(14, [low_lane])
    case.load_gamma(step_gamma)
    case.tile(15, [both])
    case.tile(16, [all_nan])
    case.tile(17, [before_infinite])
    case.tile(17, [all_infinite])
    case.tile(16, [after_nan])
    case.configure(18, e4m3, fitting_scale([lone_nan], lone_gamma, e4m3, lanes))
    case.load_gamma(lone_gamma)
    case.tile(18, [lone_nan])
    model = case.run()
    records = model.tiles

    # the inputs reach exactly the intended non-finite dx
    expected = {0: [0, partner], 3: [2001, 2001 + partner], 4: [3000, 3000 + partner],
                5: [0, 1, 1200, 1201], 6: list(range(nbu.ROW_LENGTH)), 8: list(range(nbu.ROW_LENGTH)),
                10: [200, 200 + partner]}
    for row_index in range(11):
        assert nonfinite_columns(model, row_index) == expected.get(row_index, []), row_index
    assert [record.saturated for record in records] == [True, False, True, True, True, False, False, True, False,
                                                        True]
    assert all(is_nan_code(code, E4M3) for code in dx_codes(model, 6))
    assert nbu.is_nan(model.row_dx[10][200]) and not nbu.is_nan(model.row_dx[10][200 + partner])

    # each of these tiles takes its next scale from the one dx beside a non-finite lane or step
    for row_index, column, fmt in ((0, 1, E4M3), (3, 2000, E5M2), (4, 3001, E4M3), (5, 2500, E5M2), (10, 1001, E4M3)):
        dx = model.row_dx[row_index]
        largest = dx[column] & 0x7FFFFFFF
        others = [value & 0x7FFFFFFF for index, value in enumerate(dx) if index != column and nbu.is_finite(value)]
        if row_index == 3:
            others += [value & 0x7FFFFFFF for value in model.row_dx[2]]
        assert largest > max(others), row_index
        assert nbu.next_scale(largest, fmt, nbu.ONE) != nbu.next_scale(max(others), fmt, nbu.ONE), row_index

    contexts = [record.context for record in records]
    assert contexts == [12, 12, 13, 14, 15, 16, 17, 17, 16, 18]
    if b1:
        assert [record.nonfinite for record in records] == [True, False, True, True, True, True, False, True, False,
                                                            True]
        for index in (0, 1, 2, 3, 4, 5, 7, 8, 9):
            assert records[index].next_scale == records[index].applied_scale, index
        assert records[5].amax == 0 and records[7].amax == 0
        assert records[6].next_scale != records[6].applied_scale
        assert records[8].applied_scale == case.config[16][1]
    else:
        for index, fmt in ((0, E4M3), (1, E4M3), (2, E5M2), (3, E4M3), (4, E5M2), (5, E4M3), (7, E5M2), (8, E4M3),
                           (9, E4M3)):
            assert records[index].next_scale == exponent_word(-120 if fmt == E4M3 else -113), index
        assert records[1].applied_scale == records[8].applied_scale == exponent_word(-120)
        assert records[6].next_scale != records[6].applied_scale
    return case


def truncated_product(a, b):
    # mul(a, b) of two normal operands with the guard bit taken as zero wherever the product of
    # significands is below 2, as a multiplier that lost that bit would give
    product = ((a & 0x7FFFFF) | 0x800000) * ((b & 0x7FFFFF) | 0x800000)
    exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    if product >> 47 or not 0 < exponent < 255:
        return nbu.mul(a, b)
    return ((a ^ b) & nbu.SIGN) | exponent << 23 | (product >> 23) & 0x7FFFFF


def row_codes(row, gamma, formats, scale, c1, c2):
    codes = []
    for column in range(nbu.ROW_LENGTH):
        xhat, g, _, _, _ = nbu.pass_one_element(row.x_codes[column], row.dy_codes[column], gamma[column],
                                                row.mean, row.rstd, formats[0], formats[1])
        value = nbu.pass_two_element(xhat, g, row.rstd, c1, c2)
        codes.append(nbu.quantize(nbu.mul(value, scale), formats[2])[0])
    return codes


def coefficient_tie_row(rng, gamma):
    # dy is zero but in one column, whose x is the mean, so S1 is that column's g, S2 is zero and
    # every other dx is -c1 exactly. rstd and the scale put c1 * scale on an E4M3 tie whose even
    # neighbour is above it, reached by rounding a product of significands below 2 up, so a c1
    # one ulp lower rounds the other way
    row = realistic_row(rng, E4M3, E4M3)
    row.dy_codes = [rng.choice((0x00, 0x80)) for _ in range(nbu.ROW_LENGTH)]
    for column in range(1, nbu.ROW_LENGTH, 2):
        for dy_value in (1.0, 1.25, 1.5, 1.75):
            g = nbu.mul(nbu.widen_fp8(to_fp8(dy_value, E4M3), E4M3), nbu.widen_bf16(gamma[column]))
            mean_sum = nbu.mul(g, nbu.INV_N)
            for tie in (1.1875, 1.4375, 1.6875, 1.9375):
                exponent = round(math.log2(tie * 2.0 ** -5 / real(mean_sum)))
                target = fp32(tie * 2.0 ** (-5 - exponent))
                first = fp32(real(target) / real(mean_sum))
                for rstd in range(first - 4, first + 5):
                    if nbu.mul(rstd, mean_sum) == target and truncated_product(rstd, mean_sum) != target:
                        row.dy_codes[column] = to_fp8(dy_value, E4M3)
                        row.mean = nbu.widen_fp8(row.x_codes[column], E4M3)
                        row.rstd = rstd
                        return row, exponent_word(exponent)
    raise RuntimeError("no row puts c1 on a tie")


def scale_case(lanes, b1=False):
    rng = random.Random(3003)
    case = Case("scale", lanes, b1)
    layout = {8: (E5M2, E4M3, E5M2), 9: (E4M3, E5M2, E4M3)}
    initial = {8: exponent_word(3), 9: exponent_word(-2)}
    for context, formats in layout.items():
        case.configure(context, formats, initial[context])

    # paired gamma with three pairs of 1.0
    peak_pairs = (700, 2500, 3900)
    gamma = []
    for m in range(nbu.ROW_LENGTH // 2):
        half = 0x3F80 if 2 * m in peak_pairs else to_bf16(rng.uniform(0.25, 0.875))
        gamma += [half, half]
    case.load_gamma(gamma)

    def amax_rows(context, rstd):
        fmt_x, fmt_dy, _ = layout[context]
        return [paired_row(rng, fmt_x, fmt_dy, rstd, rng.choice(peak_pairs))]

    # amax and next exponent of each step, for E5M2 and E4M3 dx
    steps = []
    for context in (8, 9):
        emax = nbu.FP8_FORMATS[layout[context][2]][4]
        tiny = fp32(1.5 * 2.0 ** (emax - 132))
        steps.append([
            ("zero", context, None, None),
            ("tiny", context, tiny, 127),
            ("saturating", context, fp32(1.0), emax),
            ("just below", context, 0x3FDFFFFF, emax),
            ("equal", context, 0x3FE00000, emax),
            ("just above", context, 0x3FE00001, emax - 1),
            ("tie", context, fp32(3.625) if emax == 8 else fp32(3.75), emax - 2),
        ])
    expected = []
    for pair in zip(*steps):
        for label, context, amax, exponent in pair:
            fmt_x = layout[context][0]
            # all dy of context 8's zero tile are -0, so that S1 is -0 only if the first
            # lane sum of each partial is taken as it is
            zero_codes = (0x80,) if context == 8 else (0x00, 0x80)
            rows = [zero_row(rng, fmt_x, zero_codes)] if amax is None else amax_rows(context, amax)
            case.tile(context, rows)
            expected.append((label, context, amax, exponent))

    # a tile of its own whose dx rest on the rounding of c1
    tie_formats = (E4M3, E4M3, E4M3)
    tie_row, tie_scale = coefficient_tie_row(rng, gamma)
    case.configure(10, tie_formats, tie_scale)
    case.tile(10, [tie_row])

    model = case.run()
    assert len(model.tiles) == len(expected) + 1
    current = dict(initial)
    for record, (label, context, amax, exponent) in zip(model.tiles, expected):
        assert record.context == context and record.applied_scale == current[context], label
        assert record.amax == (amax or 0), label
        if exponent is not None:
            current[context] = exponent_word(exponent)
        assert record.next_scale == current[context], label
        saturates = label == "saturating" or (label == "tie" and context == 8)
        assert record.saturated == saturates, label

    # the tie row changes in every column but one when c1 loses its guard bit
    result = nbu.compute_row(tie_row.x_codes, tie_row.dy_codes, gamma, tie_row.mean, tie_row.rstd,
                             tie_formats, tie_scale, lanes)
    truncated = truncated_product(tie_row.rstd, nbu.mul(result.s1, nbu.INV_N))
    assert truncated != result.c1 and result.c2 & 0x7FFFFFFF == 0
    changed = row_codes(tie_row, gamma, tie_formats, tie_scale, truncated, result.c2)
    assert sum(1 for a, b in zip(changed, result.codes) if a != b) == nbu.ROW_LENGTH - 1
    assert not model.tiles[-1].saturated
    return case


def history_case(lanes, b1=False):
    rng = random.Random(4004)
    case = Case("history", lanes, b1)
    formats = (E4M3, E5M2, E5M2)
    gamma = realistic_gamma(rng)
    case.load_gamma(gamma)
    rows = [realistic_row(rng, E4M3, E5M2, gradient_octaves=(-4.0, 7.0))]
    for _ in range(17):
        top = rng.uniform(-2.0, 0.0)
        rows.append(realistic_row(rng, E4M3, E5M2, gradient_octaves=(top - 8.0, top)))
    case.configure(7, formats, fitting_scale(rows[:1], gamma, formats, lanes))
    for row in rows:
        case.tile(7, [row])

    # context 5 between tiles of context 7: the large amax of its first tile must stay in its
    # history when a tile of context 7 ends, so its second tile keeps the scale
    large = realistic_row(rng, E4M3, E5M2, gradient_octaves=(-4.0, 7.0))
    small = realistic_row(rng, E4M3, E5M2, gradient_octaves=(-10.0, -2.0))
    case.configure(5, formats, fitting_scale([large], gamma, formats, lanes))
    case.tile(5, [large])
    case.tile(7, [realistic_row(rng, E4M3, E5M2, gradient_octaves=(-10.0, -2.0))])
    case.tile(5, [small])

    model = case.run()
    scales = [record.next_scale for record in model.tiles]
    assert len(set(scales[:16])) == 1
    assert real(scales[16]) > real(scales[15])
    assert not any(record.saturated for record in model.tiles)
    context_5 = [record for record in model.tiles if record.context == 5]
    assert context_5[1].next_scale == context_5[0].next_scale
    assert nbu.next_scale(context_5[1].amax, E5M2, context_5[1].applied_scale) != context_5[1].next_scale
    return case


def gamma_reload_case(lanes, b1=False):
    rng = random.Random(5005)
    case = Case("gamma_reload", lanes, b1)
    formats = (E4M3, E4M3, E4M3)
    old_gamma = realistic_gamma(rng)
    new_gamma = realistic_gamma(rng, center=-0.75, spread=0.3)
    first = [realistic_row(rng, E4M3, E4M3) for _ in range(2)]
    second = [realistic_row(rng, E4M3, E4M3)]
    case.configure(0, formats, fitting_scale(first, old_gamma, formats, lanes))
    case.load_gamma(old_gamma)
    case.tile(0, first)
    case.load_gamma(new_gamma)
    case.tile(0, second)
    model = case.run()

    # the last row of the first tile must differ under the new gamma, and the second tile under the old
    scale = model.tiles[0].applied_scale
    last = first[1]
    wrong = nbu.compute_row(last.x_codes, last.dy_codes, new_gamma, last.mean, last.rstd, formats, scale, lanes)
    assert wrong.codes != dx_codes(model, 1)
    scale = model.tiles[1].applied_scale
    only = second[0]
    wrong = nbu.compute_row(only.x_codes, only.dy_codes, old_gamma, only.mean, only.rstd, formats, scale, lanes)
    assert wrong.codes != dx_codes(model, 2)
    return case


def after_reset_case(lanes, b1=False):
    rng = random.Random(6006)
    case = Case("after_reset", lanes, b1)
    case.load_gamma(realistic_gamma(rng))
    case.tile(3, [realistic_row(rng, E4M3, E4M3) for _ in range(2)])
    model = case.run()
    record = model.tiles[0]
    assert record.applied_scale == nbu.ONE
    assert record.next_scale == nbu.next_scale(record.amax, E4M3, nbu.ONE)
    return case


README = """\
Test cases
==========

The bench's cases (after_reset, formats, gamma_reload, history, nonfinite,
scale and workload) and their B1 variants (formats_b1 and nonfinite_b1) are
generated by model/gen_cases.py from the reference model (model/nbu_model.py)
and must not be edited by hand. Run ``python3 model/gen_cases.py`` to write
the cases again and ``python3 model/gen_cases.py --b1`` to write the B1
variants. They were generated with LANES = {lanes}, the lane count of the
build, which fixes the order of the row sums and therefore the dx bits.

Each case is a folder of plain ``$readmemh`` files with one fixed-width,
lower-case hex value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - meta.hex
     - 8 digits
     - four lines: the number of row-stream beats, dx beats, dw beats and tiles
   * - config.hex
     - 8 digits
     - for context 0 to 31, the CTX_FORMAT value and then the CTX_SCALE value,
       written in that order after reset and before the stream starts
   * - rows.hex
     - 19 digits
     - one row-stream beat, {{3'b000, tlast, tuser[7:0], tdata[63:0]}}
   * - dx.hex
     - 9 digits
     - one expected dx beat, {{3'b000, tlast, tdata[31:0]}}
   * - dw.hex
     - 17 digits
     - one expected dw beat, {{3'b000, tlast, tdata[63:0]}}
   * - tiles.hex
     - 20 digits
     - one tile in stream order, {{context[7:0], flags[7:0], applied_scale[31:0],
       next_scale[31:0]}}

In tiles.hex, flag bit 0 is set when a dx of the tile saturated and flag bit
1 when the tile sets STATUS.NONFINITE, which only a B1 variant can show.
applied_scale is the value that LAST_SCALE takes at the end of the tile and
next_scale the value that CTX_SCALE of the tile's context takes then. The
last beat of every gamma load has tlast set, which the block ignores. Data
beats carry tlast on beat 1,023 of each row.

The expected outputs hold for any timing of the stream, since the row stream
carries no control writes and every scale update of a context is complete
before the next tile of that context takes its scale.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Gamma loads
     - Tiles
     - Rows
{table}

workload
  A gamma load, then tile A of three rows on context 0 (E4M3 for x, dy and
  dx) and tile B of three rows on context 1 (E5M2 for all three).
  Activations are normal around a row mean, gradients are spread over
  thirteen octaves. Each context's initial scale is the one the scale rule
  gives for the tile's amax, so no dx saturates and the next scale equals the
  applied one.

formats
  Contexts 2 to 6 hold five of the eight format combinations, chosen so
  that every pair of x, dy and dx formats occurs, and context 11 a sixth.
  The first gamma load holds zeros and subnormals of both signs in every 61st
  column from column 37, and 1.0 in columns 0 and 2,048, among ordinary
  values. Every NaN poisons the row sums of the row that meets it, so
  non-finite x and dy codes appear in some rows only, and the infinite and
  NaN gamma values come in later loads of their own. A fourth load repeats
  the first. A reserved beat follows tile 1.

  .. list-table::
     :header-rows: 1

     * - Tile
       - Context (x/dy/dx)
       - Rows
       - Contents
     * - 1
       - 2 (E5M2/E4M3/E4M3)
       - 1
       - every finite E4M3 code in dy (columns 0 to 253) and E5M2 code in x
         (columns 1,024 to 1,271), zeros of both signs, a reserved beat after
         data beat 511, and a gamma beat of NaN gammas and a header after
         data beats 600 and 700, which break the protocol and are discarded
     * - 2
       - 3 (E4M3/E5M2/E4M3)
       - 2
       - a header with the subnormal mean 0x80000005, then a row whose header
         names context 31
     * - 3
       - 4 (E5M2/E5M2/E4M3)
       - 2
       - an ordinary row, then a header with the subnormal rstd 0x00000003
         (every dx zero) that names context 2
     * - 4
       - 5 (E4M3/E4M3/E5M2)
       - 1
       - initial scale 16 times the fitting one, so dx saturate
     * - 5
       - 6 (E5M2/E5M2/E5M2)
       - 1
       - dy of +49,152 and -49,152 in columns 0 and 2,048 among small
         positive dy: the large values absorb the small ones that join their
         partial sum, so every dx depends on the reduction order
     * - 6
       - 6
       - 2
       - a +inf dy (dx NaN or saturated), then +inf and NaN x and NaN and
         -inf dy (every dx NaN)
     * - 7
       - 3
       - 1
       - every finite E5M2 code in dy (columns 0 to 247) and E4M3 code in x
         (columns 2,048 to 2,301), zeros of both signs
     * - 8
       - 2
       - 2
       - an ordinary row, then an E5M2 NaN x and an E4M3 NaN dy (every dx NaN)
     * - 9
       - 3
       - 1
       - an E4M3 NaN x (0xff) and an E5M2 -inf dy (every dx NaN)
     * - 10
       - 4
       - 1
       - after a second gamma load with +inf in column 1,500 and -inf in
         column 2,600 (dx NaN or saturated)
     * - 11
       - 5
       - 1
       - after a third gamma load with the BF16 NaN codes 0x7fc0 in column
         900 and 0xff81 in column 3,100 (every dx NaN)
     * - 12
       - 11 (E5M2/E4M3/E5M2)
       - 1
       - after the fourth gamma load, x equal to the mean in every column and
         rstd 2^126, with sixteen dy of -448 that take S1 below -4,096 and dy
         of 3 and 4 in the two columns of gamma 1.0: t1 overflows in the
         multiplier where g is 4 or -448, and dx in the adder where g is 3.
         The initial scale is a quarter of the fitting one

  Tiles 1 to 6 start from the scale that the rule gives for their own amax
  (tile 4 excepted). Later tiles take the scale that the history of their
  context gives, and a tile with a NaN or infinite dx sets the next scale of
  its context to 2^-120 (E4M3) or 2^-113 (E5M2).

scale
  Tiles on context 8 (x E5M2, dy E4M3, dx E5M2, initial scale 8) and
  context 9 (x E4M3, dy E5M2, dx E4M3, initial scale 0.25), alternating.
  Columns 2m and 2m+1 share x and gamma and have dy of opposite sign, so both
  row sums cancel exactly and dx = rstd * dy * gamma. Three column pairs have
  gamma 1.0, and a dy of 1.0 in one of them makes the tile's amax equal to
  rstd. Each context runs seven one-row tiles:

  #. every dy zero (amax zero, scale kept). On context 8 every dy is -0, so
     S1 is -0 only if the first lane sum of each partial is taken as it is.
  #. a tiny amax, so the next exponent clamps at 127.
  #. amax 1.0, which saturates at scale 2^127 and gives scale 2^emax.
  #. amax 1.75 less one ulp (mantissa 0x5fffff), scale kept.
  #. amax 1.75 (mantissa 0x600000, the largest finite value exactly after
     scaling), scale kept.
  #. amax 1.75 plus one ulp (mantissa 0x600001), which rounds to the largest
     finite value without saturating and halves the scale.
  #. amax 3.625 (E4M3) or 3.75 (E5M2), whose scaled value is the tie at 464
     (rounds to 448) or 61,440 (rounds to 65,536 and saturates).

  A last one-row tile on context 10 (E4M3 for x, dy and dx) rests on the
  rounding of c1. dy is zero except in one column, whose x is the mean, so
  S1 is that column's g, S2 is zero and every other dx is -c1 exactly. rstd
  and the scale are chosen so that c1 * scale lands on an E4M3 tie whose even
  neighbour is above it, and so that c1 is rounded up to it from a product
  of significands below 2. A c1 one ulp lower gives another code in every
  column but one.

history
  A gamma load and 18 one-row tiles on context 7 (x E4M3, dy E5M2, dx E5M2).
  The first tile has gradients about 64 times larger than the rest. The next
  scale stays at the value set by the first tile while its amax is in the
  history, and rises at the end of tile 17, which overwrites it. Then come a
  tile on context 5 (same formats) with large gradients, a tile on context 7
  and a tile on context 5 with small gradients. The end of the context 7 tile
  must leave the history pointer of context 5 alone, so the large amax stays
  in that history and the second context 5 tile keeps the scale.

gamma_reload
  A gamma load, a tile of two rows on context 0, a second gamma load
  straight after that tile's last row, then a tile of one row on context 0.
  The second load has gammas around -0.75, so a row that uses the wrong
  gamma gives different dx.

after_reset
  A gamma load and one tile of two rows on context 3, expected from the
  reset state (every format E4M3, every scale 1.0, empty history).
  config.hex holds the reset values.

nonfinite
  Ten tiles on contexts 12 to 18 whose dx include NaN or infinite values, in
  chosen lanes and steps or in whole rows, and finite tiles after them. The
  rows have activations with a spread of 0.3 to 0.7 (rstd above 1.4) and
  gradients of 2^-10 to 2^-4, and in tiles 1, 3, 4 and 5 one column has a dy
  of 1.0 or -1.0, which gives the tile's largest finite dx. Each context
  starts from the scale that the rule gives for the largest finite dx of its
  tiles, except context 17, which starts eight times lower. The inputs that
  make each kind of non-finite dx are given in model/README.rst. Step numbers
  below are those of LANES = 2.

  .. list-table::
     :header-rows: 1

     * - Tile
       - Context (x/dy/dx)
       - Rows
       - Contents
     * - 1
       - 12 (E4M3/E4M3/E4M3)
       - 1
       - after a gamma load with 2^127 in columns 0, 4, 2,001, 2,005, 3,000
         and 3,004: +inf dx in lane 0 of the tile's first step (column 0),
         the largest finite dx in lane 1 (column 1), and -inf in column 4
     * - 2
       - 12
       - 1
       - finite dx only
     * - 3
       - 13 (E5M2/E5M2/E5M2)
       - 2
       - a finite row, then +inf dx in lane 1 of step 1,000 (column 2,001)
         beside the largest finite dx in lane 0 (column 2,000), and -inf in
         column 2,005
     * - 4
       - 14 (E4M3/E5M2/E4M3)
       - 1
       - +inf dx in lane 0 of step 1,500 (column 3,000) beside the largest
         finite dx in lane 1 (column 3,001), and -inf in column 3,004
     * - 5
       - 15 (E5M2/E4M3/E5M2)
       - 1
       - after a gamma load with 2^127 in columns 0, 1, 1,200 and 1,201:
         +inf and -inf in both lanes of the first step, -inf and +inf in both
         lanes of step 600, the largest finite dx in column 2,500
     * - 6
       - 16 (E4M3/E4M3/E4M3)
       - 1
       - an E4M3 NaN x in column 77: every dx NaN and none saturates; the
         context's history is empty
     * - 7
       - 17 (E5M2/E5M2/E5M2)
       - 1
       - finite dx only, which raise the scale eightfold
     * - 8
       - 17
       - 1
       - an E5M2 +inf dy in column 333: every dx NaN or -inf
     * - 9
       - 16
       - 1
       - finite dx only
     * - 10
       - 18 (E4M3/E4M3/E4M3)
       - 1
       - after a gamma load for this row alone, rstd 2^20: a NaN dx in
         column 200 and -inf in column 204 among finite dx of 2^93 and more

  In A0 the amax of every tile with a NaN or infinite dx is NaN or infinite,
  so the next scale of its context is 2^-120 (E4M3) or 2^-113 (E5M2), and it
  stays there while the entry is in the history. Tiles 2 and 9 therefore run
  at 2^-120, and every one of their dx codes is zero. Every tile with an
  infinite dx saturates.

B1 variants
-----------

A case whose expected output differs in B1 has a B1 variant, generated with
the model's B1 switch, in a folder of the same name with ``_b1`` added. Its
row stream and configuration are those of the case. The generator checks
that every other case is the same in B1.

formats_b1
  In B1 the non-finite dx of tiles 6 and 8 to 12 are left out of the amax and
  set NONFINITE, so no scale falls to 2^-120 or 2^-113, and tiles 7 to 12 run
  at other scales than in A0.

nonfinite_b1
  Every tile with a NaN or infinite dx sets NONFINITE and keeps the scale of
  its context. The amax of tiles 6 and 8 is zero: tile 6 keeps the initial
  scale of context 16, since its history is empty, and tile 8 keeps the scale
  that tile 7 set. Tiles 2 and 9 run at the scales of their contexts, and
  tile 7 still raises the scale of context 17.

Bad inputs of the project's own checks
--------------------------------------

The folders gating, outline, scan_shift, slvt_share, spare_map, spare_use,
spares, xcheck and xor are written by hand, not generated (xor holds the
generator of its bad GDS and the shape it adds). Each holds inputs that a
check of the project's own must reject: gating (tests/gating/run.sh) a
clock gate whose enable is stuck at 1, spare_map and spare_use
(scripts/spare_map.py, scripts/spare_use.py) a DEF without spares, a cut DEF,
an added cell, 31 gates in one change and an output on a net not named eco_,
xor (scripts/gds_xor.py) one added M1 shape, and the others the checks of
scripts/own_checks.mk. runs/checks.rst records the failure each was seen to
give.
"""


def describe(case):
    rows = sum(len(item[2]) for item in case.items if item[0] == "tile")
    tiles = sum(1 for item in case.items if item[0] == "tile")
    gammas = sum(1 for item in case.items if item[0] == "gamma")
    return "   * - %s\n     - %d\n     - %d\n     - %d\n" % (case.name, gammas, tiles, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 4))
    parser.add_argument("--b1", action="store_true",
                        help="write the B1 variant of each case whose expected output B1 changes")
    arguments = parser.parse_args()

    start = time.time()
    builders = (workload, formats_case, scale_case, history_case, gamma_reload_case, after_reset_case,
                nonfinite_case)
    total = 0
    cases = []
    for builder in builders:
        case = builder(arguments.lanes)
        cases.append(case)
        folder = case.name
        if arguments.b1:
            base = case
            case = builder(arguments.lanes, b1=True)
            if case.files() == base.files():
                print("%-15s same in B1" % case.name)
                continue
            folder = case.name + "_b1"
        size = case.write(arguments.out, folder)
        total += size
        model = case.model
        print("%-15s %6d row beats %6d dx beats %6d dw beats %3d tiles %8d bytes" % (
            folder, len(case.stream), len(model.dx_beats), len(model.dw_beats), len(model.tiles), size))

    if not arguments.b1:
        with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
            handle.write(README.format(lanes=arguments.lanes, table="".join(describe(case) for case in cases)))
    print("wrote %s: %d bytes in %.1f s" % (arguments.out, total, time.time() - start))


if __name__ == "__main__":
    main()
