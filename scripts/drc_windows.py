#!/usr/bin/env python3
"""Count the die windows that runs of the sign-off command's drc check drew.

usage: drc_windows.py --die W H RUN_FOLDER... [--window UM] [--halo UM]

A clip keeps every shape that touches its window, so its window is found by
a vote of the layers that lie within one window and its halo (0.6 um was
seen; --halo allows 0.75).
"""
import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db


def votes(spans, size, count, halo):
    """The window index on one axis whose spans are longest in sum."""
    tally = {}
    for low, high in spans:
        for index in range(count):
            if index * size - halo <= low and high <= (index + 1) * size + halo:
                tally[index] = tally.get(index, 0) + (high - low)
    if not tally:
        return None
    return max(sorted(tally), key=lambda index: tally[index])


def window_of(path, width, height, columns, rows, halo):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        # a layer cut by the window on an axis lies within the window and
        # its halo there
        if box.width() <= width + 2 * halo:
            xs.append((box.left, box.right))
        if box.height() <= height + 2 * halo:
            ys.append((box.bottom, box.top))
    column = votes(xs, width, columns, halo)
    row = votes(ys, height, rows, halo)
    if column is None or row is None:
        raise ValueError(f"{path}: no layer lies within one window")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--halo", type=float, default=0.75)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    total = columns * rows
    drawn = set()
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            print(f"DRC WINDOWS FAIL: {run} holds no drc/window*.gds")
            return 1
        windows = set()
        for clip in clips:
            try:
                windows.add(window_of(clip, args.die[0] / columns, args.die[1] / rows, columns, rows,
                                      args.halo))
            except (RuntimeError, ValueError) as error:
                print(f"DRC WINDOWS FAIL: {error}")
                return 1
        new = len(windows - drawn)
        drawn |= windows
        print(f"{run}: {len(clips)} clips, {len(windows)} windows, {new} not drawn by the runs before")
    print(f"DRC WINDOWS: {len(drawn)} of the die's {total} windows ({columns} x {rows}, "
          f"{args.die[0] / columns:.3f} x {args.die[1] / rows:.3f} um) drawn by {len(args.runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
