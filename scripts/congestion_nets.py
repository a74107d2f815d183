#!/usr/bin/env python3
"""Nets through crowded gcells"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from def_reader import Def, Lef
from hold_buffers import Netlist


def read_congestion(path):
    """Gcells over the adjusted capacity: direction, nets and box in microns."""
    cells = []
    direction = nets = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("violation type:"):
                direction = text.split(":", 1)[1].split()[0]
            elif text.startswith("srcs:"):
                nets = [item[4:] for item in text.split()[1:] if item.startswith("net:")]
            elif text.startswith("bbox"):
                numbers = re.findall(r"-?\d+\.\d+", text)
                if len(numbers) != 4 or direction is None or nets is None:
                    raise ValueError("%s: unparsed line: %s" % (path, text))
                cells.append((direction, nets, tuple(float(value) for value in numbers)))
                direction = nets = None
    if not cells:
        raise ValueError("%s: no congested gcell" % path)
    return cells


def named_unit(inst):
    """Top-level unit in an instance's name, or None for a cell that synthesis or repair named."""
    match = re.match(r"(u_[a-z_]+)[./\\]", inst)
    return match.group(1) if match else None


def nearest_unit(netlist, inst, depth=8):
    """Unit of a cell: its own name's, or else that of the nearest named cell that it drives or is driven by."""
    seen = {inst}
    frontier = [inst]
    for _ in range(depth):
        following = []
        for cell in frontier:
            unit = named_unit(cell)
            if unit:
                return unit
            for (owner, pin), net in netlist.pins_of(cell):
                for neighbour, _ in netlist.loads.get(net, []) + [netlist.driver.get(net, ("PIN", ""))]:
                    if neighbour != "PIN" and neighbour not in seen:
                        seen.add(neighbour)
                        following.append(neighbour)
        frontier = following
    return "unnamed"


def place(netlist, inst, pin):
    """Unit or interface of one end of a net."""
    if inst == "PIN":
        return "port " + re.match(r"[a-z]+_", pin).group(0)
    unit = nearest_unit(netlist, inst)
    if netlist.master(inst).startswith("fakeram"):
        return unit + " SRAM"
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--congestion", required=True, help="congestion report of global routing")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same run")
    parser.add_argument("--lef-dir", required=True, help="folder with the cell and SRAM LEFs")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), required=True,
                        help="area in um")
    parser.add_argument("--top", type=int, default=12, help="groups and nets to print")
    options = parser.parse_args()

    cells = read_congestion(options.congestion)
    x1, y1, x2, y2 = options.box
    inside = [cell for cell in cells
              if x1 <= (cell[2][0] + cell[2][2]) / 2 <= x2 and y1 <= (cell[2][1] + cell[2][3]) / 2 <= y2]
    print("Congestion: %d of %d crowded gcells lie in (%.0f, %.0f) - (%.0f, %.0f) um: %s"
          % (len(inside), len(cells), x1, y1, x2, y2,
             ", ".join("%d %s" % (count, name.lower()) for name, count in Counter(c[0] for c in inside).items())))
    if not inside:
        return 0

    lef = Lef(sorted(glob.glob(os.path.join(options.lef_dir, "*.lef"))))
    print("Congestion: reading %s" % options.def_file, flush=True)
    netlist = Netlist(Def(options.def_file), lef)
    pins = defaultdict(list)
    for (inst, pin), net in netlist.net_of.items():
        pins[inst].append(((inst, pin), net))
    netlist.pins_of = lambda inst: pins.get(inst, [])

    crossings = Counter()
    for _, nets, _ in inside:
        crossings.update(nets)
    groups = defaultdict(lambda: [0, 0])
    labels = {}
    missing = 0
    for net, count in crossings.items():
        if net not in netlist.driver and net not in netlist.loads:
            missing += 1
            continue
        source = netlist.source(net)
        if source is None:
            # SRAM read data: the SRAM views give their outputs no direction
            source = next(((inst, pin) for inst, pin in netlist.loads.get(net, [])
                           if inst != "PIN" and netlist.master(inst).startswith("fakeram") and pin.startswith("rd_out")), None)
        start = place(netlist, *source) if source else "undriven"
        ends = sorted({place(netlist, inst, pin) for inst, pin in netlist.sinks(net)})
        kind = "clock " if net.startswith("clknet") else ""
        label = "%s%s -> %s" % (kind, start, ", ".join(ends) if len(ends) <= 3 else "%s and %d more" % (", ".join(ends[:3]), len(ends) - 3))
        labels[net] = label
        groups[label][0] += 1
        groups[label][1] += count
    if missing:
        print("FAIL: %d nets of the report are not in %s" % (missing, options.def_file))
        return 1

    total = sum(crossings.values())
    print("Nets through them: %d, crossing %d gcell sides in all" % (len(crossings), total))
    print("By source and loads (through buffers): nets, gcells crossed, share")
    for label, (nets, count) in sorted(groups.items(), key=lambda item: -item[1][1])[:options.top]:
        print("  %-70s %5d %6d %5.1f %%" % (label, nets, count, 100.0 * count / total))
    print("Nets crossing the most gcells")
    for net, count in crossings.most_common(options.top):
        print("  %-24s %4d  %s" % (net, count, labels[net]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
