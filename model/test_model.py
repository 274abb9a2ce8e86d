import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nbu_model as nbu  # noqa: E402
from nbu_model import add, mul, sub, E4M3, E5M2, CANONICAL_NAN  # noqa: E402


def fp32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def real(word):
    return struct.unpack(">f", struct.pack(">I", word))[0]


def check(got, expected, label):
    assert got == expected, "%s: got %08x, expected %08x" % (label, got, expected)


def test_add_rounding():
    # 1 + 2^-24 is halfway between 1 and 1 + 2^-23, even is 1
    check(add(0x3F800000, 0x33800000), 0x3F800000, "tie to even down")
    # (1 + 2^-23) + 2^-24 is halfway, even is 1 + 2^-22
    check(add(0x3F800001, 0x33800000), 0x3F800002, "tie to even up")
    # just above half an ulp rounds up
    check(add(0x3F800000, 0x33800001), 0x3F800001, "above half")
    # -1 - 2^-24 mirrors the first tie
    check(add(0xBF800000, 0xB3800000), 0xBF800000, "negative tie")
    # 1 - 2^-25: exact difference needs 25 bits, tie to even gives 1
    check(sub(0x3F800000, 0x33000000), 0x3F800000, "borrow tie")
    # exact sums are untouched
    check(add(0x3FC00000, 0x3FC00000), 0x40400000, "1.5 + 1.5")
    check(sub(0x40400000, 0x3F800000), 0x40000000, "3 - 1")


def test_mul_rounding():
    # 3 * (1 + 2^-23) = 3 + 1.5 ulp of the binade [2, 4), tie to even 3 + 2 ulp
    check(mul(0x40400000, 0x3F800001), 0x40400002, "tie to even up")
    # 1.5 * (1 + 3 * 2^-23) = 1.5 + 4.5 ulp, tie to even 1.5 + 4 ulp
    check(mul(0x3FC00000, 0x3F800003), 0x3FC00004, "tie to even down")
    check(mul(0xBFC00000, 0x3F800003), 0xBFC00004, "negative tie to even down")
    # (1 + 2^-23)^2 = 1 + 2^-22 + 2^-46 rounds down
    check(mul(0x3F800001, 0x3F800001), 0x3F800002, "below half")
    # (1 + 2^-23)(1 + 2^-22 + 2^-23) = 1 + 2^-21 + 2^-45 + 2^-46 rounds down
    check(mul(0x3F800001, 0x3F800003), 0x3F800004, "below half 2")
    # (1 + 2^-22 + 2^-23)^2 = 1 + 2^-21 + 2^-22 + 9 * 2^-46 rounds down
    check(mul(0x3F800003, 0x3F800003), 0x3F800006, "odd square")
    # 1.5 * 1.5 and scaling by 2^-12 are exact
    check(mul(0x3FC00000, 0x3FC00000), 0x40100000, "1.5 squared")
    check(mul(0x40000000, nbu.INV_N), 0x3A000000, "2 / 4096")
    check(mul(0xC0000000, 0x3F000000), 0xBF800000, "-2 * 0.5")


def test_overflow():
    max_finite = 0x7F7FFFFF
    check(mul(0x7F000000, 0x40000000), 0x7F800000, "2^127 * 2")
    check(mul(0xFF000000, 0x40000000), 0xFF800000, "-2^127 * 2")
    check(add(max_finite, max_finite), 0x7F800000, "max + max")
    # half an ulp of the largest binade is 2^103, and the tie rounds to 2^128
    check(add(max_finite, 0x73000000), 0x7F800000, "max + half ulp")
    check(add(max_finite, 0x72800000), max_finite, "max + quarter ulp")
    check(sub(0xFF7FFFFF, 0x73000000), 0xFF800000, "-max - half ulp")
    check(mul(0x5F800000, 0x5F800000), 0x7F800000, "2^64 * 2^64")
    check(mul(0x5F800000, 0x5F000000), 0x7F000000, "2^64 * 2^63")


