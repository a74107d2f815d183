#!/usr/bin/env python3
"""Hold endpoints under a margin"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from def_reader import Def, Lef
from hold_buffers import Netlist
from timing_facts import fact_files, read_ends

CLASSES = (
    "scan-in port to first flop",
    "shift hop within one clock leaf",
    "shift hop between clock leaves",
    "functional input port",
    "output port",
    "SRAM input",
    "functional register path",
)


def split_pin(name):
    """Instance and pin of a timer's pin name, the instance as the DEF escapes it."""
    inst, _, pin = name.rpartition("/")
    if not inst:
        return "PIN", name
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", inst), pin


def classify(netlist, end, start):
    end_inst, end_pin = split_pin(end)
    start_inst, start_pin = split_pin(start)
    if end_inst == "PIN":
        return "output port"
    if netlist.master(end_inst).startswith("fakeram"):
        return "SRAM input"
    if start_inst == "PIN":
        return "scan-in port to first flop" if start_pin.startswith("scan_in") else "functional input port"
    if end_pin == "SI":
        launch = netlist.net_of.get((start_inst, "CLK"))
        capture = netlist.net_of.get((end_inst, "CLK"))
        if launch is None or capture is None:
            raise ValueError("no clock net at %s or %s" % (start, end))
        return "shift hop within one clock leaf" if launch == capture else "shift hop between clock leaves"
    return "functional register path"


def read_congestion(path):
    """Gcells over the adjusted capacity after global routing, as (x1, y1, x2, y2) in microns."""
    boxes = []
    with open(path) as stream:
        for line in stream:
            if line.strip().startswith("bbox"):
                numbers = re.findall(r"-?\d+\.\d+", line)
                if len(numbers) != 4:
                    raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
                boxes.append(tuple(float(value) for value in numbers))
    if not boxes:
        raise ValueError("%s: no congested gcell" % path)
    return boxes


def crowded(netlist, end, boxes, reach):
    """Whether an endpoint's cell lies within reach (um) of a gcell over capacity."""
    inst, _ = split_pin(end)
    if inst == "PIN":
        x, y = netlist.design.pins[end]["at"]
    else:
        _, x, y, _, _ = netlist.design.components[inst]
    x /= netlist.design.dbu
    y /= netlist.design.dbu
    return any(x1 - reach <= x <= x2 + reach and y1 - reach <= y <= y2 + reach for x1, y1, x2, y2 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder (with timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the run timed")
    parser.add_argument("--lef-dir", required=True, help="folder with the cell LEFs")
    parser.add_argument("--margin", type=float, default=0.010, help="hold margin in ns")
    parser.add_argument("--corners", default="FF TT SS")
    parser.add_argument("--congestion", help="congestion report of global routing: count the ends near its gcells")
    parser.add_argument("--reach", type=float, default=5.0, help="distance in um from a congested gcell")
    parser.add_argument("--list", type=int, default=0, help="print this many worst endpoints of each mode and corner")
    options = parser.parse_args()

    facts = fact_files(options.run, options.corners.split())
    if not facts:
        print("FAIL: no timing facts under %s" % options.run)
        return 1

    lef = Lef(sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    print("Hold margin: reading %s" % options.def_file, flush=True)
    netlist = Netlist(Def(options.def_file), lef)

    boxes = read_congestion(options.congestion) if options.congestion else None
    if boxes:
        print("Congestion: %d gcells over the adjusted capacity in %s" % (len(boxes), options.congestion))
    print("Hold endpoints under %.1f ps, by class: count and worst slack in ps%s"
          % (options.margin * 1000, ", and count within %.0f um of a congested gcell" % options.reach if boxes else ""))
    for mode, corner, path in facts:
        ends, worst = read_ends(path, "min")
        short = sorted(end for end in ends if end[0] < options.margin)
        tally = defaultdict(list)
        near = defaultdict(int)
        for slack, end, start in short:
            name = classify(netlist, end, start)
            tally[name].append(slack)
            if boxes and crowded(netlist, end, boxes, options.reach):
                near[name] += 1
        print("%s %s: %d of %d endpoints, worst %.1f ps" % (mode, corner, len(short), len(ends), worst * 1000))
        for name in CLASSES:
            if tally[name]:
                print("  %-34s %5d  %6.1f%s" % (name, len(tally[name]), min(tally[name]) * 1000,
                                                "  %5d" % near[name] if boxes else ""))
        for slack, end, start in short[:options.list]:
            print("    %6.1f  %s <- %s" % (slack * 1000, end, start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
