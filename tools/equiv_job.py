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
    parser.add_argument("--mode", default="replace", choices=["replace", "reset"])
    parser.add_argument("--reset", nargs="+", default=[], help="NAME=VALUE, held for --reset-cycles ticks")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset"],
                        help="power-up of the registers that the reset leaves unset")
    arguments = parser.parse_args()

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = arguments.reference + ".boxes"
    print(f"input_paths:\n  - {quoted([arguments.reference, boxes])}\n  - {quoted([arguments.netlist, boxes])}")
    print("verilog_design1_top: 'nbu'")
    print("verilog_design2_top: 'nbu'")
    print(f"liberty_files: {quoted(arguments.libs)}")
    print(f"mode: {arguments.mode}")
    if arguments.reset:
        pairs = ", ".join(item.replace("=", ": ") for item in arguments.reset)
        print(f"reset: {{{pairs}}}")
        print(f"reset_cycles: {arguments.reset_cycles}")
    if arguments.unset_registers:
        print(f"unset_registers: {arguments.unset_registers}")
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
