#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan
targets of the specification."""

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION = (51.0, 57.0)
ASPECT = (1.5, 1.7)
SPARE_SHARE = (2.0, 3.0)
SPARE_REACH = 25.0
CHAINS = 16
PIN_EDGES = [("row_", "west"), ("dx_", "east"), ("dw_", "east"), ("ctl_", "south"),
             ("clk", "south"), ("rst_n", "south"), ("scan_", "south")]
NORTH_ROW = ("fakeram_256x64", "fakeram_256x128")
HISTORY = "fakeram7_256x32"


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and section is None:
            section, body = words[0], []
        elif section and words[0] == "END" and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for text in statements(body):
        if not text.startswith("-"):
            continue
        words = text.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
            design["components"][unescape(words[1])] = {
                "master": words[2],
                "at": (float(place.group(2)), float(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "halo": [float(value) for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][unescape(words[1])] = (
                (float(place.group(2)), float(place.group(3))) if place else None)
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                rect = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0]
                        + re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
                design["blockages"].append({"soft": "+ SOFT" in text, "rect": rect})
        elif section == "NETS":
            name = unescape(words[1])
            design["nets"][name] = [(unescape(instance), pin) for instance, pin in
                                    re.findall(r"\( (\S+) (\S+) \)", text)]


def read_settings(path):
    """Assignments of a flow settings file, with those of the files that it
    includes from its own folder read first, where the include stands."""
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+|override\s+)*(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def range_of(text):
    low, high = (float(value) for value in text.split(","))
    return (low, high)


def netlist_flops(path):
    text = open(path).read()
    return len(re.findall(r"^\s*DFF\w+\s", text, re.M))


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    # a level with an outline of its own (E0) gives its bounds and targets
    parser.add_argument("--utilization", type=range_of, default=UTILIZATION,
                        help="least and most utilization in %%, as MIN,MAX")
    parser.add_argument("--aspect", type=range_of, default=ASPECT, help="least and most core aspect, as MIN,MAX")
    parser.add_argument("--die-max", type=float, help="most die area in um2")
    parser.add_argument("--targets", default="54%,1.6", help="the utilization and aspect targets, as text")
    arguments = parser.parse_args()
    utilization_target, aspect_target = arguments.targets.split(",")

    check = Check()
    settings = read_settings(arguments.config)
    design = read_def(arguments.def_file)
    lefs = [path for path in glob.glob(os.path.join(arguments.lef_dir, "*.lef"))
            if "tech" not in os.path.basename(path)]
    sizes = read_lef_sizes(lefs)
    dbu = design["dbu"]
    components = design["components"]

    die = [value / dbu for value in design["die"]]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    macros = {name: item for name, item in components.items() if item["master"].startswith("fakeram")}

    def box(item):
        width, height = sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = item["at"][0] / dbu, item["at"][1] / dbu
        return [x, y, x + width, y + height]

    unplaced = [name for name, item in components.items() if item["at"] is None]
    check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

    # utilization and outline
    cell_area = sum(math.prod(sizes[item["master"]]) for item in components.values()
                    if not item["master"].startswith("fakeram"))
    macro_area = sum(math.prod(sizes[item["master"]]) for item in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    bounds = arguments.utilization
    check(bounds[0] <= utilization <= bounds[1],
          f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2 with spares and taps, "
          f"macros {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um), "
          f"target {utilization_target}")
    aspect = core_width / core_height
    bounds = arguments.aspect
    check(bounds[0] <= aspect <= bounds[1], f"core aspect ratio {aspect:.3f}, target {aspect_target}")
    if arguments.die_max is not None:
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        check(die_area <= arguments.die_max, f"die {die_area:.0f} um2, at most {arguments.die_max:g}")
    check(all(abs(a - b) < 0.01 for a, b in zip(die, [float(value) for value in settings["DIE_AREA"].split()])),
          f"die {die} as set in the flow")

    # macros: count, halos, orientation, the north row and the history pair
    masters = defaultdict(list)
    for name, item in macros.items():
        masters[item["master"]].append(name)
    check(len(masters["fakeram_256x64"]) == 8 and len(masters["fakeram_256x128"]) == 8
          and len(masters[HISTORY]) == 2, f"macros: {dict((key, len(value)) for key, value in masters.items())}")
    halo = float(settings["NBU_MACRO_HALO"]) * dbu
    thin = [name for name, item in macros.items() if not item["halo"] or min(item["halo"]) < halo - 1]
    check(not thin, f"every macro has a halo of {settings['NBU_MACRO_HALO']} um ({len(thin)} lack it)")
    turned = [name for name, item in macros.items() if item["orient"] not in ("S", "FS")]
    check(not turned, f"every macro is flipped so that clk is at the south end of its pin edge "
          f"({', '.join(turned) or 'all R180 or MX'})")
    north = [box(macros[name]) for master in NORTH_ROW for name in masters[master]]
    check(len(north) == 16 and all(item[3] <= core[3] and item[1] >= core[3] - 84.0 - 2.5 for item in north),
          "16 macros stand in the north row, 84 um deep under the core's top")
    west = max(item[2] for item in map(box, (macros[name] for name in masters["fakeram_256x64"])))
    east = min(item[0] for item in map(box, (macros[name] for name in masters["fakeram_256x128"])))
    check(west < east, "row buffer and gamma store lie west of the accumulators")
    accumulators = [box(macros[name]) for name in masters["fakeram_256x128"]]
    for name in masters[HISTORY]:
        item = box(macros[name])
        # placement rows and M4 tracks meet every 2.16 um, which bounds the gap
        below = [other for other in accumulators if 0 <= other[1] - item[3] < 2.17
                 and other[0] < item[2] and item[0] < other[2]]
        check(bool(below), f"{name} abuts the south edge of the accumulator row")

    # facing pairs: an R180 macro with its pins east, across a channel from
    # an MX macro with its pins west, and a soft blockage in the channel
    boxes = {name: box(item) for name, item in macros.items()}
    channels = 0
    for left, left_item in macros.items():
        if left_item["orient"] != "S":
            continue
        lbox = boxes[left]
        partners = [right for right, item in macros.items() if item["orient"] == "FS"
                    and item["master"] == left_item["master"] and abs(boxes[right][1] - lbox[1]) < 0.6
                    and 0 < boxes[right][0] - lbox[2] < 40]
        check(len(partners) == 1, f"{left} faces one mirrored macro across a channel")
        if len(partners) != 1:
            continue
        rbox = boxes[partners[0]]
        covered = [item for item in design["blockages"] if item["soft"]
                   and item["rect"][0] / dbu >= lbox[2] - 0.01 and item["rect"][2] / dbu <= rbox[0] + 0.01
                   and item["rect"][1] / dbu <= lbox[1] + 0.01 and item["rect"][3] / dbu >= lbox[3] - 0.01]
        check(bool(covered), f"soft blockage in the channel of {left} and {partners[0]}")
        channels += 1
    check(channels == 9, f"{channels} facing pairs (four of the row buffer and gamma store "
          f"in two rows, four of the accumulators, one of the history)")

    # pins by edge
    for prefix, edge in PIN_EDGES:
        names = [name for name in design["pins"] if name.startswith(prefix)]
        wrong = []
        for name in names:
            at = design["pins"][name]
            if at is None:
                wrong.append(name)
                continue
            x, y = at[0] / dbu, at[1] / dbu
            side = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1,
                    "south": abs(y - die[1]) < 1}[edge]
            if not side:
                wrong.append(name)
        check(names and not wrong, f"{len(names)} pins {prefix}* on the {edge} edge"
              + (f", not {wrong[:4]}" if wrong else ""))

    # routing layers
    check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
          f"signal routing on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"M2 to M7 wanted")

    # scan flops and chains
    scan = {name for name, item in components.items() if item["master"].startswith("SDF")}
    plain = [name for name, item in components.items() if item["master"].startswith("DFF")]
    spare_flops = {name for name in scan if name.startswith("spare_")}
    synthesized = netlist_flops(arguments.netlist)
    check(not plain and len(scan) - len(spare_flops) == synthesized,
          f"{len(scan)} scan flops: {len(scan) - len(spare_flops)} of the {synthesized} "
          f"flops of synthesis and {len(spare_flops)} spares; {len(plain)} plain flops left")

    # chains, traced back from each scan input through layout's buffers
    outputs = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if (instance == "PIN" and not pin.startswith("scan_out")) or pin in outputs:
                driver_of[net] = (instance, pin)

    def source(instance, pin):
        """The flop, latch or port that drives this pin through buffers."""
        while True:
            driver = driver_of.get(net_of.get((instance, pin)))
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return driver
            master = components[instance]["master"]
            if master.startswith(("BUF", "HB", "INV", "CKINV")):
                pin = "A"
                continue
            if master.startswith("DLL"):
                pin = "D"
                continue
            return driver

    following = {}
    for name in scan:
        origin = source(name, "SI")
        if origin is not None:
            following.setdefault(origin, []).append(name)
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        origin = ("PIN", f"scan_in[{chain}]")
        count = 0
        while len(following.get(origin, [])) == 1 and count <= len(scan):
            name = following[origin][0]
            if name in seen:
                break
            seen.add(name)
            count += 1
            origin = (name, "QN")
        ended = source("PIN", f"scan_out[{chain}]") == origin
        check(ended and not following.get(origin),
              f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {count} flops")
        lengths.append(count)
    check(lengths and max(lengths) - min(lengths) <= 1 and seen == scan,
          f"chains of {min(lengths)} to {max(lengths)} flops hold {len(seen)} of {len(scan)} scan flops")

    # spares: share of the cell area and reach
    spare_area = sum(math.prod(sizes[item["master"]]) for name, item in components.items()
                     if name.startswith("spare_"))
    logic_area = sum(math.prod(sizes[item["master"]]) for item in components.values()
                     if not item["master"].startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")))
    share = 100.0 * spare_area / logic_area
    check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"spares {spare_area:.0f} um2, {share:.2f}% of {logic_area:.0f} um2 of cells")
    clusters = defaultdict(list)
    for name, item in components.items():
        if name.startswith("spare_"):
            clusters[name.split("_")[1]].append(item["at"])
    centres = [(sum(x for x, _ in points) / len(points) / dbu, sum(y for _, y in points) / len(points) / dbu)
               for points in clusters.values()]
    bins = defaultdict(list)
    for x, y in centres:
        bins[(int(x // SPARE_REACH), int(y // SPARE_REACH))].append((x, y))
    far = []
    for name, item in components.items():
        if name.startswith("spare_") or item["master"].startswith(("fakeram", "TAPCELL")) or not item["at"]:
            continue
        width, height = sizes[item["master"]]
        x, y = item["at"][0] / dbu + width / 2, item["at"][1] / dbu + height / 2
        near = [point for i in (-1, 0, 1) for j in (-1, 0, 1)
                for point in bins[(int(x // SPARE_REACH) + i, int(y // SPARE_REACH) + j)]]
        if not near or min(math.hypot(x - px, y - py) for px, py in near) > SPARE_REACH:
            far.append(name)
    check(not far, f"every cell within {SPARE_REACH:.0f} um of one of {len(centres)} spare clusters"
          + (f"; {len(far)} are not, such as {far[:3]}" if far else ""))

    if check.failures:
        print(f"floorplan: {check.failures} failures")
        sys.exit(1)
    print("floorplan: all targets held")


if __name__ == "__main__":
    main()