def test_flush_boundary():
    # 2^-63 * 2^-63 = 2^-126, the smallest normal, is kept
    check(mul(0x20000000, 0x20000000), 0x00800000, "exactly 2^-126")
    # 2^-63 * 2^-64 = 2^-127 is flushed
    check(mul(0x20000000, 0x1F800000), 0x00000000, "2^-127")
    check(mul(0xA0000000, 0x1F800000), 0x80000000, "-2^-127 keeps its sign")
    # (1 - 2^-23)(1 + 2^-23) 2^-126 = (1 - 2^-46) 2^-126 rounds up to 2^-126
    check(mul(0x1FFFFFFE, 0x20000001), 0x00800000, "tiny before rounding")
    check(mul(0x9FFFFFFE, 0x20000001), 0x80800000, "tiny before rounding, negative")
    # (1 - 2^-23) 2^-126 is exact below the boundary and flushed
    check(mul(0x1FFFFFFE, 0x20000000), 0x00000000, "below 2^-126")
    # 2^-125 - (1 + 2^-23) 2^-126 = 2^-126 - 2^-149 is flushed, 2^-125 - 2^-126 is not
    check(add(0x01000000, 0x80800001), 0x00000000, "difference below 2^-126")
    check(add(0x81000000, 0x00800001), 0x80000000, "negative difference below 2^-126")
    check(add(0x01000000, 0x80800000), 0x00800000, "difference of 2^-126")
    # subnormal operands are zeros of their own sign
    check(add(0x00000001, 0x3F800000), 0x3F800000, "subnormal operand")
    check(mul(0x007FFFFF, 0x7F000000), 0x00000000, "subnormal times large")
    check(mul(0x807FFFFF, 0x3F800000), 0x80000000, "negative subnormal times one")


def test_nan_and_infinity():
    check(add(0x7FC00000, 0x3F800000), CANONICAL_NAN, "nan + 1")
    check(add(0x3F800000, 0xFF800001), CANONICAL_NAN, "1 + signalling nan")
    check(mul(0xFFFFFFFF, 0x00000000), CANONICAL_NAN, "nan * 0")
    check(sub(0x3F800000, 0xFFC00000), CANONICAL_NAN, "1 - negative nan")
    check(add(0x7F800000, 0xFF800000), CANONICAL_NAN, "inf - inf")
    check(sub(0x7F800000, 0x7F800000), CANONICAL_NAN, "inf minus inf")
    check(mul(0x7F800000, 0x00000000), CANONICAL_NAN, "inf * 0")
    check(mul(0x80000000, 0xFF800000), CANONICAL_NAN, "-0 * -inf")
    check(mul(0x00000001, 0x7F800000), CANONICAL_NAN, "flushed subnormal * inf")
    check(add(0x7F800000, 0x7F800000), 0x7F800000, "inf + inf")
    check(add(0xFF800000, 0x40A00000), 0xFF800000, "-inf + 5")
    check(sub(0x40A00000, 0xFF800000), 0x7F800000, "5 - -inf")
    check(mul(0xFF800000, 0xC0000000), 0x7F800000, "-inf * -2")
    check(mul(0x7F800000, 0x80800000), 0xFF800000, "inf * -2^-126")


def test_zero_signs():
    check(add(0x00000000, 0x80000000), 0x00000000, "+0 + -0")
    check(add(0x80000000, 0x00000000), 0x00000000, "-0 + +0")
    check(add(0x80000000, 0x80000000), 0x80000000, "-0 + -0")
    check(sub(0x80000000, 0x00000000), 0x80000000, "-0 - +0")
    check(sub(0x00000000, 0x00000000), 0x00000000, "+0 - +0")
    check(add(0x3F800000, 0xBF800000), 0x00000000, "1 - 1")
    check(add(0xBF800000, 0x3F800000), 0x00000000, "-1 + 1")
    check(sub(0xC0400000, 0xC0400000), 0x00000000, "-3 - -3")
    check(add(0x80000001, 0x80000000), 0x80000000, "negative subnormal + -0")
    check(add(0x80000001, 0x00000001), 0x00000000, "subnormals of both signs")
    check(add(0x40A00000, 0x80000000), 0x40A00000, "5 + -0")
    check(mul(0x80000000, 0x40A00000), 0x80000000, "-0 * 5")
    check(mul(0x80000000, 0xC0A00000), 0x00000000, "-0 * -5")
    check(mul(0x00000000, 0xC0A00000), 0x80000000, "+0 * -5")


