#!/usr/bin/env python3
"""Splice the wiring of listed nets from one DEF into another.

usage: def_splice.py --base PATCHED.def --routed ROUTED.def --nets NETS.txt --out OUT.def

The routed DEF holds every net but the listed ones as special nets, so only
the listed entries are taken from it.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Map each net of the NETS section to (first line index, end index
    exclusive), with the section's bounds."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise SystemExit("DEF SPLICE FAIL: no NETS section")
    entries = {}
    name = None
    first = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index + 1)
            name = None
    if name is not None:
        raise SystemExit(f"DEF SPLICE FAIL: the entry of {name} has no end")
    return entries, start, end


def connections(text):
    """The pins of a net entry, in order of the file."""
    head = text.split("+ ROUTED")[0].split("+ FIXED")[0].split("+ COVER")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    base_entries, _, _ = net_entries(base)
    routed_entries, _, _ = net_entries(routed)

    failures = []
    replacement = {}
    for name in names:
        if name not in base_entries:
            failures.append(f"{name}: not a net of {args.base}")
            continue
        if name not in routed_entries:
            failures.append(f"{name}: not a regular net of {args.routed}")
            continue
        first, last = base_entries[name]
        old = "".join(base[first:last])
        start, end = routed_entries[name]
        new = "".join(routed[start:end])
        if connections(old) != connections(new):
            failures.append(f"{name}: its connections differ between the two files")
            continue
        if "+ ROUTED" in old:
            failures.append(f"{name}: still has wires in {args.base}")
            continue
        replacement[first] = (last, routed[start:end])
    if failures:
        for failure in failures:
            print(f"DEF SPLICE FAIL: {failure}")
        return 1

    out = []
    index = 0
    while index < len(base):
        if index in replacement:
            last, lines = replacement[index]
            out.extend(lines)
            index = last
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    wired = sum(1 for name in names if "+ ROUTED" in "".join(routed[slice(*routed_entries[name])]))
    print(f"DEF SPLICE: {len(names)} nets taken from {args.routed}, {wired} of them with wires, "
          f"every other line of {args.base} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
