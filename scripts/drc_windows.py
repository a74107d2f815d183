#!/usr/bin/env python3
"""DRC windows read by samples"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

from signoff_extraction import sha256

WINDOW_UM = 10.0
SMALL_UM2 = 0.01
MARGIN_UM = 1.0


def grid(outline):
    columns = math.ceil(round(outline.width(), 6) / WINDOW_UM)
    lines = math.ceil(round(outline.height(), 6) / WINDOW_UM)
    return columns, lines


def window_square(path):
    """The grid square that one window file was cut around, and the die outline that the file carries."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox()
    columns, lines = grid(outline)
    step_x = outline.width() / columns
    step_y = outline.height() / lines
    xs = []
    ys = []

    # Collect the centres of the small shapes (vias and pin pieces)
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * box.height() * layout.dbu ** 2 < SMALL_UM2:
                centre = box.center()
                xs.append(centre.x * layout.dbu)
                ys.append(centre.y * layout.dbu)
            shapes.next()
    if len(xs) < 100:
        raise ValueError("%s: %d small shapes, too few to place the window" % (path, len(xs)))

    # Find the square whose zone holds the most centres. The cut adds 0.6 um around the square and keeps the shapes
    # that touch it whole, and adds one tap for the latch-up rule, so 1 um and a few per cent are allowed outside.
    # No other square may come close.
    inside = {}
    for x, y in zip(xs, ys):
        first_column = math.floor((x - outline.left - MARGIN_UM) / step_x)
        last_column = math.floor((x - outline.left + MARGIN_UM) / step_x)
        first_line = math.floor((y - outline.bottom - MARGIN_UM) / step_y)
        last_line = math.floor((y - outline.bottom + MARGIN_UM) / step_y)
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                inside[(column, line)] = inside.get((column, line), 0) + 1
    ranked = sorted(inside.items(), key=lambda item: -item[1])
    square, count = ranked[0]
    runner_up = ranked[1][1] if len(ranked) > 1 else 0
    if count < 0.97 * len(xs) or runner_up >= 0.95 * count:
        raise ValueError("%s: best square %s holds %d of %d small shapes, the next %d" %
                         (path, square, count, len(xs), runner_up))
    return square, outline


def read_sample(folder, layout_digest):
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as stream:
        report = json.load(stream)
    if layout_digest not in report.get("inputs", {}).values():
        raise ValueError("%s: the run did not read the layout (sha256 %s)" % (report_path, layout_digest[:16]))
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise ValueError("%s: no drc check" % report_path)
    if drc.get("status") != "pass":
        raise ValueError("%s: drc %s" % (report_path, drc.get("status")))

    # Take the sample's size from the run's own note
    note = [text for text in drc.get("notes", []) if "windows" in text]
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(note))
    if not match:
        raise ValueError("%s: no note of the windows read" % report_path)
    drawn, total = int(match.group(1)), int(match.group(2))

    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(files) != drawn:
        raise ValueError("%s: %d window files, the note says %d" % (folder, len(files), drawn))
    squares = set()
    outline = None
    for path in files:
        square, this_outline = window_square(path)
        if outline is not None and this_outline != outline:
            raise ValueError("%s: outline %s, the others %s" % (path, this_outline, outline))
        outline = this_outline
        if square in squares:
            raise ValueError("%s: square %s read twice in one sample" % (path, square))
        squares.add(square)
    columns, lines = grid(outline)
    if columns * lines != total:
        raise ValueError("%s: %d x %d squares, the note says %d windows" % (folder, columns, lines, total))
    return squares, total, outline


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the part's name, for the summary line")
    parser.add_argument("--def", dest="layout", required=True, help="the layout's DEF, which every run must have read")
    parser.add_argument("runs", nargs="+", help="sign-off run folders with report.json and drc/window*.gds")
    args = parser.parse_args()

    try:
        layout_digest = sha256(args.layout)
    except OSError as error:
        sys.exit("drc windows: %s" % error)
    print("layout %s, sha256 %s" % (args.layout, layout_digest[:16]), flush=True)
    union = set()
    total = None
    outline = None
    for folder in args.runs:
        print("reading %s" % folder, flush=True)
        try:
            squares, windows, this_outline = read_sample(folder, layout_digest)
        except (OSError, ValueError) as error:
            sys.exit("drc windows: %s" % error)
        if total is not None and (windows, this_outline) != (total, outline):
            sys.exit("drc windows: %s reads another die (%d windows, %s)" % (folder, windows, this_outline))
        total, outline = windows, this_outline
        new = len(squares - union)
        union |= squares
        print("  %d windows, %d not read by an earlier sample" % (len(squares), new), flush=True)

    print("%s: %d samples read %d distinct windows of %d; %d windows read by none" %
          (args.name, len(args.runs), len(union), total, total - len(union)))


if __name__ == "__main__":
    main()