def test_against_numpy():
    import numpy as np

    generator = random.Random(20240611)
    count = 20000
    a_words = []
    b_words = []
    for _ in range(count):
        for words in (a_words, b_words):
            exponent = generator.randint(127 - 60, 127 + 60)
            words.append(generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23))
    a_array = np.array(a_words, dtype=np.uint32).view(np.float32)
    b_array = np.array(b_words, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        sums = (a_array + b_array).view(np.uint32)
        products = (a_array * b_array).view(np.uint32)
    mismatches = 0
    for index in range(count):
        expected_sum = int(sums[index])
        if expected_sum & 0x7FFFFFFF and (expected_sum >> 23) & 0xFF == 0:
            continue
        if add(a_words[index], b_words[index]) != expected_sum:
            mismatches += 1
        if mul(a_words[index], b_words[index]) != int(products[index]):
            mismatches += 1
    assert mismatches == 0, "%d mismatches against numpy float32" % mismatches


def reference_fp8(code, fmt):
    negative = code & 0x80
    if fmt == E4M3:
        exponent, fraction, bias, mant_bits = (code >> 3) & 15, code & 7, 7, 3
        if exponent == 15 and fraction == 7:
            return None
    else:
        exponent, fraction, bias, mant_bits = (code >> 2) & 31, code & 3, 15, 2
        if exponent == 31:
            return None if fraction else (-math.inf if negative else math.inf)
    if exponent == 0:
        value = Fraction(fraction, 1 << mant_bits) * Fraction(2) ** (1 - bias)
    else:
        value = (1 + Fraction(fraction, 1 << mant_bits)) * Fraction(2) ** (exponent - bias)
    return -float(value) if negative else float(value)


def test_fp8_widen_all_codes():
    for fmt in (E4M3, E5M2):
        for code in range(256):
            value = reference_fp8(code, fmt)
            expected = CANONICAL_NAN if value is None else fp32(value)
            check(nbu.widen_fp8(code, fmt), expected, "format %d code %02x" % (fmt, code))

    # anchors from the format table
    check(nbu.widen_fp8(0x7E, E4M3), fp32(448.0), "e4m3 largest")
    check(nbu.widen_fp8(0x08, E4M3), fp32(2.0 ** -6), "e4m3 smallest normal")
    check(nbu.widen_fp8(0x01, E4M3), fp32(2.0 ** -9), "e4m3 subnormal step")
    check(nbu.widen_fp8(0xFF, E4M3), CANONICAL_NAN, "e4m3 negative nan")
    check(nbu.widen_fp8(0x80, E4M3), 0x80000000, "e4m3 negative zero")
    check(nbu.widen_fp8(0x7B, E5M2), fp32(57344.0), "e5m2 largest")
    check(nbu.widen_fp8(0x04, E5M2), fp32(2.0 ** -14), "e5m2 smallest normal")
    check(nbu.widen_fp8(0x01, E5M2), fp32(2.0 ** -16), "e5m2 subnormal step")
    check(nbu.widen_fp8(0xFC, E5M2), 0xFF800000, "e5m2 negative infinity")
    check(nbu.widen_fp8(0x7D, E5M2), CANONICAL_NAN, "e5m2 nan")


def test_fp8_round_trip():
    for fmt in (E4M3, E5M2):
        for code in range(256):
            word = nbu.widen_fp8(code, fmt)
            if (word >> 23) & 0xFF == 255:
                continue
            got, saturated = nbu.quantize(word, fmt)
            assert (got, saturated) == (code, False), "format %d code %02x gives %02x" % (fmt, code, got)


def test_bf16_widen():
    check(nbu.widen_bf16(0x3F80), 0x3F800000, "one")
    check(nbu.widen_bf16(0xC0A1), 0xC0A10000, "negative")
    check(nbu.widen_bf16(0x0001), 0x00000000, "subnormal")
    check(nbu.widen_bf16(0x807F), 0x80000000, "negative subnormal")
    check(nbu.widen_bf16(0xFF80), 0xFF800000, "negative infinity")
    check(mul(nbu.widen_bf16(0x7FC1), 0x3F800000), CANONICAL_NAN, "nan as operand")


def test_quantizer():
    def q(value, fmt):
        return nbu.quantize(fp32(value), fmt)

    # top of the range: round first, then test saturation
    assert q(464.0, E4M3) == (0x7E, False)
    assert q(-464.0, E4M3) == (0xFE, False)
    assert nbu.quantize(fp32(464.0) + 1, E4M3) == (0x7E, True)
    assert q(480.0, E4M3) == (0x7E, True)
    assert q(448.0, E4M3) == (0x7E, False)
    assert q(61440.0, E5M2) == (0x7B, True)
    assert q(-61440.0, E5M2) == (0xFB, True)
    assert nbu.quantize(fp32(61440.0) - 1, E5M2) == (0x7B, False)
    assert q(57344.0, E5M2) == (0x7B, False)

    # ties inside the normal range: 1.0625 lies between 1 and 1.125
    assert q(1.0625, E4M3) == (0x38, False)
    assert q(1.1875, E4M3) == (0x3A, False)
    assert q(1.125, E5M2) == (0x3C, False)
    assert q(1.375, E5M2) == (0x3E, False)

    # subnormal grid: half a step is a tie to zero, 1.5 steps a tie to 2 steps
    assert q(2.0 ** -10, E4M3) == (0x00, False)
    assert q(3 * 2.0 ** -10, E4M3) == (0x02, False)
    assert q(2.0 ** -10 * 1.0000001, E4M3) == (0x01, False)
    assert q(-(2.0 ** -17), E5M2) == (0x80, False)
    assert q(-(2.0 ** -17) * 1.0000001, E5M2) == (0x81, False)
    assert q(2.0 ** -6 - 2.0 ** -10, E4M3) == (0x08, False)

    # specials and zeros
    assert nbu.quantize(0x7F800000, E4M3) == (0x7E, True)
    assert nbu.quantize(0xFF800000, E5M2) == (0xFB, True)
    assert nbu.quantize(CANONICAL_NAN, E4M3) == (0x7F, False)
    assert nbu.quantize(CANONICAL_NAN, E5M2) == (0x7E, False)
    assert nbu.quantize(0x80000000, E4M3) == (0x80, False)
    assert nbu.quantize(0x00000000, E5M2) == (0x00, False)
    assert nbu.quantize(0x80800000, E4M3) == (0x80, False)


def test_scale_rule():
    one = nbu.ONE
    check(nbu.next_scale(fp32(0.5), E4M3, one), fp32(512.0), "0.5")
    check(nbu.next_scale(fp32(448.0), E4M3, one), fp32(1.0), "448")
    check(nbu.next_scale(fp32(449.0), E4M3, one), fp32(0.5), "449")
    check(nbu.next_scale(fp32(57344.0), E5M2, one), fp32(1.0), "57344")
    check(nbu.next_scale(fp32(57344.0) + 1, E5M2, one), fp32(0.5), "just above 57344")
    check(nbu.next_scale(0, E4M3, fp32(64.0)), fp32(64.0), "zero keeps")
    check(nbu.next_scale(0x7F800000, E4M3, one), fp32(2.0 ** -120), "infinity e4m3")
    check(nbu.next_scale(CANONICAL_NAN, E4M3, one), fp32(2.0 ** -120), "nan e4m3")
    check(nbu.next_scale(0x7F800000, E5M2, one), fp32(2.0 ** -113), "infinity e5m2")
    check(nbu.next_scale(CANONICAL_NAN, E5M2, one), fp32(2.0 ** -113), "nan e5m2")
    check(nbu.next_scale(0x01000000, E4M3, one), 0x7F000000, "2^-125 e4m3 clamps at 127")
    check(nbu.next_scale(0x03800000, E4M3, one), 0x7F000000, "2^-120 e4m3 clamps at 127")
    check(nbu.next_scale(0x04000000, E4M3, one), 0x7F000000, "2^-119 e4m3 is 2^127")
    check(nbu.next_scale(0x04800000, E4M3, one), 0x7E800000, "2^-118 e4m3 is 2^126")
    check(nbu.next_scale(0x07000000, E5M2, one), 0x7F000000, "2^-113 e5m2 clamps at 127")
    check(nbu.next_scale(0x07800000, E5M2, one), 0x7F000000, "2^-112 e5m2 is 2^127")
    check(nbu.next_scale(0x08000000, E5M2, one), 0x7E800000, "2^-111 e5m2 is 2^126")


def test_scale_register():
    check(nbu.scale_register(0x40000000), 0x40000000, "two")
    check(nbu.scale_register(0xC0123456), 0x40000000, "sign and mantissa dropped")
    check(nbu.scale_register(0x00000000), 0x00800000, "exponent 0 stored as 1")
    check(nbu.scale_register(0x7F800000), 0x7F000000, "exponent 255 stored as 254")


def test_reduction_order():
    # lane sums 1, 2^-24, 2^-24, 0: P0 = 1 + 2^-24 = 1 (tie to even), P1 = 2^-24 + 0,
    # and P0 + P1 = 1 (tie to even). Pairing the two 2^-24 first would give 1 + 2^-23.
    lane_sums = [0x3F800000, 0x33800000, 0x33800000, 0x00000000]
    check(nbu.combine_lane_sums(lane_sums), 0x3F800000, "partials by step parity")

    # the first lane sum of a partial is taken as it is, so -0 survives
    check(nbu.combine_lane_sums([0x80000000] * 4), 0x80000000, "negative zeros")

    # lanes: 4 values v0..v3 are summed as (v0 + v1) + (v2 + v3)
    values = [0x3F800000, 0x33800000, 0x33800000, 0x33800000]
    check(nbu.lane_sum(values), 0x3F800001, "lane sum tree")
    check(nbu.row_sum(values * 2, 4), 0x40000001, "two steps of four lanes")
    # one lane: P0 = 1 + 2^-24 = 1, P1 = 2^-24 + 2^-24 = 2^-23
    check(nbu.row_sum(values, 1), 0x3F800001, "one lane, four steps")
    check(nbu.row_sum(values, 2), 0x3F800001, "two lanes, two steps")


def realistic_row(seed):
    generator = random.Random(seed)
    x_codes = []
    dy_codes = []
    gamma = []
    for _ in range(256):
        x_codes.append(nbu.quantize(fp32(generator.gauss(1.0, 2.0)), E4M3)[0])
        dy_codes.append(nbu.quantize(fp32(generator.gauss(0.0, 1.0)), E5M2)[0])
        gamma.append(fp32(generator.gauss(1.0, 0.3)) >> 16)
    values = [real(nbu.widen_fp8(code, E4M3)) for code in x_codes]
    mean = sum(values) / len(values)
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values) + 1e-5)
    return x_codes, dy_codes, gamma, fp32(mean), fp32(1.0 / deviation)


