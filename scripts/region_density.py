#!/usr/bin/env python3
"""Density by floorplan region"""

import argparse
import glob
import os
import re
import sys

from def_reader import Def, Lef

FILL = ("FILLER", "DECAP")


def hold_columns(design, lef):
    columns = {}
    for name, (master, x, y, orient, status) in design.components.items():
        match = re.search(r"u_hold[./]u_pair(\d+)[./]u_(low|high)[./]u_macro$", name)
        if match and x is not None:
            w, h = lef.size[master]
            box = (x, y, x + round(w * design.dbu), y + round(h * design.dbu))
            old = columns.get(int(match.group(1)))
            columns[int(match.group(1))] = box if old is None else (
                min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if len(columns) != 4:
        raise ValueError("%s: %d hold-buffer columns found, 4 expected" % (design.path, len(columns)))
    return [columns[key] for key in sorted(columns)]


def regions(design, lef):
    """Region name to (x0, y0, x1, y1) in database units, covering the core."""
    # Split the core at the hold buffer's SRAM columns: a channel west of each column, the east strip east of the
    # last one, and every row above the highest hold-buffer SRAM
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[5] for row in design.rows)
    y1 = max(row[2] for row in design.rows) + row_height(design)
    columns = hold_columns(design, lef)
    top = max(box[3] for box in columns)
    result = {}
    west = x0
    for index, box in enumerate(columns):
        result["channel %d" % index] = (west, y0, box[0], top)
        result["column %d" % index] = (box[0], y0, box[2], top)
        west = box[2]
    result["east strip"] = (west, y0, x1, top)
    result["above hold buffer"] = (x0, top, x1, y1)
    return result


def row_height(design):
    """The kit's row height, 0.27 um, in database units."""
    return 270 * design.dbu // 1000


# Rows are the DEF's own, which stop one halo short of every SRAM
def row_area(design, box):
    x0, y0, x1, y1 = box
    area = 0
    height = row_height(design)
    for site, rx, ry, count_x, count_y, step_x, step_y in design.rows:
        if not (y0 <= ry and ry + height <= y1 + 1):
            continue
        left, right = max(rx, x0), min(rx + count_x * step_x, x1)
        if right > left:
            area += (right - left) * height
    return area / float(design.dbu * design.dbu)


def cell_areas(design, lef, boxes):
    # Count each cell where its centre lies, taps included, fill and decap cells left out
    areas = {name: 0.0 for name in boxes}
    counts = {name: 0 for name in boxes}
    for name, (master, x, y, orient, status) in design.components.items():
        if x is None or master in lef.block or master.startswith(FILL):
            continue
        if master not in lef.size:
            raise ValueError("%s: no LEF size for %s" % (design.path, master))
        w, h = lef.size[master]
        cx, cy = x + w * design.dbu / 2, y + h * design.dbu / 2
        for region, (x0, y0, x1, y1) in boxes.items():
            if x0 <= cx < x1 and y0 <= cy < y1:
                areas[region] += w * h
                counts[region] += 1
                break
        else:
            raise ValueError("%s: cell %s at (%.3f, %.3f) is in no region" % (
                design.path, name, cx / design.dbu, cy / design.dbu))
    return areas, counts


def congestion_by_region(path, boxes, dbu):
    """Crowded gcells of a global-routing congestion report by region and direction."""
    from congestion_nets import read_congestion
    counts = {}
    for direction, nets, (x0, y0, x1, y1) in read_congestion(path):
        cx, cy = (x0 + x1) / 2 * dbu, (y0 + y1) / 2 * dbu
        region = next((name for name, (bx0, by0, bx1, by1) in boxes.items()
                       if bx0 <= cx < bx1 and by0 <= cy < by1), "outside the core")
        counts.setdefault(region, {}).setdefault(direction, 0)
        counts[region][direction] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF whose rows and regions are read")
    parser.add_argument("--lef-dir", required=True, help="folder with the cell and SRAM LEFs")
    parser.add_argument("--cells-from", help="DEF whose cells are counted by region, such as release 1.1's final layout, for the density "
                        "that its cells would have here (default: the same DEF)")
    parser.add_argument("--limit", type=float, default=55.0, help="density to flag, per cent of the rows")
    parser.add_argument("--congestion", help="congestion report of global routing, whose gcells over the adjusted capacity are "
                        "counted by region and direction")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        sys.exit("no LEF files in %s" % args.lef_dir)
    lef = Lef(lefs)
    design = Def(args.def_path)
    boxes = regions(design, lef)
    source = Def(args.cells_from) if args.cells_from else design
    areas, counts = cell_areas(source, lef, regions(source, lef))

    dbu = float(design.dbu)
    print("rows of %s; cells of %s" % (args.def_path, source.path))
    print("%-18s %-34s %10s %10s %8s %9s" % ("region", "box um", "rows um2", "cells um2", "cells", "density"))
    total_rows = total_cells = 0.0
    over = []
    for region, box in boxes.items():
        rows = row_area(design, box)
        if region.startswith("column"):
            if areas[region] > 0:
                print("%-18s %-34s %10.0f %10.1f %8d %9s" % (region, "", rows, areas[region], counts[region], "-"))
            continue
        density = 100.0 * areas[region] / rows if rows else float("inf")
        total_rows += rows
        total_cells += areas[region]
        text = "(%.1f, %.1f)-(%.1f, %.1f)" % tuple(value / dbu for value in box)
        print("%-18s %-34s %10.0f %10.1f %8d %8.1f%%" % (region, text, rows, areas[region], counts[region], density))
        if density > args.limit:
            over.append(region)
    print("%-18s %-34s %10.0f %10.1f %8s %8.1f%%" % ("all rows", "", total_rows, total_cells, "",
                                                     100.0 * total_cells / total_rows))
    if over:
        print("over %.0f%%: %s" % (args.limit, ", ".join(over)))
    if args.congestion:
        counts = congestion_by_region(args.congestion, boxes, dbu)
        print("gcells over the adjusted capacity in %s" % args.congestion)
        print("%-18s %11s %9s %7s" % ("region", "horizontal", "vertical", "all"))
        for region in list(boxes) + ["outside the core"]:
            if region in counts:
                by = counts[region]
                print("%-18s %11d %9d %7d" % (region, by.get("Horizontal", 0), by.get("Vertical", 0), sum(by.values())))
        print("%-18s %11d %9d %7d" % ("all", sum(c.get("Horizontal", 0) for c in counts.values()),
                                      sum(c.get("Vertical", 0) for c in counts.values()),
                                      sum(sum(c.values()) for c in counts.values())))


if __name__ == "__main__":
    main()
