#!/usr/bin/env python3
"""Group the endpoints of a timing report that are within 50 ps of failing
by the units that start and end them."""

import sys
from collections import defaultdict


def unit_of(pin):
    name = pin.lstrip("\\")
    if "." not in name:
        return "port" if "/" not in name else "top"
    return name.split(".", 1)[0]


def main():
    folder = sys.argv[1]
    summary = dict(line.split(None, 1) for line in open(f"{folder}/summary.txt") if line.strip())
    print(" ".join(f"{key} {value.strip()}" for key, value in summary.items()))
    groups = defaultdict(list)
    for line in open(f"{folder}/endpoints.tsv"):
        side, slack, start, end = line.rstrip("\n").split("\t")
        groups[(side, unit_of(start), unit_of(end))].append((float(slack), start, end))
    if not groups:
        print("no endpoint within 50 ps of failing")
    for (side, start, end), paths in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        worst = min(paths)
        print(f"{'setup' if side == 'max' else 'hold'}  {start} -> {end}: {len(paths)} endpoints, "
              f"worst {worst[0]:.1f} ps, slack sum {sum(slack for slack, _, _ in paths):.1f} ps, "
              f"from {worst[1]} to {worst[2]}")


if __name__ == "__main__":
    main()
