#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

USAGE = "spare_map.py --def DEF [--used FILE] [--lef LEF ...] --out FILE"

SPARE = re.compile(r"^(spare_\d+)_(.+)$")
ROTATED = {"E", "W", "FE", "FW"}


class CannotRun(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))


def read_lefs(paths):
    """Size, class and pins of every macro, and whether it is a flop or a tie cell."""
    if not paths:
        raise CannotRun("no LEF file")
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        master = None
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"size": (0.0, 0.0), "pins": {}, "class": []}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1:]
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
    for master in masters.values():
        master["flop"] = any(pin["use"] == "CLOCK" for pin in master["pins"].values())
        master["tie"] = bool({"TIELOW", "TIEHIGH"} & set(master["class"]))
    return masters


def signal_pins(master):
    return {name: pin for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def read_def(path, wanted):
    """Units, components and the nets on the pins of the wanted components."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    units = None
    components = {}
    connections = {}
    section = None
    statement = []
    in_header = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                if statement:
                    raise CannotRun(f"{path}:{number}: statement without ';' before END {section}")
                section = None
                continue

            if section == "COMPONENTS":
                statement += text.split()
                if not text.endswith(";"):
                    continue
                words, statement = statement, []
                if len(words) < 3 or words[0] != "-":
                    raise CannotRun(f"{path}:{number}: cannot read component '{' '.join(words)}'")
                name, master = words[1], words[2]
                if not wanted(name):
                    continue
                placement = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        placement = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                if placement is None:
                    raise CannotRun(f"{path}:{number}: component {name} is not placed")
                components[name] = {"master": master, "x": placement[0], "y": placement[1],
                                    "orient": placement[2]}
                continue

            # only the part of a net before its first '+' names its pins
            if text.startswith("- "):
                statement = []
                in_header = True
            if in_header:
                header = re.split(r"[+;]", text, maxsplit=1)
                statement += header[0].split()
                if len(header) > 1:
                    in_header = False
                    record_net(statement, wanted, connections, path, number)
            if text.endswith(";"):
                in_header = False
                statement = []
    if units is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, connections


def record_net(words, wanted, connections, path, number):
    if len(words) < 2 or words[0] != "-":
        raise CannotRun(f"{path}:{number}: cannot read net '{' '.join(words)}'")
    net = words[1]
    for start in range(2, len(words), 4):
        group = words[start:start + 4]
        if len(group) < 4 or group[0] != "(" or group[3] != ")":
            raise CannotRun(f"{path}:{number}: cannot read the pins of net {net}")
        instance, pin = group[1], group[2]
        if instance != "PIN" and wanted(instance):
            connections.setdefault(instance, {})[pin] = net


def read_used(path):
    used = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split("#")[0].split()
        if words:
            used[words[0]] = words[1] if len(words) > 1 else "used"
    return used


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return write_map(arguments)
    except CannotRun as error:
        print(f"SPARE MAP FAILED: {error}")
        return 2


def write_map(arguments):
    masters = read_lefs(arguments.lef or default_lefs())
    units, components, connections = read_def(arguments.def_file, lambda name: SPARE.match(name) is not None)
    if not components:
        print(f"SPARE MAP FAILED: {arguments.def_file} has no spare cells")
        return 1
    used = read_used(arguments.used) if arguments.used else {}
    unknown = sorted(set(used) - set(components))
    if unknown:
        print(f"SPARE MAP FAILED: {len(unknown)} used cells are no spare cells of the DEF: {' '.join(unknown[:10])}")
        return 1

    clusters = {}
    for name, component in components.items():
        if component["master"] not in masters:
            raise CannotRun(f"no LEF macro {component['master']} for {name}")
        clusters.setdefault(SPARE.match(name).group(1), []).append(name)

    def cluster_order(name):
        return int(name.split("_")[1])

    lines = [f"Spare cells of {arguments.def_file}, positions in um", ""]
    lines.append(f"{'cluster':10} {'centre x':>9} {'centre y':>9} {'cells':>6} {'logic':>6} {'flops':>6} {'used':>5}")
    for cluster in sorted(clusters, key=cluster_order):
        names = clusters[cluster]
        boxes = []
        for name in names:
            component = components[name]
            width, height = masters[component["master"]]["size"]
            if component["orient"] in ROTATED:
                width, height = height, width
            x, y = component["x"] / units, component["y"] / units
            boxes.append((x, y, x + width, y + height))
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        kinds = [masters[components[name]["master"]] for name in names]
        flops = sum(1 for kind in kinds if kind["flop"])
        logic = sum(1 for kind in kinds if not kind["flop"] and not kind["tie"])
        in_use = sum(1 for name in names if name in used)
        lines.append(f"{cluster:10} {centre_x:>9.3f} {centre_y:>9.3f} {len(names):>6} {logic:>6} "
                     f"{flops:>6} {in_use:>5}")

    lines += ["", f"{'instance':24} {'master':22} {'x':>9} {'y':>9} {'orient':6} {'used':10} pins"]
    for cluster in sorted(clusters, key=cluster_order):
        for name in sorted(clusters[cluster]):
            component = components[name]
            pins = signal_pins(masters[component["master"]])
            nets = connections.get(name, {})
            wiring = " ".join(f"{pin}={nets.get(pin, 'open')}" for pin in sorted(pins))
            lines.append(f"{name:24} {component['master']:22} {component['x'] / units:>9.3f} "
                         f"{component['y'] / units:>9.3f} {component['orient']:6} {used.get(name, '-'):10} {wiring}")

    result = (f"SPARE MAP: {len(clusters)} clusters, {len(components)} cells, "
              f"{sum(1 for name in components if name in used)} used")
    lines += ["", result]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{result}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