def test_row_against_float64():
    x_codes, dy_codes, gamma, mean, rstd = realistic_row(7)
    result = nbu.compute_row(x_codes, dy_codes, gamma, mean, rstd, (E4M3, E5M2, E4M3), nbu.ONE)
    x = [real(nbu.widen_fp8(code, E4M3)) for code in x_codes]
    dy = [real(nbu.widen_fp8(code, E5M2)) for code in dy_codes]
    gm = [real(nbu.widen_bf16(half)) for half in gamma]
    count = len(x)
    xhat = [(value - real(mean)) * real(rstd) for value in x]
    g = [dy[j] * gm[j] for j in range(count)]
    s1 = sum(g)
    s2 = sum(g[j] * xhat[j] for j in range(count))
    scale = real(rstd) / 4096
    expected = [real(rstd) * g[j] - (xhat[j] * s2 * scale + s1 * scale) for j in range(count)]
    largest = max(abs(value) for value in expected)
    for j in range(count):
        assert abs(real(result.dx[j]) - expected[j]) <= 1e-5 * largest, "dx of column %d" % j
        assert abs(real(result.pw[j]) - dy[j] * xhat[j]) <= 1e-6 * (1 + abs(dy[j] * xhat[j]))
    assert abs(real(result.s1) - s1) <= 1e-5 * sum(abs(value) for value in g)


