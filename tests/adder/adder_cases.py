"""usage: adder_cases.py DIRECTED OUT [--random N] [--seed S] [--coverage FILE]"""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import nbu_model  # noqa: E402

SIGN = 0x80000000

# classes that the directed list alone must reach
REQUIRED = (
    ["tie_even_down_add", "tie_even_up_add", "tie_even_down_sub", "tie_even_up_sub"]
    + [f"grs_{g}{r}{s}_lsb{lsb}_{op}" for op in ("add", "sub") for lsb in (0, 1)
       for g in (0, 1) for r in (0, 1) for s in (0, 1)]
    + [f"sticky_decides_d{d}_add" for d in range(3, 25)]
    + [f"sticky_decides_d{d}_sub" for d in range(3, 26)]
    + ["carry_out_add", "carry_out_sub", "overflow_by_rounding", "overflow_exact"]
    + ["cancel_exact_positive_first", "cancel_exact_negative_first"]
    + [f"zero_signs_{a}{b}" for a in "pn" for b in "pn"]
    + [f"near_d0_shift_{k}" for k in range(1, 24)]
    + [f"near_d1_shift_{k}" for k in range(1, 25)]
    + [f"diff_{d}_{op}" for d in ("0", "1", "2", "24", "25", "26", "27", "over27") for op in ("add", "sub")]
    + ["flushed_positive", "flushed_negative", "smallest_normal_result"]
    + ["subnormal_a", "subnormal_b", "subnormal_both", "subnormal_with_zero", "subnormal_and_special"]
    + ["nan_a", "nan_b", "nan_both", "nan_signaling", "nan_negative", "nan_with_infinity"]
    + ["infinity_same_sign", "infinity_opposite_sign", "infinity_and_finite", "infinity_and_zero"]
)


def fields(word):
    return word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF


def rounded(magnitude):
    shift = max(magnitude.bit_length() - 24, 0)
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = (1 << shift) >> 1
    if rest > half or (rest == half and shift and kept & 1):
        kept += 1
    return kept << shift


def classify(a, b):
    sign_a, exp_a, frac_a = fields(a)
    sign_b, exp_b, frac_b = fields(b)
    found = set()

    # specials
    nan_a = exp_a == 255 and frac_a != 0
    nan_b = exp_b == 255 and frac_b != 0
    if nan_a or nan_b:
        found.add("nan_both" if nan_a and nan_b else "nan_a" if nan_a else "nan_b")
        for word, nan in ((a, nan_a), (b, nan_b)):
            if nan and not word & 0x400000:
                found.add("nan_signaling")
            if nan and word & SIGN:
                found.add("nan_negative")
        if (exp_a == 255 and not nan_a) or (exp_b == 255 and not nan_b):
            found.add("nan_with_infinity")
        return found
    if exp_a == 255 or exp_b == 255:
        if exp_a == 255 and exp_b == 255:
            found.add("infinity_same_sign" if sign_a == sign_b else "infinity_opposite_sign")
        elif exp_a == 0 or exp_b == 0:
            found.add("infinity_and_zero")
        else:
            found.add("infinity_and_finite")
        if (exp_a == 0 and frac_a) or (exp_b == 0 and frac_b):
            found.add("subnormal_and_special")
        return found

    # exponent-0 operands
    if exp_a == 0 or exp_b == 0:
        if exp_a == 0 and exp_b == 0:
            found.add("zero_signs_" + "pn"[sign_a] + "pn"[sign_b])
            if frac_a and frac_b:
                found.add("subnormal_both")
            elif frac_a or frac_b:
                found.add("subnormal_with_zero")
        elif exp_a == 0 and frac_a:
            found.add("subnormal_a")
        elif exp_b == 0 and frac_b:
            found.add("subnormal_b")
        return found

    # exact sum as total * 2**exponent
    op = "sub" if sign_a != sign_b else "add"
    diff = abs(exp_a - exp_b)
    found.add(f"diff_{diff if diff in (0, 1, 2, 24, 25, 26, 27) else 'over27' if diff > 27 else 'mid'}_{op}")
    mant_a = (frac_a | 0x800000) * (-1 if sign_a else 1)
    mant_b = (frac_b | 0x800000) * (-1 if sign_b else 1)
    low = min(exp_a, exp_b)
    total = (mant_a << (exp_a - low)) + (mant_b << (exp_b - low))
    exponent = low - 150
    if total == 0:
        found.add("cancel_exact_negative_first" if sign_a else "cancel_exact_positive_first")
        return found
    magnitude = abs(total)
    width = magnitude.bit_length()

    # near path cancellation, counted from the larger operand's leading bit
    drop = (max(exp_a, exp_b) - 150 + 23) - (exponent + width - 1)
    if op == "sub" and diff <= 1 and drop > 0:
        found.add(f"near_d{diff}_shift_{drop}")

    # guard, round and sticky below the 24 kept bits
    shift = max(width - 24, 0)
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    guard = (rest >> (shift - 1)) & 1 if shift >= 1 else 0
    round_bit = (rest >> (shift - 2)) & 1 if shift >= 2 else 0
    sticky = int(shift >= 3 and rest & ((1 << (shift - 2)) - 1) != 0)
    found.add(f"grs_{guard}{round_bit}{sticky}_lsb{kept & 1}_{op}")
    if guard and not round_bit and not sticky:
        found.add(f"tie_even_{'up' if kept & 1 else 'down'}_{op}")

    # the smaller operand's last bit, two or more places below the guard bit, decides the rounding
    small_word = b if (a & 0x7FFFFFFF) >= (b & 0x7FFFFFFF) else a
    if shift >= 3 and small_word & 1:
        cleared = abs(total - (-1 if small_word & SIGN else 1))
        if rounded(cleared) != rounded(magnitude) and diff >= 3:
            found.add(f"sticky_decides_d{diff}_{op}")

    up = guard and (round_bit or sticky or kept & 1)
    carry = up and kept + 1 == 1 << 24
    if carry:
        found.add(f"carry_out_{op}")

    # range of the result, with the model's unbounded exponent
    biased_before = exponent + width - 24 + 150
    biased = biased_before + (1 if carry else 0)
    if biased > 254:
        found.add("overflow_by_rounding" if biased_before <= 254 else "overflow_exact")
    elif biased < 1:
        found.add("flushed_negative" if total < 0 else "flushed_positive")
    elif biased == 1 and op == "sub":
        found.add("smallest_normal_result")
    return found


