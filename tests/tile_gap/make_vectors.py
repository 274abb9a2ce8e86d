#!/usr/bin/env python3
import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import nbu_model as nbu  # noqa: E402

# single-row tiles: (core reset before the tile, context, CTX_FORMAT written before it)
# Every tile's format differs from the one before it, so a tile that keeps the
# previous tile's formats (or 0 after a reset) gives other dx beats. The
# changes include one of the x bit alone, the dy bit alone and the dx bit alone.
TILES = (
    (False, 3, 5),
    (False, 4, 2),
    (False, 3, 7),
    (False, 4, 3),
    (False, 3, 1),
    (False, 4, 0),
    (False, 3, 6),
    (False, 4, 4),
    (True, 3, 2),
)


def fp8_code(rng):
    # magnitudes 0x20 to 0x57 are finite in E4M3 (0.125 to 15) and in E5M2 (2^-7 to 112)
    return rng.randrange(0x20, 0x58) | (0x80 if rng.random() < 0.5 else 0)


def header_words(rng):
    # mean within 2^-7 to 2^-3 of either sign, rstd from 0.5 to 2
    mean = (rng.randrange(2) << 31) | (rng.randrange(120, 124) << 23) | rng.randrange(1 << 23)
    rstd = (rng.randrange(126, 128) << 23) | rng.randrange(1 << 23)
    return mean, rstd


def row_beats(x_codes, dy_codes):
    beats = []
    for b in range(nbu.ROW_BEATS):
        word = 0
        for k in range(4):
            column = 4 * b + k
            word |= x_codes[column] << (16 * k) | dy_codes[column] << (16 * k + 8)
        beats.append(word)
    return beats


def dx_words(codes):
    return [codes[4 * b] | codes[4 * b + 1] << 8 | codes[4 * b + 2] << 16 | codes[4 * b + 3] << 24
            for b in range(nbu.ROW_BEATS)]


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected beats of the tile gap test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    model = nbu.NbuModel(arguments.lanes)

    # gamma from 0.5 to 2, BF16
    gamma = [(rng.randrange(126, 128) << 7) | rng.randrange(128) for _ in range(nbu.ROW_LENGTH)]
    for b in range(nbu.ROW_BEATS):
        word = 0
        for k in range(4):
            word |= gamma[4 * b + k] << (16 * k)
        model.beat(word, nbu.BEAT_GAMMA)

    tile_lines = []
    row_lines = []
    dx_lines = []
    dx_wrong_lines = []
    dw_lines = []
    dw_wrong_lines = []
    last_format = 0
    failures = []
    for index, (reset_before, context, written) in enumerate(TILES):
        if reset_before:
            model.reset()
            last_format = 0
        model.write(nbu.ADDR_CTX_BASE + 8 * context, written)

        x_codes = [fp8_code(rng) for _ in range(nbu.ROW_LENGTH)]
        dy_codes = [fp8_code(rng) for _ in range(nbu.ROW_LENGTH)]
        mean, rstd = header_words(rng)
        header_user = nbu.BEAT_HEADER | 1 << 2 | context << 3
        data = row_beats(x_codes, dy_codes)

        dx_start = len(model.dx_beats)
        dw_start = len(model.dw_beats)
        model.beat(mean | rstd << 32, header_user)
        for word in data:
            model.beat(word, nbu.BEAT_DATA)
        record = model.tiles[-1]
        dx = [word for word, _ in model.dx_beats[dx_start:]]
        dw = [word for word, _ in model.dw_beats[dw_start:]]
        if len(model.tiles) != index + 1 or len(dx) != nbu.ROW_BEATS or len(dw) != nbu.ROW_LENGTH:
            failures.append("tile %d: the model gave %d dx and %d dw beats" % (index, len(dx), len(dw)))

        # the same row in each other format, with the tile's scale; the previous tile's format (0 after a
        # reset) is the one that a tile keeping the formats of the register would run in
        wrong = last_format
        changed = {}
        for other in range(8):
            result = nbu.compute_row(x_codes, dy_codes, model.gamma, mean, rstd, nbu.formats_of(other),
                                     record.applied_scale, arguments.lanes)
            other_dx = dx_words(result.codes)
            other_dw = [result.pw[j] | result.df[j] << 32 for j in range(nbu.ROW_LENGTH)]
            if other == written:
                # the model's own row, computed alone, must give its beats
                if other_dx != dx or other_dw != dw:
                    failures.append("tile %d: the row computed alone differs from the block model" % index)
                continue
            changed[other] = sum(1 for a, b in zip(dx, other_dx) if a != b)
            if other == wrong:
                dx_wrong = other_dx
                dw_wrong = other_dw
        dx_differ = changed[wrong]
        dw_differ = sum(1 for a, b in zip(dw, dw_wrong) if a != b)
        fewest = min(changed.values())
        print("tile %d: context %d, format %d, previous format %d, scale %08x, next scale %08x, "
              "saturated %d, beats that the previous format changes: dx %d, dw %d; "
              "every other format changes at least %d dx beats"
              % (index, context, written, wrong, record.applied_scale, record.next_scale,
                 1 if record.saturated else 0, dx_differ, dw_differ, fewest))
        if wrong == written or fewest == 0:
            failures.append("tile %d: another format gives the same dx beats" % index)

        tile_lines.append("%02x%02x%02x%02x%02x%08x%08x" % (1 if reset_before else 0, context, written, wrong,
                                                          record.flags, record.applied_scale,
                                                          record.next_scale))
        row_lines.append("%02x%016x" % (header_user, mean | rstd << 32))
        row_lines += ["%02x%016x" % (nbu.BEAT_DATA, word) for word in data]
        dx_lines += ["%08x" % word for word in dx]
        dx_wrong_lines += ["%08x" % word for word in dx_wrong]
        dw_lines += ["%016x" % word for word in dw]
        dw_wrong_lines += ["%016x" % word for word in dw_wrong]
        last_format = written

    if failures:
        for failure in failures:
            print("make_vectors: " + failure, file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    write_lines(arguments.out, "meta.hex", ["%08x" % arguments.lanes, "%08x" % len(TILES)])
    write_lines(arguments.out, "gamma.hex",
                ["%016x" % sum(gamma[4 * b + k] << (16 * k) for k in range(4)) for b in range(nbu.ROW_BEATS)])
    write_lines(arguments.out, "tiles.hex", tile_lines)
    write_lines(arguments.out, "rows.hex", row_lines)
    write_lines(arguments.out, "dx.hex", dx_lines)
    write_lines(arguments.out, "dx_wrong.hex", dx_wrong_lines)
    write_lines(arguments.out, "dw.hex", dw_lines)
    write_lines(arguments.out, "dw_wrong.hex", dw_wrong_lines)
    print("make_vectors: %d tiles written to %s" % (len(TILES), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
