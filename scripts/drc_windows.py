#!/usr/bin/env python3
# Die windows that sign-off drc runs checked, from the clips each run left in
# its drc folder, and how many of a die's windows their union covers.
import glob
import os
import sys

import klayout.db as kdb


def windows_of(run, columns, rows):
    boxes = set()
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips:
        raise FileNotFoundError(f"no window clips in {run}/drc")
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        top = layout.top_cell()

        # A clip keeps every shape that touches its window whole, so the
        # window is where the bounding boxes of all layers overlap; the die
        # outline layer covers everything and is left out.
        window = None
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box == top.dbbox():
                continue
            # a layer whose shapes only touch the window's edge is skipped
            overlap = box if window is None else window & box
            if not overlap.empty():
                window = overlap
        if window is None or window.empty():
            raise ValueError(f"{clip}: no window found")
        centre = window.center()
        die = top.dbbox()
        column = int((centre.x - die.left) / die.width() * columns)
        row = int((centre.y - die.bottom) / die.height() * rows)
        boxes.add((column, row))
    return boxes


def main(grid, runs):
    columns, rows = (int(count) for count in grid.split("x"))
    total = columns * rows
    seen = set()
    for run in runs:
        boxes = windows_of(run, columns, rows)
        seen |= boxes
        print(f"{run}: {len(boxes)} windows, {len(seen)} of {total} so far")
    verdict = "all" if len(seen) >= total else "not all"
    print(f"union: {len(seen)} of {total} windows ({verdict})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print("usage: drc_windows.py COLUMNSxROWS RUN_FOLDER...")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
