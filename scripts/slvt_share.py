#!/usr/bin/env python3
"""Clock tree buffers, ties and spares count in the share; macros and
physical-only cells, which have no threshold choice, do not.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

SLVT_LIMIT = 32.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    def fail(message):
        print(f"slvt share: FAIL {arguments.def_file}: {message}")
        sys.exit(1)

    if not os.path.isfile(arguments.def_file):
        fail("no such file")
    components = read_def(arguments.def_file)["components"]
    if not components:
        fail("no components")
    sizes = read_lef_sizes(os.path.join(arguments.lef_dir, name) for name in os.listdir(arguments.lef_dir)
                           if name.endswith(".lef") and "tech" not in name)

    counts = Counter()
    areas = Counter()
    for name, item in components.items():
        master = item["master"]
        if master.startswith("fakeram") or master.startswith(PHYSICAL):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            fail(f"{name} is of {master}, which has no threshold flavour")
        if master not in sizes:
            fail(f"no LEF size of {master}")
        counts[flavour.group(1)] += 1
        areas[flavour.group(1)] += math.prod(sizes[master])

    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    area_share = 100.0 * areas["SL"] / sum(areas.values())
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"slvt share: {verdict} {arguments.def_file}: {counts['SL']} SLVT of {cells} standard cells, "
          f"{share:.2f}% against at most {SLVT_LIMIT:g}% (LVT {counts['L']}, RVT {counts['R']}; "
          f"SLVT {area_share:.2f}% of their area)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
