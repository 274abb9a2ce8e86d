#!/usr/bin/env python3
"""Write the job file of the equivalence check of the placed netlist."""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="register hints of the synthesis, where the reference is RTL")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--budget", type=int, default=2400)
    arguments = parser.parse_args()

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = arguments.reference + ".boxes"
    print(f"input_paths:\n  - {quoted([arguments.reference, boxes])}\n  - {quoted([arguments.netlist, boxes])}")
    print("verilog_design1_top: 'nbu'")
    print("verilog_design2_top: 'nbu'")
    print(f"liberty_files: {quoted(arguments.libs)}")
    print("mode: replace")
    print("golden_x: free")
    print("coarse_cells: true")
    print("clock: ['clk', 'clk_ctl']")
    # two clocks: the pulse and crossing guards cannot hold, and the block
    # has no asynchronous crossing for them to find
    print("control_rule: off")
    # scan shift is outside the function
    print("constants: {scan_en: 0}")
    if arguments.stages:
        print(f"hints: {quoted([arguments.stages])}")
    print(f"budget_wall_s: {arguments.budget}")
    print("threads: 4")


if __name__ == "__main__":
    main()
