#!/usr/bin/env python3
"""Utilization leaves out fillers and decaps. The floorplan check counts
every component, so on a filled final DEF it would count the fillers.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ASPECT, UTILIZATION, range_of, read_def, read_lef_sizes, read_settings  # noqa: E402

FILL = ("FILLER", "DECAP")


class Failure(Exception):
    pass


def rows_box(path, dbu):
    """The box of the placement rows, in um."""
    box = None
    for line in open(path):
        if not line.startswith("ROW "):
            if box and line.startswith(("TRACKS", "GCELLGRID", "VIAS", "COMPONENTS")):
                break
            continue
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if not match:
            raise Failure(f"unread row {line.strip()!r}")
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        width = across * step_x if across > 1 else step_x
        height = up * step_y if up > 1 else 0
        edges = (x, y, x + width, y + height)
        box = edges if box is None else (min(box[0], x), min(box[1], y), max(box[2], edges[2]),
                                         max(box[3], edges[3]))
    if box is None:
        raise Failure("no rows")
    return box


def measure(path, sizes, site_height):
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    design = read_def(path)
    if "dbu" not in design or "die" not in design or not design["components"]:
        raise Failure(f"{path}: no units, die or components")
    dbu = design["dbu"]
    x0, y0, x1, y1 = rows_box(path, dbu)
    # the last row's height is that of its site
    core = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu + site_height)
    area = 0.0
    for name, item in design["components"].items():
        if item["master"].startswith(FILL):
            continue
        if item["master"] not in sizes:
            raise Failure(f"{path}: no LEF size of {item['master']}")
        area += math.prod(sizes[item["master"]])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {"die": [value / dbu for value in design["die"]], "core": core,
            "utilization": 100.0 * area / core_area, "area": area}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--placed", default="build/flow/3_5_place_dp.def",
                        help="the placed DEF that the final one grew from")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    # a level with an outline of its own (E0) gives its bounds and targets
    parser.add_argument("--utilization", type=range_of, default=UTILIZATION,
                        help="least and most utilization at placement in %%, as MIN,MAX")
    parser.add_argument("--aspect", type=range_of, default=ASPECT, help="least and most core aspect, as MIN,MAX")
    parser.add_argument("--die-max", type=float, help="most die area in um2")
    parser.add_argument("--targets", default="54%,1.6", help="the utilization and aspect targets, as text")
    arguments = parser.parse_args()
    utilization_target, aspect_target = arguments.targets.split(",")

    try:
        settings = read_settings(arguments.config)
        planned_die = [float(value) for value in settings["DIE_AREA"].split()]
        planned_core = [float(value) for value in settings["CORE_AREA"].split()]
        lefs = [os.path.join(arguments.lef_dir, name) for name in os.listdir(arguments.lef_dir)
                if name.endswith(".lef") and "tech" not in name]
        sizes = read_lef_sizes(lefs)
        site_height = sizes.get("TAPCELL_ASAP7_75t_R", (0.0, 0.27))[1]
        final = measure(arguments.def_file, sizes, site_height)
        placed = measure(arguments.placed, sizes, site_height)
    except (Failure, KeyError, ValueError, OSError) as failure:
        print(f"outline: FAIL {arguments.def_file}: {failure}")
        return 1

    faults = []
    for name, measured in (("final", final), ("placed", placed)):
        if any(abs(a - b) > 0.005 for a, b in zip(measured["die"], planned_die)):
            faults.append(f"{name} die {measured['die']} is not the planned {planned_die}")
        if any(abs(a - b) > 0.005 for a, b in zip(measured["core"], planned_core)):
            faults.append(f"{name} rows span {[round(v, 3) for v in measured['core']]}, "
                          f"not the planned core {planned_core}")
    core = final["core"]
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    low, high = arguments.aspect
    if not low <= aspect <= high:
        faults.append(f"core aspect ratio {aspect:.3f} outside {low:g} to {high:g}")
    low, high = arguments.utilization
    if not low <= placed["utilization"] <= high:
        faults.append(f"utilization at placement {placed['utilization']:.1f}% outside {low:g} to {high:g}%")
    die = final["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if arguments.die_max is not None and die_area > arguments.die_max + 1e-6:
        faults.append(f"die {die_area:.0f} um2 over {arguments.die_max:g}")

    verdict = "FAIL" if faults else "PASS"
    growth = 100.0 * (final["area"] / placed["area"] - 1.0)
    print(f"outline: {verdict} {arguments.def_file}: "
          + (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {die_area:.0f} um2, "
             if arguments.die_max is not None else "")
          + f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"aspect {aspect:.3f} ({aspect_target} planned); utilization {placed['utilization']:.1f}% at placement "
          f"({utilization_target} planned), {final['utilization']:.1f}% final, cells and macros {growth:+.1f}% since placement"
          + "".join(f"; {fault}" for fault in faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
