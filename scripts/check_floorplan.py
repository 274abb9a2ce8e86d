#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan
targets of the specification.

usage: check_floorplan.py --def PLACED.def --config FLOW.mk --netlist NETLIST.v [--lef-dir DIR]
                          [--utilization MIN,MAX] [--aspect MIN,MAX] [--die-max UM2] [--targets TEXT]
                          [--memories a0|f0]
"""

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
# F0: the accumulators on four 256x256, north-east in two facing pairs
F0_MACROS = {"fakeram_256x64": 8, "fakeram7_256x256": 4, HISTORY: 2}
F0_ACCUMULATOR = "fakeram7_256x256"
SITE_WIDTH = 0.054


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


def read_lef_pin_edges(paths):
    """The edge of each macro, in its own orientation, on which every signal
    pin lies: west, east, or None where they are on more than one."""
    edges = {}
    for path in paths:
        macro = None
        pin = None
        signal = True
        spans = []
        width = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, spans, width = words[1], [], None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                width = float(words[1])
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin, signal = words[1], True
            elif pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                signal = False
            elif pin and signal and len(words) >= 5 and words[0] == "RECT":
                spans.append((float(words[1]), float(words[3])))
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                edge = None
                if spans and width is not None:
                    if all(high <= 0.1 for low, high in spans):
                        edge = "west"
                    elif all(low >= width - 0.1 for low, high in spans):
                        edge = "east"
                edges[macro] = edge
                macro = None
    return edges


def facing_pairs(check, design, macros, boxes, dbu):
    """Facing pairs: an R180 macro with its pins east, across a channel from
    an MX macro with its pins west, and a soft blockage in the channel."""
    pairs = []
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
        pairs.append((left, partners[0]))
    return pairs


def bank_index(name):
    match = re.search(r"\.g_bank\[(\d+)\]\.", name)
    return int(match.group(1)) if match else None


def a0_macros(check, settings, design, macros, masters, box, core):
    """A0's macro rules, which B1 to E0 keep: the north row of sixteen, with
    the history pair under the accumulators."""
    dbu = design["dbu"]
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

    boxes = {name: box(item) for name, item in macros.items()}
    channels = len(facing_pairs(check, design, macros, boxes, dbu))
    check(channels == 9, f"{channels} facing pairs (four of the row buffer and gamma store "
          f"in two rows, four of the accumulators, one of the history)")


def f0_macros(check, settings, design, macros, masters, box, core, pin_edges):
    """F0's macro rules: E0's north-west columns of row buffer and gamma
    store, the four 256x256 as two facing pairs flush with the east core
    edge, each with its pin edges towards its channel, and the history pair
    under the back between the two pairs, clear of both channel mouths."""
    dbu = design["dbu"]
    counts = {key: len(value) for key, value in masters.items()}
    check(counts == F0_MACROS, f"macros: {counts}" + ("" if counts == F0_MACROS else f", F0's {F0_MACROS} wanted"))
    halo = float(settings["NBU_MACRO_HALO"]) * dbu
    thin = [name for name, item in macros.items() if not item["halo"] or min(item["halo"]) < halo - 1]
    check(not thin, f"every macro has a halo of {settings['NBU_MACRO_HALO']} um ({len(thin)} lack it)")
    turned = [name for name, item in macros.items() if item["orient"] not in ("S", "FS")]
    check(not turned, f"every macro is flipped so that clk is at the south end of its pin edge "
          f"({', '.join(turned) or 'all R180 or MX'})")
    boxes = {name: box(item) for name, item in macros.items()}
    columns = masters["fakeram_256x64"]
    accumulators = sorted(masters[F0_ACCUMULATOR], key=lambda name: boxes[name][0])
    north = [boxes[name] for name in columns + accumulators]
    check(len(north) == 12 and all(item[3] <= core[3] and item[1] >= core[3] - 84.0 - 2.5 for item in north),
          "12 macros stand in the north row, 84 um deep under the core's top")

    # north-west columns as E0's: each gamma bank over the row buffer bank
    # of its index, the first column from the west core edge
    gamma = {bank_index(name): name for name in columns if name.startswith("u_gamma_buf.")}
    rows = {bank_index(name): name for name in columns if name.startswith("u_row_buf.")}
    stacked = sorted(gamma) == sorted(rows) == [0, 1, 2, 3] and all(
        abs(boxes[gamma[bank]][0] - boxes[rows[bank]][0]) < 0.001
        and macros[gamma[bank]]["orient"] == macros[rows[bank]]["orient"]
        and 0 <= boxes[gamma[bank]][1] - boxes[rows[bank]][3] < 2.17 for bank in range(4))
    west_edge = min((boxes[name][0] for name in columns), default=float("nan"))
    check(stacked and abs(west_edge - core[0]) < 0.001,
          f"row buffer and gamma store in two columns from the west core edge (x = {west_edge:.3f} um), "
          f"each gamma bank over its row buffer bank")
    west = max((boxes[name][2] for name in columns), default=float("nan"))
    east = min((boxes[name][0] for name in accumulators), default=float("nan"))
    check(west < east, "row buffer and gamma store lie west of the accumulators")

    # accumulators flush with the east core edge
    east_edge = max((boxes[name][2] for name in accumulators), default=float("nan"))
    check(0 <= core[2] - east_edge < SITE_WIDTH,
          f"the accumulators end at x = {east_edge:.3f} um, within a site of the east core edge at {core[2]:.3f} um")

    pairs = facing_pairs(check, design, macros, boxes, dbu)
    check(len(pairs) == 7, f"{len(pairs)} facing pairs (four of the row buffer and gamma store in two rows, "
          f"two of the accumulators, one of the history)")

    # the accumulators' pairs: channel width and pin edges into the channel
    sides = {"S": {"west": "east", "east": "west"}, "FS": {"west": "west", "east": "east"}}

    def pin_side(name):
        return sides[macros[name]["orient"]].get(pin_edges.get(macros[name]["master"]))

    width = float(settings["NBU_ACC_CHANNEL"])
    accumulator_pairs = sorted(((left, right) for left, right in pairs if macros[left]["master"] == F0_ACCUMULATOR),
                               key=lambda pair: boxes[pair[0]][0])
    channels = []
    for left, right in accumulator_pairs:
        channel = (boxes[left][2], boxes[right][0])
        channels.append(channel)
        gap = channel[1] - channel[0]
        check(width - 0.001 <= gap < width + SITE_WIDTH and pin_side(left) == "east" and pin_side(right) == "west",
              f"{left} (pins {pin_side(left)}) and {right} (pins {pin_side(right)}) face a channel of {gap:.3f} um "
              f"at x = {channel[0]:.2f} to {channel[1]:.2f} um, NBU_ACC_CHANNEL {width:g} um")
    paired = sorted(name for pair in accumulator_pairs for name in pair) == sorted(accumulators)
    back = None
    if len(accumulator_pairs) == 2 and paired:
        back = (boxes[accumulator_pairs[0][1]][2], boxes[accumulator_pairs[1][0]][0])
    check(back is not None and 0 <= back[1] - back[0] < float(settings["NBU_MACRO_HALO"]),
          "the four accumulators form two facing pairs back to back"
          + (f", {back[1] - back[0]:.3f} um apart at x = {back[0]:.2f} um" if back else ""))

    # history pair against the south edge of the accumulator row, centred
    # under the back and clear of both channel mouths with its halo
    accumulator_boxes = [boxes[name] for name in accumulators]
    for name in masters[HISTORY]:
        item = boxes[name]
        # placement rows and M4 tracks meet every 2.16 um, which bounds the gap
        below = [other for other in accumulator_boxes if 0 <= other[1] - item[3] < 2.17
                 and other[0] < item[2] and item[0] < other[2]]
        check(bool(below), f"{name} abuts the south edge of the accumulator row")
    history = [boxes[name] for name in masters[HISTORY]]
    if history and back:
        low, high = min(item[0] for item in history), max(item[2] for item in history)
        centre, middle = (low + high) / 2, (back[0] + back[1]) / 2
        margin = float(settings["NBU_MACRO_HALO"])
        clear = all(high + margin <= start or low - margin >= end for start, end in channels)
        check(abs(centre - middle) <= 0.5 and clear,
              f"the history pair (x = {low:.2f} to {high:.2f} um) is centred under the accumulators' back at "
              f"{middle:.2f} um ({centre - middle:+.2f} um) and, with its halo, clear of the channel mouths at "
              + " and ".join(f"{start:.2f} to {end:.2f} um" for start, end in channels))
    else:
        check(False, "the history pair is centred under the accumulators' back (no history pair or no back)")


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
    parser.add_argument("--memories", choices=("a0", "f0"), default="a0",
                        help="the macro rules: a0, A0's row, which B1 to E0 keep (the default), or f0, F0's "
                        "north-west columns, 256x256 pairs and history pair")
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
    if arguments.memories == "f0":
        f0_macros(check, settings, design, macros, masters, box, core, read_lef_pin_edges(lefs))
    else:
        a0_macros(check, settings, design, macros, masters, box, core)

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
