#!/usr/bin/env python3
"""Compare the wiring of every net between two DEFs of one design.

usage: wiring_check.py --base A0.def --eco B1.def [--moved LIST] [--report FILE]

A clock net that differs fails even when the moved list names it, and so
does a moved-list line without a reason after the net's name.
"""
import argparse
import re
import sys


class ParseError(Exception):
    pass


def section(lines, keyword):
    """The entries of a DEF section (NETS or SPECIALNETS): name -> text."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{keyword} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {keyword}"):
            end = index
            break
    if start is None or end is None:
        raise ParseError(f"no {keyword} section")
    entries = {}
    name = None
    text = []
    for index in range(start + 1, end):
        line = lines[index]
        if name is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                if line.strip():
                    raise ParseError(f"line {index + 1}: not the start of a net: {line.strip()[:80]}")
                continue
            name = match.group(1)
            text = []
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            if name in entries:
                raise ParseError(f"net {name} appears twice in {keyword}")
            entries[name] = " ".join(text)
            name = None
    if name is not None:
        raise ParseError(f"the entry of {name} in {keyword} has no end")
    return entries


def split_entry(text):
    """(connections, properties, wiring) of a NETS entry. Wiring is the
    sorted list of the route's elements, so that only shapes count."""
    body = text.rstrip(";").strip()
    parts = re.split(r"\s\+\s(?=[A-Z])", " " + body)
    head = parts[0]
    connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
    properties = []
    wiring = []
    for part in parts[1:]:
        word = part.split()[0]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            elements = re.split(r"\bNEW\b", part[len(word):])
            wiring.extend(f"{word} {' '.join(element.split())}" for element in elements if element.strip())
        else:
            properties.append(" ".join(part.split()))
    return connections, tuple(sorted(properties)), tuple(sorted(wiring))


def read_moved(path):
    moved = {}
    problems = []
    if path is None:
        return moved, problems
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                problems.append(f"{path}:{number}: {fields[0]} has no reason")
                continue
            moved[fields[0]] = fields[1]
    return moved, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--moved")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            base_lines = handle.readlines()
        with open(args.eco) as handle:
            eco_lines = handle.readlines()
        base_special = section(base_lines, "SPECIALNETS")
        eco_special = section(eco_lines, "SPECIALNETS")
        base_nets = section(base_lines, "NETS")
        eco_nets = section(eco_lines, "NETS")
    except (OSError, ParseError) as error:
        print(f"WIRING FAIL: cannot read the DEFs: {error}")
        return 1
    moved_list, failures = read_moved(args.moved)

    supply_changed = sorted(name for name in set(base_special) | set(eco_special)
                            if base_special.get(name) != eco_special.get(name))
    for name in supply_changed:
        failures.append(f"supply net {name} differs")

    kinds = {"held": [], "changed": [], "moved": [], "unexplained": []}
    clock_changed = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        base = base_nets.get(name)
        eco = eco_nets.get(name)
        clock = any(text is not None and "+ USE CLOCK" in text for text in (base, eco))
        if base is None or eco is None:
            kind = "changed"
            detail = "new" if base is None else "gone"
        else:
            base_conn, base_props, base_wire = split_entry(base)
            eco_conn, eco_props, eco_wire = split_entry(eco)
            if base_conn != eco_conn:
                kind, detail = "changed", "connections"
            elif base_wire == eco_wire and base_props == eco_props:
                kind, detail = "held", ""
            elif name in moved_list:
                kind, detail = "moved", moved_list[name]
            else:
                kind, detail = "unexplained", "wiring differs"
        if clock and kind != "held":
            clock_changed.append(name)
            failures.append(f"clock net {name}: {detail or kind}")
        if kind == "unexplained":
            failures.append(f"net {name}: same connections, other wiring, not in the moved list")
        kinds[kind].append((name, detail))
    moved_names = {name for name, _ in kinds["moved"]}
    for name in moved_list:
        if name not in moved_names:
            failures.append(f"moved list names {name}, which did not move")

    summary = (f"{len(set(base_nets) | set(eco_nets))} nets: {len(kinds['held'])} held, "
               f"{len(kinds['changed'])} the change's, {len(kinds['moved'])} moved with a reason, "
               f"{len(kinds['unexplained'])} unexplained; clock nets changed {len(clock_changed)}; "
               f"supply nets changed {len(supply_changed)}")
    lines = [f"base {args.base}", f"eco  {args.eco}", summary, ""]
    for kind in ("changed", "moved", "unexplained"):
        lines.append(f"{kind} ({len(kinds[kind])}):")
        lines.extend(f"  {name}  {detail}" for name, detail in kinds[kind])
    lines.append("")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"WIRING FAIL: {summary}; {len(failures)} faults")
        return 1
    print(f"WIRING PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
