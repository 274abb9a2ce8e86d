#!/usr/bin/env python3
"""usage: pin_order_check.py --base A0.def --candidate E0.def [--report FILE]

A level with an outline of its own keeps A0's pins: every signal pin of the
base stands on the same edge of the candidate's die, in the same order along
that edge, on the same layer with the same shape; only the positions scale.
Prints PASS or FAIL with each difference; a DEF that cannot be read fails.
"""

import argparse
import re
import sys


class ParseError(Exception):
    pass


def read_pins(path):
    """die box, and for each signal pin: layer, shape (w, h), centre (x, y)"""
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    start = re.search(r"^PINS (\d+)\s*;", text, re.M)
    end = text.find("\nEND PINS")
    if not units or not die or not start or end < 0:
        raise ParseError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    box = [int(value) / dbu for value in die.groups()]
    body = text[start.end():end]
    statements = [item.strip() for item in body.split(";") if item.strip()]
    pins = {}
    count = 0
    index = 0
    while index < len(statements):
        head = statements[index]
        if not head.startswith("- "):
            raise ParseError(f"{path}: unread pin statement {head[:80]!r}")
        # a pin runs from its '- name' to the next one
        parts = [head]
        index += 1
        while index < len(statements) and not statements[index].startswith("- "):
            parts.append(statements[index])
            index += 1
        pin = " ".join(parts)
        count += 1
        name = pin.split()[1]
        if "+ SPECIAL" in pin or re.search(r"\+ USE (POWER|GROUND)", pin):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
        if not layer or not placed:
            raise ParseError(f"{path}: pin {name} has no layer or placement: {pin[:120]!r}")
        if placed.group(4) != "N":
            raise ParseError(f"{path}: pin {name} has orientation {placed.group(4)}")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        x, y = int(placed.group(2)), int(placed.group(3))
        pins[name] = {"layer": layer.group(1), "shape": ((x2 - x1) / dbu, (y2 - y1) / dbu),
                      "at": ((x + (x1 + x2) / 2) / dbu, (y + (y1 + y2) / 2) / dbu)}
    if count != int(start.group(1)):
        raise ParseError(f"{path}: PINS {start.group(1)} but {count} pins read")
    if not pins:
        raise ParseError(f"{path}: no signal pins")
    return box, pins


def edge_of(at, box):
    x, y = at
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def order_by_edge(box, pins):
    edges = {}
    for name, pin in pins.items():
        edge = edge_of(pin["at"], box)
        pin["edge"] = edge
        along = pin["at"][0] if edge in ("south", "north") else pin["at"][1]
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()
    try:
        base_box, base = read_pins(options.base)
        box, candidate = read_pins(options.candidate)
    except ParseError as error:
        print(f"pin order: FAIL {error}")
        return 1

    faults = []
    missing = sorted(set(base) - set(candidate))
    extra = sorted(set(candidate) - set(base))
    if missing:
        faults.append(f"{len(missing)} pins of the base missing, such as {missing[:4]}")
    if extra:
        faults.append(f"{len(extra)} pins not in the base, such as {extra[:4]}")
    base_order = order_by_edge(base_box, base)
    order = order_by_edge(box, candidate)
    lines = []
    for edge in sorted(set(base_order) | set(order)):
        wanted = [name for name in base_order.get(edge, []) if name in candidate]
        got = [name for name in order.get(edge, []) if name in base]
        moved = [name for name in wanted if candidate[name]["edge"] != edge]
        if moved:
            faults.append(f"{len(moved)} pins left the {edge} edge, such as "
                          + ", ".join(f"{name} (now {candidate[name]['edge']})" for name in moved[:4]))
        kept = [name for name in got if base[name]["edge"] == edge]
        wanted = [name for name in wanted if candidate[name]["edge"] == edge]
        if kept != wanted:
            first = next(i for i, (a, b) in enumerate(zip(kept, wanted)) if a != b)
            faults.append(f"{edge} edge out of A0's order from position {first}: "
                          f"{kept[first:first + 3]} where the base has {wanted[first:first + 3]}")
        spans = [candidate[name]["at"][0 if edge in ("south", "north") else 1] for name in got]
        lines.append(f"{edge:5s} {len(got):4d} pins" + (f", {min(spans):.3f} to {max(spans):.3f} um" if spans else ""))
    changed = [name for name in base if name in candidate
               and (base[name]["layer"] != candidate[name]["layer"]
                    or any(abs(a - b) > 0.0005 for a, b in zip(base[name]["shape"], candidate[name]["shape"])))]
    if changed:
        faults.append(f"{len(changed)} pins changed layer or shape, such as {changed[:4]}")

    verdict = "FAIL" if faults else "PASS"
    summary = (f"pin order: {verdict} {options.candidate}: {len(candidate)} pins on the base's edges"
               + ("" if faults else " in the base's order, with its layers and shapes")
               + "".join(f"; {fault}" for fault in faults))
    print(summary)
    if options.report:
        with open(options.report, "w") as stream:
            stream.write(summary + "\n" + "\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
