#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

USAGE = "patch_gds.py --patch FILE IN.gds OUT.gds"


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--patch", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"PATCH FAILED: {arguments.source} has {len(tops)} top cells")
        return 2
    top = tops[0]

    added = 0
    with open(arguments.patch) as patch:
        for number, line in enumerate(patch, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] != "add" or len(words) != 6:
                print(f"PATCH FAILED: {arguments.patch}:{number}: expected 'add LAYER/DATATYPE X0 Y0 X1 Y1'")
                return 2
            layer, datatype = map(int, words[1].split("/"))
            box = db.DBox(*map(float, words[2:]))
            top.shapes(layout.layer(layer, datatype)).insert(box)
            added += 1

    layout.write(arguments.target)
    print(f"PATCH DONE: {added} shapes added to {top.name} in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
