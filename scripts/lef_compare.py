#!/usr/bin/env python3
"""usage: lef_compare.py FIRST.lef SECOND.lef

PIN and OBS blocks are compared as text in any order, with comments left out.
"""
import re
import sys


def blocks(path):
    try:
        lines = [line.split("#", 1)[0].rstrip() for line in open(path)]
    except OSError as error:
        raise SystemExit(f"LEF COMPARE FAIL: cannot read {path}: {error}")
    found = {}
    other = []
    current = None
    for line in lines:
        if not line.strip():
            continue
        pin = re.match(r"^\s*PIN\s+(\S+)", line)
        if current is None and (pin or re.match(r"^\s*OBS\b", line)):
            current = pin.group(1) if pin else "OBS"
            body = [line.strip()]
            continue
        if current is not None:
            body.append(line.strip())
            if re.match(rf"^\s*END\s*{re.escape(current) if current != 'OBS' else ''}\s*$", line):
                found[current] = "\n".join(body)
                current = None
            continue
        other.append(line.strip())
    if current is not None:
        raise SystemExit(f"LEF COMPARE FAIL: block {current} of {path} has no end")
    return found, other


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first, first_other = blocks(sys.argv[1])
    second, second_other = blocks(sys.argv[2])
    differ = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
    if first_other != second_other:
        differ.append("(statements outside PIN and OBS)")
    if differ:
        print("LEF DIFFERENT: " + " ".join(differ[:20]))
        return 1
    print(f"LEF SAME: {len(first)} PIN and OBS blocks alike, in any order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
