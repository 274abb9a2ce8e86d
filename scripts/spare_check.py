#!/usr/bin/env python3
"""Unlike in the floorplan check of the placed design, the cells that
routing adds count here, and the physical-only cells (taps, fillers, decaps)
count neither as logic nor in the area.
"""

import argparse
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SPARE_REACH, SPARE_SHARE, read_def, read_lef_sizes  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_DRIVERS = ("BUF", "CKINV", "INV", "HB", "ICG")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    def fail(message):
        print(f"spares: FAIL {arguments.def_file}: {message}")
        sys.exit(1)

    if not os.path.isfile(arguments.def_file):
        fail("no such file")
    design = read_def(arguments.def_file)
    components = design["components"]
    if "dbu" not in design or not components:
        fail("no units or no components")
    dbu = design["dbu"]
    sizes = read_lef_sizes(os.path.join(arguments.lef_dir, name) for name in os.listdir(arguments.lef_dir)
                           if name.endswith(".lef") and "tech" not in name)

    cells = {}
    for name, item in components.items():
        master = item["master"]
        if master.startswith("fakeram") or master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}")
        if item["at"] is None:
            fail(f"{name} is not placed")
        width, height = sizes[master]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = item["at"][0] / dbu, item["at"][1] / dbu
        cells[name] = (master, width * height, x + width / 2, y + height / 2)

    # share of the cell area
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    if not spares:
        fail("no spare cells")
    spare_area = sum(cell[1] for cell in spares.values())
    cell_area = sum(cell[1] for cell in cells.values())
    share = 100.0 * spare_area / cell_area
    faults = []
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        faults.append(f"share {share:.2f}% outside {SPARE_SHARE[0]:g} to {SPARE_SHARE[1]:g}%")

    # reach, from the centre of each logic cell to the centre of each cluster
    members = defaultdict(list)
    for name, (master, area, x, y) in spares.items():
        members[name.split("_")[1]].append((x, y))
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in members.values()]
    bins = defaultdict(list)
    for x, y in centres:
        bins[(int(x // SPARE_REACH), int(y // SPARE_REACH))].append((x, y))
    worst = (0.0, "")
    far = []
    for name, (master, area, x, y) in cells.items():
        if name in spares:
            continue
        near = [point for i in (-1, 0, 1) for j in (-1, 0, 1)
                for point in bins[(int(x // SPARE_REACH) + i, int(y // SPARE_REACH) + j)]]
        distance = min((math.hypot(x - px, y - py) for px, py in near), default=math.inf)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > SPARE_REACH:
            far.append(name)
    if far:
        faults.append(f"{len(far)} logic cells farther than {SPARE_REACH:g} um from a cluster, such as {far[0]}")

    # every spare flop on a clock net, driven by the clock port or the tree
    driver_of = {}
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    for net, pins in design["nets"].items():
        driver_of[net] = [(instance, pin) for instance, pin in pins
                          if (instance == "PIN" and pin in ("clk", "clk_ctl"))
                          or (instance in components and pin in ("Y", "GCLK")
                              and components[instance]["master"].startswith(CLOCK_DRIVERS))]
    flops = [name for name, cell in spares.items() if cell[0].startswith("SDF")]
    unclocked = [name for name in flops if not driver_of.get(pins_of.get((name, "CLK")))]
    if unclocked:
        faults.append(f"{len(unclocked)} of {len(flops)} spare flops have no clock, such as {unclocked[0]}")

    verdict = "FAIL" if faults else "PASS"
    print(f"spares: {verdict} {arguments.def_file}: {len(spares)} cells in {len(centres)} clusters, "
          f"{spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells; the farthest of "
          f"{len(cells) - len(spares)} logic cells {worst[0]:.1f} um from a cluster (at most "
          f"{SPARE_REACH:g}); {len(flops) - len(unclocked)} of {len(flops)} spare flops clocked"
          + "".join(f"; {fault}" for fault in faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
