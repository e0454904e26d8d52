#!/usr/bin/env python3
import argparse
import glob
import math
import multiprocessing
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6
SMALL_UM = 1.0
OUTLINE_LAYER = 235
WIRING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}   # M2 to M9 and V1 to V8


# WINDOW OF ONE CUT
# sign-off writes every shape that touches the window enlarged by its margin,
# whole, and the nearest tap cell. The square whose enlarged box touches the
# most shapes is taken as the window, so long straps and the tap do not move
# it. A cut with no wiring above M1 lies over empty die
# (the notch) and is counted apart.
def read_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = None
    boxes = []
    wired = False
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        layer = layout.get_info(index).layer
        if layer == OUTLINE_LAYER:
            outline = region.bbox().to_dtype(layout.dbu)
            continue
        wired = wired or (layer in WIRING_LAYERS and not region.is_empty())
        boxes.extend(shape.bbox().to_dtype(layout.dbu) for shape in region.each())
    if outline is None:
        raise RuntimeError(f"{path}: no outline")
    if not wired:
        return None, False, None

    columns = math.ceil(outline.width() / WINDOW_UM)
    lines = math.ceil(outline.height() / WINDOW_UM)
    width = outline.width() / columns
    height = outline.height() / lines

    candidates = set()
    for box in boxes:
        if max(box.width(), box.height()) < SMALL_UM:
            column = min(int((box.center().x - outline.left) / width), columns - 1)
            line = min(int((box.center().y - outline.bottom) / height), lines - 1)
            candidates.add((column, line))
    if not candidates:
        raise RuntimeError(f"{path}: no small shapes to place the window by")

    scores = []
    for column, line in candidates:
        zone = db.DBox(outline.left + column * width, outline.bottom + line * height,
                       outline.left + (column + 1) * width, outline.bottom + (line + 1) * height).enlarged(MARGIN_UM)
        touching = sum(1 for box in boxes if box.touches(zone))
        scores.append((touching / len(boxes), (column, line)))
    scores.sort(reverse=True)
    tie = len(scores) > 1 and scores[1][0] == scores[0][0]
    return scores[0][1], tie, columns * lines


# UNION OVER DRAWS
def main():
    parser = argparse.ArgumentParser(description="squares of the die that sampled DRC runs covered")
    parser.add_argument("folders", nargs="+", help="drc folders of signoff runs, one per draw")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    pool = multiprocessing.Pool(arguments.jobs)

    seen = set()
    total = None
    for folder in arguments.folders:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no window cuts")
        squares = []
        ties = 0
        empty = 0
        for square, tie, count in pool.map(read_window, files):
            if square is None:
                empty += 1
                continue
            squares.append(square)
            ties += tie
            total = count
        new = set(squares) - seen
        seen |= set(squares)
        print(f"{folder}: {len(files)} windows, {empty} over empty die, {len(set(squares))} placed on distinct squares, "
              f"{ties} ties, {len(new)} new, union {len(seen)} of {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
