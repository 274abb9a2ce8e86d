#!/usr/bin/env python3
"""usage: c0_design.py --design FILE --root DIR --sdc FUNC.sdc --config FLOW.mk

Rewrites the copied design.json in place for the C0 copy: file paths into
DIR, the C0 clock periods, and C0's constraints and flow settings.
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

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != set(PERIODS):
        raise SystemExit(f"c0_design: clocks {sorted(clocks)} are not {sorted(PERIODS)}")
    for port, period in PERIODS.items():
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period

    design["flow"]["config"] = options.config
    design["flow"]["sdc"] = [options.sdc]

    with open(options.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