def beats_of_row(x_codes, dy_codes, mean, rstd, last, context):
    beats = [(mean | rstd << 32, nbu.BEAT_HEADER | last << 2 | context << 3)]
    for b in range(nbu.ROW_BEATS):
        word = 0
        for k in range(4):
            word |= x_codes[4 * b + k] << (16 * k) | dy_codes[4 * b + k] << (16 * k + 8)
        beats.append((word, nbu.BEAT_DATA))
    return beats


def load_gamma(model, gamma):
    for b in range(nbu.ROW_BEATS):
        word = 0
        for k in range(4):
            word |= gamma[4 * b + k] << (16 * k)
        model.beat(word, nbu.BEAT_GAMMA)


def test_block_tiles_and_history():
    model = nbu.NbuModel()
    assert model.read(nbu.ADDR_ID) == 0x4E425502
    load_gamma(model, [0x3F80] * nbu.ROW_LENGTH)
    model.write(nbu.ADDR_CTX_BASE + 8 * 5, 4)
    model.write(nbu.ADDR_CTX_BASE + 8 * 5 + 4, fp32(4.0))
    model.write(nbu.ADDR_IRQ_ENABLE, 1)

    # stray data and reserved beats before any header are discarded
    model.beat(0x1234, nbu.BEAT_DATA)
    model.beat(0x1234, 3)

    # one large tile, then small ones until the large entry leaves the history
    x_codes = [(0x30 + j % 16) for j in range(nbu.ROW_LENGTH)]
    large = [0x40 if j % 2 else 0xC0 for j in range(nbu.ROW_LENGTH)]
    small = [0x20 if j % 2 else 0xA0 for j in range(nbu.ROW_LENGTH)]
    for tile in range(17):
        dy_codes = large if tile == 0 else small
        for word, user in beats_of_row(x_codes, dy_codes, fp32(0.25), nbu.ONE, 1, 5):
            model.beat(word, user)
    assert len(model.tiles) == 17 and len(model.dx_beats) == 17 * 1024 and len(model.dw_beats) == 17 * 4096
    scales = [record.next_scale for record in model.tiles]
    assert len(set(scales[:16])) == 1, "scale held while the large entry is in the history"
    assert real(scales[16]) > real(scales[15]), "scale rises once the large entry is overwritten"
    assert model.tiles[0].applied_scale == fp32(4.0)
    assert model.tiles[1].applied_scale == scales[0]
    assert model.read(nbu.ADDR_LAST_CONTEXT) == 5
    assert model.read(nbu.ADDR_LAST_SCALE) == model.tiles[16].applied_scale
    assert model.read(nbu.ADDR_CTX_BASE + 8 * 5 + 4) == scales[16]
    assert model.read(nbu.ADDR_STATUS) & 1 and model.irq
    model.write(nbu.ADDR_STATUS, 1)
    assert model.read(nbu.ADDR_STATUS) & 1 == 0 and not model.irq

    # a single-row tile drains pw and df, with tlast on the last beat of each stream
    assert model.dw_beats[-1][1] == 1 and model.dx_beats[-1][1] == 1
    assert model.dw_beats[1][0] >> 32 == nbu.widen_fp8(large[1], E4M3)

    # a core reset restores the register reset values and keeps the gamma store
    model.reset()
    assert model.read(nbu.ADDR_LAST_SCALE) == nbu.ONE
    assert model.read(nbu.ADDR_CTX_BASE + 8 * 5 + 4) == nbu.ONE
    assert model.read(nbu.ADDR_IRQ_ENABLE) == 1
    assert model.gamma[0] == 0x3F80
    model.control_reset()
    assert model.read(nbu.ADDR_IRQ_ENABLE) == 0



