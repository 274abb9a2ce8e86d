#!/usr/bin/env python3
"""usage: bad_pins.py KIND IN.def OUT.def

Writes a bad copy of a placed DEF for the pin order check: 'swap' swaps the
placements of row_tdata[0] and row_tdata[1] on the west edge, 'edge' moves
dx_tvalid from the east edge to the west edge at the same height.
"""

import re
import sys


def placement(text, name):
    match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;",
                      text, re.M | re.S)
    if not match:
        raise SystemExit(f"bad_pins: no placed pin {name}")
    return match


def main():
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    if kind == "swap":
        first, second = placement(text, "row_tdata[0]"), placement(text, "row_tdata[1]")
        a, b = first.span(1)[0], first.span(2)[1]
        c, d = second.span(1)[0], second.span(2)[1]
        pieces = sorted([(a, b, text[c:d]), (c, d, text[a:b])], reverse=True)
        for start, end, value in pieces:
            text = text[:start] + value + text[end:]
    elif kind == "edge":
        pin = placement(text, "dx_tvalid")
        west = placement(text, "row_tdata[0]")
        text = text[:pin.start(1)] + west.group(1) + text[pin.end(1):]
    else:
        raise SystemExit(f"bad_pins: no kind {kind}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
