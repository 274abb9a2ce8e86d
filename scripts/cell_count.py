#!/usr/bin/env python3
"""Count the cells of a flat gate netlist or DEF by unit and kind.

The unit is the first level of the instance name (u_lane_0 of
u_lane_0.u_mul.x), or top for cells of the top module itself.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

KINDS = ("logic", "buffers", "flops", "clock gates", "ties", "macros", "physical")


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macros"
    name = cell.split("_ASAP7")[0]
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", name):
        return "flops"
    if name.startswith("ICG"):
        return "clock gates"
    if re.match(r"(BUF|INV|HB|CKINV)", name):
        return "buffers"
    if name.startswith("TIE"):
        return "ties"
    if re.match(r"(TAPCELL|FILLER|DECAP)", name):
        return "physical"
    return "logic"


def unit_of(instance):
    instance = instance.lstrip("\\")
    if instance.startswith("spare_"):
        return "spares"
    if "." in instance:
        return instance.split(".", 1)[0]
    if "/" in instance:
        return instance.split("/", 1)[0]
    return "top"


def verilog_cells(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for match in pattern.finditer(text):
        cell, instance = match.groups()
        if cell not in skip:
            yield cell, instance


def def_cells(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside and line.lstrip().startswith("-"):
            words = line.split()
            yield words[2], words[1].replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a flat gate netlist (.v) or a DEF")
    arguments = parser.parse_args()
    reader = def_cells if arguments.netlist.endswith(".def") else verilog_cells

    counts = defaultdict(Counter)
    for cell, instance in reader(arguments.netlist):
        counts[unit_of(instance)][kind_of(cell)] += 1
    if not counts:
        sys.exit(f"no cells in {arguments.netlist}")

    header = ["unit"] + list(KINDS) + ["cells"]
    rows = []
    total = Counter()
    for unit in sorted(counts):
        total.update(counts[unit])
        cells = sum(counts[unit][kind] for kind in KINDS if kind not in ("macros", "physical"))
        rows.append([unit] + [counts[unit][kind] for kind in KINDS] + [cells])
    cells = sum(total[kind] for kind in KINDS if kind not in ("macros", "physical"))
    rows.append(["total"] + [total[kind] for kind in KINDS] + [cells])

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print("cells counts logic, buffers, flops, clock gates and ties; macros and physical cells are apart")


if __name__ == "__main__":
    main()