def overflow_tile(model, x_code, dy_codes, rstd, context):
    for word, user in beats_of_row([x_code] * nbu.ROW_LENGTH, dy_codes, nbu.widen_fp8(x_code, E4M3), rstd, 1,
                                   context):
        model.beat(word, user)


def test_b1_amax_and_status():
    # gamma 2^127 in columns 0 and 4 with dy of 1.75 and -1.75: g is finite, t1 = rstd * g is not,
    # and the two cancel in S1; x is the mean everywhere, so xhat is zero
    gamma = [0x3F80] * nbu.ROW_LENGTH
    gamma[0] = gamma[4] = 0x7F00
    dy_codes = [0x28 if j % 2 else 0xA8 for j in range(nbu.ROW_LENGTH)]
    dy_codes[0] = 0x3E
    dy_codes[4] = 0xBE
    dy_codes[1] = 0x38
    rstd = fp32(1.5)
    results = {}
    for b1 in (False, True):
        model = nbu.NbuModel(b1=b1)
        load_gamma(model, gamma)
        model.write(nbu.ADDR_CTX_BASE + 8 * 3 + 4, fp32(16.0))
        overflow_tile(model, 0x38, dy_codes, rstd, 3)
        results[b1] = model
    dx = results[False].row_dx[0]
    check(dx[0], nbu.INFINITY, "dx of column 0")
    check(dx[4], nbu.INFINITY | nbu.SIGN, "dx of column 4")
    assert all(nbu.is_finite(value) for j, value in enumerate(dx) if j not in (0, 4))
    assert results[True].row_dx[0] == dx and results[True].dx_beats == results[False].dx_beats
    largest = max(value & 0x7FFFFFFF for j, value in enumerate(dx) if j not in (0, 4))
    check(largest, dx[1] & 0x7FFFFFFF, "largest finite dx beside the infinity")

    # A0: the amax is infinite and the next scale is the tiny one
    a0 = results[False].tiles[0]
    check(a0.amax, nbu.INFINITY, "A0 amax")
    check(a0.next_scale, fp32(2.0 ** -120), "A0 next scale")
    assert a0.saturated and a0.flags == 1

    # B1: the amax is the largest finite dx, and NONFINITE is set
    b1 = results[True].tiles[0]
    check(b1.amax, largest, "B1 amax")
    check(b1.next_scale, nbu.next_scale(largest, E4M3, fp32(16.0)), "B1 next scale")
    assert b1.flags == 3

    # STATUS and the interrupt
    for model in results.values():
        model.write(nbu.ADDR_IRQ_ENABLE, 2)
        model.write(nbu.ADDR_STATUS, 3)
    assert results[False].read(nbu.ADDR_STATUS) == 0 and not results[False].irq
    assert results[True].read(nbu.ADDR_STATUS) == 4 and results[True].irq
    results[True].write(nbu.ADDR_IRQ_ENABLE, 1)
    assert not results[True].irq, "NONFINITE raises the interrupt under enable bit 1 only"
    results[True].write(nbu.ADDR_IRQ_ENABLE, 3)
    assert results[True].irq
    results[True].write(nbu.ADDR_STATUS, 4)
    assert results[True].read(nbu.ADDR_STATUS) == 0 and not results[True].irq
    overflow_tile(results[True], 0x38, dy_codes, rstd, 3)
    assert results[True].read(nbu.ADDR_STATUS) == 7
    results[True].control_reset()
    assert results[True].read(nbu.ADDR_STATUS) == 7, "a control reset keeps NONFINITE"
    results[True].reset()
    assert results[True].read(nbu.ADDR_STATUS) == 0, "a core reset clears NONFINITE"


