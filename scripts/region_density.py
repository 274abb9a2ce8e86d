#!/usr/bin/env python3
"""usage: region_density.py --def LAYOUT.def --regions X0,X1,...,XN --band-top UM [--band-bottom UM]

The cell density of each region of the logic band: the standard cells whose
centre lies in the region (x from Xi to Xi+1, y from the band's bottom to
its top), over the area of the rows there that no macro covers. Taps and
fill are left out of the cells; macros, with their halo, out of the rows.
Prints one line a region and one for the band.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from band_map import lef_sizes  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--band-top", type=float, required=True)
    parser.add_argument("--band-bottom", type=float, default=2.16)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    options = parser.parse_args()
    edges = [float(value) for value in options.regions.split(",")]
    sizes = lef_sizes(options.lef_dir)

    units = None
    rows = []
    cells = []
    macros = []
    section = None
    for line in open(options.def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO n BY 1 STEP sx 0
            rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section == "components" and words[0] == "-":
            master = words[2]
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            if master not in sizes:
                sys.exit(f"region_density: FAIL no LEF size of {master}")
            x, y = float(match.group(1)) / units, float(match.group(2)) / units
            width, height = sizes[master]
            if master.startswith("fakeram"):
                if match.group(3) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                macros.append((x - options.halo, y - options.halo, x + width + options.halo, y + height + options.halo))
            elif not master.startswith(PHYSICAL):
                cells.append((x + width / 2, y + height / 2, width * height))
    if units is None or not rows:
        sys.exit("region_density: FAIL no UNITS or no ROW in the DEF")

    def covered(x0, x1, y0, y1):
        return [(max(x0, m[0]), min(x1, m[2])) for m in macros if m[0] < x1 and m[2] > x0 and m[1] < y1 and m[3] > y0]

    site_height = None
    total_rows = total_cells = 0.0
    for index in range(len(edges) - 1):
        left, right = edges[index], edges[index + 1]
        area = 0.0
        for x, y, count, step in rows:
            x, y, step = x / units, y / units, step / units
            height = 0.27
            if y < options.band_bottom - 1e-6 or y + height > options.band_top + 1e-6:
                continue
            x0, x1 = max(left, x), min(right, x + count * step)
            if x1 <= x0:
                continue
            blocked = sum(b - a for a, b in covered(x0, x1, y, y + height) if b > a)
            area += (x1 - x0 - blocked) * height
        used = sum(a for cx, cy, a in cells
                   if left <= cx < right and options.band_bottom <= cy < options.band_top)
        total_rows += area
        total_cells += used
        density = used / area if area else float("nan")
        print(f"region {left:7.2f} to {right:7.2f}: rows {area:8.1f} um2, cells {used:8.1f} um2, density {density:.2f}")
    print(f"band: rows {total_rows:.1f} um2, cells {total_cells:.1f} um2, density {total_cells / total_rows:.2f}")


if __name__ == "__main__":
    main()
