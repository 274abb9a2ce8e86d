#!/usr/bin/env python3
"""Compare two Liberty views of one block, pin by pin.

usage: liberty_delta.py FIRST.lib SECOND.lib [--top N] [--ranges]

The two files may index their tables differently, so only each table's first
entry (the smallest input slew and load) is compared. --ranges adds the
smallest and largest difference over every arc of four kinds: the
clock-to-output of the functional outputs, the setup and the hold of the
functional inputs, and the clock-to-output of the scan outputs.
"""
import argparse
import re
import sys


def tables(path):
    """{pin: {(related_pin, timing_type, table): [values]}}"""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"LIBERTY DELTA FAIL: cannot read {path}: {error}")
    result = {}
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        arcs = result.setdefault(name, {})
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            tstart = timing.end()
            depth = 1
            tindex = tstart
            while depth and tindex < len(body):
                if body[tindex] == "{":
                    depth += 1
                elif body[tindex] == "}":
                    depth -= 1
                tindex += 1
            arc = body[tstart:tindex]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', arc)
            kind = re.search(r"timing_type\s*:\s*([^;]+);", arc)
            key_base = (related.group(1) if related else "", kind.group(1).strip() if kind else "combinational")
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                                     r"fall_constraint)\s*\([^)]*\)\s*\{([^}]*)\}", arc):
                values = [float(number) for number in
                          re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                     table.group(2).split("values", 1)[-1])]
                arcs[key_base + (table.group(1),)] = values
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--ranges", action="store_true")
    args = parser.parse_args()
    first = tables(args.first)
    second = tables(args.second)
    if not first or not second:
        print("LIBERTY DELTA FAIL: no pins read")
        return 1
    problems = []
    deltas = []
    for pin in sorted(set(first) | set(second)):
        if pin not in first or pin not in second:
            problems.append(f"pin {pin} only in {'second' if pin not in first else 'first'}")
            continue
        largest = (0.0, None)
        for key in sorted(set(first[pin]) | set(second[pin])):
            a = first[pin].get(key)
            b = second[pin].get(key)
            if not a or not b:
                problems.append(f"pin {pin} arc {key}: not in both files")
                continue
            if abs(b[0] - a[0]) > abs(largest[0]):
                largest = (b[0] - a[0], key)
        deltas.append((largest[0], pin, largest[1]))
    deltas.sort(key=lambda item: -abs(item[0]))
    for delta, pin, key in deltas[:args.top]:
        where = f"{key[2]} from {key[0]} ({key[1]})" if key else ""
        print(f"{pin:24} {delta:+9.2f}  {where}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"LIBERTY DELTA FAIL: {len(problems)} pins or arcs differ in kind")
        return 1
    if args.ranges:
        kinds = {"clock-to-output of the functional outputs": [], "setup of the functional inputs": [],
                 "hold of the functional inputs": [], "clock-to-output of the scan outputs": []}
        for pin in sorted(set(first) & set(second)):
            scan = pin.startswith("scan_")
            for key in sorted(set(first[pin]) & set(second[pin])):
                kind = key[1]
                if kind == "rising_edge":
                    name = "clock-to-output of the " + ("scan" if scan else "functional") + " outputs"
                elif kind == "setup_rising" and not scan:
                    name = "setup of the functional inputs"
                elif kind == "hold_rising" and not scan:
                    name = "hold of the functional inputs"
                else:
                    continue
                if key[2] in ("rise_transition", "fall_transition"):
                    continue
                kinds[name].append(second[pin][key][0] - first[pin][key][0])
        for name, values in kinds.items():
            if not values:
                print(f"LIBERTY DELTA FAIL: no arc of the kind {name}")
                return 1
            print(f"range {name}: {min(values):+.1f} to {max(values):+.1f} over {len(values)} tables")
    rest = max((abs(delta) for delta, _, _ in deltas[args.top:]), default=0.0)
    print(f"LIBERTY DELTA: {len(deltas)} pins with the same arcs; largest difference of the other pins {rest:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
