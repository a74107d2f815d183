#!/usr/bin/env python3
"""ECO changes by cell class"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from def_reader import Def, Lef
from hold_buffers import Netlist, classify
from hold_margin import read_congestion

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def is_fill(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


def vt_base(master):
    """Master name without its threshold-voltage suffix."""
    return VT_SUFFIX.sub("", master)


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return VT_NAMES[match.group(1)] if match else "other"


def route_segments(route):
    """Wire segments of a net's routing as (layer, x0, y0, x1, y1) in database units."""
    segments = []
    for chunk in re.split(r"(?=\b(?:ROUTED|NEW)\s)", route):
        head = re.match(r"(?:ROUTED|NEW)\s+(\w+)", chunk)
        if not head:
            continue
        layer = head.group(1)
        body = chunk[head.end():]
        body = re.split(r"\bRECT\b|\bVIRTUAL\b", body)[0]
        previous = None
        for match in POINT.finditer(body):
            x, y = match.groups()
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and point != previous:
                segments.append((layer,) + previous + point)
            previous = point
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--final", required=True, help="DEF the ECO ended with")
    parser.add_argument("--lef-dir", required=True, help="folder with the cell LEFs")
    parser.add_argument("--congestion", required=True, help="congestion report of the start's global routing")
    parser.add_argument("--hold-list", help="hold ends whose cones the Vt swap left alone")
    options = parser.parse_args()

    lef = Lef(sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    print("ECO cells: reading %s" % options.start, flush=True)
    start = Def(options.start)
    print("ECO cells: reading %s" % options.final, flush=True)
    final = Def(options.final)
    netlist = Netlist(final, lef)
    boxes = read_congestion(options.congestion)
    dbu = final.dbu

    added = [name for name, item in final.components.items() if name not in start.components and not is_fill(item[0])]
    removed = [name for name, item in start.components.items() if name not in final.components and not is_fill(item[0])]
    resized = [name for name, item in final.components.items()
               if name in start.components and not is_fill(item[0]) and start.components[name][0] != item[0]]
    moved = [name for name, item in final.components.items()
             if name in start.components and not is_fill(item[0]) and start.components[name][1:3] != item[1:3]]

    # A Vt swap keeps the cell's function, size and footprint and changes only its threshold voltage
    swapped = {name for name in resized if vt_base(start.components[name][0]) == vt_base(final.components[name][0])}
    print("Cells: %d added, %d removed, %d resized (%d Vt swaps, %d sizes), %d moved"
          % (len(added), len(removed), len(resized), len(swapped), len(resized) - len(swapped), len(moved)))
    by_vt = Counter("%s to %s" % (vt_of(start.components[name][0]), vt_of(final.components[name][0])) for name in swapped)
    for name, count in by_vt.most_common():
        print("  Vt %-31s %5d" % (name, count))
    by_class = Counter(classify(netlist, name) for name in added)
    for name, count in by_class.most_common():
        print("  %-34s %5d" % (name, count))
    for master, count in Counter(final.components[name][0] for name in added).most_common():
        print("  size %-29s %5d" % (master, count))

    # Ends that the new cells pad, against the swap's hold list
    if options.hold_list:
        with open(options.hold_list) as stream:
            lines = stream.read().split("\n")
        header = re.match(r"# (\d+) ", lines[0])
        listed = {line.replace("\\", "") for line in lines[1:] if line.strip()}
        if not header or int(header.group(1)) != len(listed):
            print("FAIL: %s does not begin with the count of its ends" % options.hold_list)
            return 1
        padded = set()
        for name in added:
            for inst, pin in netlist.sinks(netlist.net_of.get((name, "Y"))):
                padded.add(pin if inst == "PIN" else "%s/%s" % (inst.replace("\\", ""), pin))
        print("Padded ends: %d, %d of them in the swap's hold list of %d ends"
              % (len(padded), len(padded & listed), len(listed)))

    # Nets on the new cells' pins, and every net whose wiring differs from the start
    touched = {net for net, terms in final.nets.items() if any(inst in added for inst, _ in terms)}
    rerouted = {net for net in final.net_routes if start.net_routes.get(net) != final.net_routes[net]}
    print("Nets: %d on the new cells' pins, %d with wiring that differs from the start (%d of them beyond the new cells' nets)"
          % (len(touched), len(rerouted), len(rerouted - touched)))

    # Their wire by layer, and how many pass through a gcell that the start's global routing left over capacity
    length = defaultdict(float)
    crowded = set()
    for net in rerouted:
        for layer, x0, y0, x1, y1 in route_segments(final.net_routes[net]):
            length[layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
            for bx0, by0, bx1, by1 in boxes:
                if min(x0, x1) / dbu <= bx1 and max(x0, x1) / dbu >= bx0 and min(y0, y1) / dbu <= by1 and max(y0, y1) / dbu >= by0:
                    crowded.add((net, layer))
                    break
    print("Wire of those nets by layer (um): %s" % ", ".join("%s %.1f" % (layer, length[layer]) for layer in sorted(length)))
    by_layer = Counter(layer for _, layer in crowded)
    print("Nets with wire in a gcell over capacity: %d (%s)"
          % (len({net for net, _ in crowded}), ", ".join("%s %d" % item for item in sorted(by_layer.items())) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