def test_b1_all_nonfinite():
    # an E4M3 NaN x makes S2 and every dx NaN; nothing saturates
    gamma = [0x3F80] * nbu.ROW_LENGTH
    x_codes = [0x30 + j % 16 for j in range(nbu.ROW_LENGTH)]
    x_codes[77] = 0x7F
    dy_codes = [0x28 if j % 3 else 0xA8 for j in range(nbu.ROW_LENGTH)]
    for b1, amax, scale in ((False, CANONICAL_NAN, fp32(2.0 ** -120)), (True, 0, fp32(8.0))):
        model = nbu.NbuModel(b1=b1)
        load_gamma(model, gamma)
        model.write(nbu.ADDR_CTX_BASE + 8 * 9 + 4, fp32(8.0))
        for word, user in beats_of_row(x_codes, dy_codes, fp32(0.5), nbu.ONE, 1, 9):
            model.beat(word, user)
        record = model.tiles[0]
        assert all(nbu.is_nan(value) for value in model.row_dx[0])
        check(record.amax, amax, "amax")
        check(record.next_scale, scale, "next scale")
        assert not record.saturated
        check(model.read(nbu.ADDR_STATUS), 5 if b1 else 1, "STATUS")

    # the same row after a finite tile keeps that tile's scale in B1
    model = nbu.NbuModel(b1=True)
    load_gamma(model, gamma)
    finite = list(x_codes)
    finite[77] = 0x30
    for codes in (finite, x_codes):
        for word, user in beats_of_row(codes, dy_codes, fp32(0.5), nbu.ONE, 1, 9):
            model.beat(word, user)
    first, second = model.tiles
    assert first.next_scale != nbu.ONE
    check(second.applied_scale, first.next_scale, "applied scale")
    check(second.next_scale, first.next_scale, "scale kept by the all-NaN tile")


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            print("pass %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
