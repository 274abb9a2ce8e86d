#!/usr/bin/env python3
"""usage: c0_design.py --design FILE --root DIR --sdc FUNC.sdc --config FLOW.mk [--periods clk=NS,clk_ctl=NS] [--macros A,B,C]

Rewrites the copied design.json in place for a patched copy (C0, D0): file
paths into DIR, the clock periods (C0's unless given), and the copy's
constraints and flow settings, and its memories if --macros names them (F0).
"""

import argparse
import glob
import json
import os

PERIODS = {"clk": 0.83333, "clk_ctl": 1.66667}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--periods", default=",".join(f"{port}={period}" for port, period in PERIODS.items()))
    parser.add_argument("--macros", default="")
    options = parser.parse_args()

    with open(options.design) as stream:
        design = json.load(stream)

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{options.root}/{path}"
        return path

    # a C0 change may add a module, so the list is the copy's RTL folder
    design["files"] = sorted(glob.glob(os.path.join(options.root, "rtl", "*.sv")))
    if not design["files"]:
        raise SystemExit(f"c0_design: no RTL in {options.root}/rtl")
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    periods = {}
    for item in options.periods.split(","):
        port, _, period = item.partition("=")
        periods[port] = float(period)
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != set(periods):
        raise SystemExit(f"c0_design: clocks {sorted(clocks)} are not {sorted(periods)}")
    for port, period in periods.items():
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period

    if options.macros:
        design["macros"] = options.macros.split(",")

    design["flow"]["config"] = options.config
    design["flow"]["sdc"] = [options.sdc]

    with open(options.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