def read_directed(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if len(text) != 3:
            raise SystemExit(f"{path}:{number}: expected a, b and a label")
        try:
            a, b = (int(word, 16) for word in text[:2])
        except ValueError:
            raise SystemExit(f"{path}:{number}: operands are not hex words")
        if not (0 <= a < 1 << 32 and 0 <= b < 1 << 32):
            raise SystemExit(f"{path}:{number}: operand wider than 32 bits")
        cases.append((a, b, text[2]))
    return cases


def random_word(generator, exponent):
    fraction = generator.getrandbits(23)
    style = generator.random()
    if style < 0.15:
        fraction &= ~((1 << generator.randrange(24)) - 1)
    elif style < 0.25:
        fraction |= (1 << generator.randrange(24)) - 1
    return (generator.getrandbits(1) << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def random_pair(generator):
    roll = generator.random()
    if roll < 0.1:
        exponent = generator.choice([1, 2, 3, 24, 25, 26, 230, 252, 253, 254])
    else:
        exponent = generator.randrange(1, 255)
    a = random_word(generator, exponent)

    # close exponents mostly, so the near path and short shifts dominate
    roll = generator.random()
    if roll < 0.3:
        delta = 0
    elif roll < 0.6:
        delta = generator.choice([-1, 1])
    elif roll < 0.75:
        delta = generator.choice([-3, -2, 2, 3])
    elif roll < 0.95:
        delta = generator.choice([-1, 1]) * generator.randrange(4, 28)
    else:
        delta = generator.choice([-1, 1]) * generator.randrange(28, 60)
    b = random_word(generator, min(max(exponent + delta, 1), 254))

    # near cancellation: b shares a's leading fraction bits
    roll = generator.random()
    if roll < 0.2:
        keep = generator.randrange(1, 24)
        mask = 0x7FFFFF & ~((1 << (23 - keep)) - 1)
        b = (b & ~mask) | (a & mask)

    # near cancellation across a binade: a just above 2^e, b just below
    elif roll < 0.3 and exponent > 1:
        a = (a & 0xFF800000) | generator.getrandbits(generator.randrange(24))
        b = ((a & 0xFF800000) ^ SIGN) - (1 << 23) + (0x7FFFFF ^ generator.getrandbits(generator.randrange(24)))

    # a near the top of its binade, so rounding carries out
    elif roll < 0.35:
        a |= 0x7FFFFF ^ generator.getrandbits(generator.randrange(8))
        b = (b & 0x807FFFFF) | (max(exponent - generator.randrange(20, 28), 1) << 23)

    if generator.random() < 0.02:
        b = (b & 0x807FFFFF) | (generator.choice([0, 255]) << 23)
    if generator.random() < 0.01:
        a = (a & 0x807FFFFF) | (generator.choice([0, 255]) << 23)
    if generator.random() < 0.5:
        a, b = b, a
    return a, b


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directed")
    parser.add_argument("out")
    parser.add_argument("--random", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--coverage")
    options = parser.parse_args()

    directed = read_directed(options.directed)
    generator = random.Random(options.seed)
    cases = directed + [(*random_pair(generator), "random") for _ in range(options.random)]

    # directed coverage
    reached = Counter()
    for a, b, label in directed:
        reached.update(classify(a, b))
    random_reached = Counter()
    for a, b, label in cases[len(directed):]:
        random_reached.update(classify(a, b))
    missing = [name for name in REQUIRED if not reached[name]]
    if options.coverage:
        with open(options.coverage, "w") as report:
            for name in sorted(set(REQUIRED) | set(reached) | set(random_reached)):
                required = "required" if name in REQUIRED else ""
                report.write(f"{name:32} {reached[name]:6} {random_reached[name]:6} {required}\n")

    with open(options.out, "w") as out:
        for a, b, label in cases:
            out.write(f"{a:08x} {b:08x} {nbu_model.add(a, b):08x} {label}\n")
    print(f"{len(directed)} directed, {options.random} random, "
          f"{len(REQUIRED) - len(missing)} of {len(REQUIRED)} classes")
    if missing:
        print("directed list misses: " + " ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
