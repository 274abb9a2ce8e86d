#!/usr/bin/env python3
"""Copy a netlist with one macro's clk pin moved onto the clk port net, as
if the macro were wired past its clock gate."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))

from macro_clock_count import MACROS, Failure, read_macros
from scan_shift import MEMORY_SETS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--macro", help="instance name, the netlist's first macro if not given")
    parser.add_argument("--memories", choices=sorted(MEMORY_SETS), help="the memory cells, A0's if not given")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    try:
        macros, end = read_macros(text, MEMORY_SETS[arguments.memories] if arguments.memories else MACROS)
    except Failure as failure:
        print(f"past gate: {arguments.netlist}: {failure}")
        return 1
    chosen = [macro for macro in macros if arguments.macro in (None, macro.name)]
    if not chosen:
        print(f"past gate: no macro {arguments.macro} in {arguments.netlist}")
        return 1
    macro = chosen[0]
    net, start, stop = macro.pins["clk"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write(text[:start] + "clk " + text[stop:])
    print(f"past gate: {macro.name} clk moved from {net.strip()} to clk, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
