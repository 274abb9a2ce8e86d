#!/usr/bin/env python3
"""usage: band_map.py --def PLACED.def [--bin UM] [--band-top UM]

A map of a placed DEF in bins: the cell density of each bin (cells over the
bin's area, macros counted as full), and the unit that most of its flops
belong to (flop names keep the unit; combinational cells do not). Below it,
each unit's flop centroid and spread, and the density of the band under the
macro row by columns. Prints text only.
"""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

UNIT_LETTERS = {"g_lane[0]": "L", "g_lane[1]": "l", "u_row_reduce": "R", "u_row_in": "I", "u_seq": "S",
                "u_quant": "Q", "u_scale": "C", "u_grad_acc": "A", "u_dx_out": "X", "u_dw_out": "W",
                "u_ctl_regs": "K", "u_gamma_buf": "G", "u_row_buf": "B", "spare": "*"}


def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--band-top", type=float, help="top of the logic band in um, for the column table")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    options = parser.parse_args()
    sizes = lef_sizes(options.lef_dir)
    text = open(options.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    columns = int(math.ceil(die[2] / options.bin))
    rows = int(math.ceil(die[3] / options.bin))
    area = defaultdict(float)
    flops = defaultdict(Counter)
    where = defaultdict(list)
    unread = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
        name, master, _, x, y, orient = match.groups()
        if master not in sizes:
            unread += 1
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        # spread the cell's area over the bins it covers
        for i in range(int(x0 // options.bin), int(min(x0 + width, die[2] - 1e-6) // options.bin) + 1):
            for j in range(int(y0 // options.bin), int(min(y0 + height, die[3] - 1e-6) // options.bin) + 1):
                bx0, by0 = i * options.bin, j * options.bin
                overlap = (max(0.0, min(x0 + width, bx0 + options.bin) - max(x0, bx0))
                           * max(0.0, min(y0 + height, by0 + options.bin) - max(y0, by0)))
                area[(i, j)] += overlap
        clean = name.replace("\\", "")
        if master.startswith(("SDF", "DFF")):
            unit = "spare" if clean.startswith("spare_") else clean.split(".")[0]
            flops[(int((x0 + width / 2) // options.bin), int((y0 + height / 2) // options.bin))][unit] += 1
            where[unit].append((x0 + width / 2, y0 + height / 2))
    if unread:
        print(f"band_map: {unread} components of unknown masters", file=sys.stderr)
        return 1
    print(f"density in tenths (# full, . empty) and the unit of most flops, bins of {options.bin:g} um, north up")
    for j in reversed(range(rows)):
        line_density = []
        line_unit = []
        for i in range(columns):
            share = area[(i, j)] / (options.bin * options.bin)
            line_density.append("#" if share >= 0.95 else "." if share < 0.05 else str(int(share * 10)))
            unit = flops[(i, j)].most_common(1)
            line_unit.append(UNIT_LETTERS.get(unit[0][0], "?") if unit else " ")
        print(f"{j * options.bin:6.0f} {''.join(line_density)}   {''.join(line_unit)}")
    print("units: " + ", ".join(f"{letter} {unit}" for unit, letter in UNIT_LETTERS.items()))
    for unit, points in sorted(where.items(), key=lambda item: sum(p[0] for p in item[1]) / len(item[1])):
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        print(f"{unit:14s} {len(points):5d} flops, x {xs[len(xs) // 10]:6.1f} .. {xs[len(xs) * 9 // 10]:6.1f}"
              f" (median {xs[len(xs) // 2]:6.1f}), y {ys[len(ys) // 10]:5.1f} .. {ys[len(ys) * 9 // 10]:5.1f}")
    if options.band_top:
        top_bin = int(options.band_top // options.bin)
        print(f"band density by column (bins under y = {top_bin * options.bin:g} um):")
        print(" ".join(f"{i * options.bin:.0f}:{sum(area[(i, j)] for j in range(top_bin)) / (options.bin * options.bin * top_bin):.2f}"
                       for i in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
