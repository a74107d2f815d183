#!/usr/bin/env python3
"""First cells behind the ports"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

from def_reader import Def, Lef

SUPPLY = ("POWER", "GROUND")


def kind(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True, help="folder with the cell and SRAM LEFs")
    parser.add_argument("--list", action="store_true", help="print every port, not only the bare ones")
    options = parser.parse_args()

    print("Port cells: reading %s" % options.def_file)
    try:
        lef = Lef(sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
        design = Def(options.def_file)
    except (OSError, ValueError) as error:
        print("FAIL: the check could not run: %s" % error)
        return 1
    if not lef.direction:
        print("FAIL: no cell LEF in %s" % options.lef_dir)
        return 1

    # Net of each port
    port_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net

    # Drivers of outputs and loads of inputs
    tally = Counter()
    bare = []
    for port, info in sorted(design.pins.items()):
        if info["use"] in SUPPLY:
            continue
        direction = info["direction"] or "INPUT"
        net = port_net.get(port)
        cells = []
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                continue
            master = design.components[inst][0]
            pin_direction = lef.direction.get((master, pin))
            wanted = "OUTPUT" if direction == "OUTPUT" else "INPUT"
            if pin_direction == wanted or (pin_direction is None and wanted == "INPUT"):
                cells.append((inst, master))
        kinds = {kind(master) for _, master in cells}
        if not cells:
            verdict = "unconnected"
        elif kinds == {"tie"}:
            verdict = "tie"
        elif kinds <= {"buffer"}:
            verdict = "buffer"
        elif kinds <= {"buffer", "inverter"}:
            verdict = "inverter"
        else:
            verdict = "logic"
        tally[verdict] += 1
        line = "  %-6s %-22s %-11s %s" % (direction.lower(), port, verdict,
                                          " ".join("%s (%s)" % cell for cell in cells[:3])
                                          + (" and %d more" % (len(cells) - 3) if len(cells) > 3 else ""))
        if verdict == "logic":
            bare.append(port)
        if options.list or verdict == "logic":
            print(line)

    print("Port cells: %d ports: %s" % (sum(tally.values()),
                                        ", ".join("%d %s" % (count, name) for name, count in sorted(tally.items()))))
    if bare:
        print("PORT CELLS FAILED: %d ports meet logic directly: %s" % (len(bare), ", ".join(bare[:10])))
        return 1
    print("PORT CELLS PASSED: every port meets a buffer, an inverter or a tie cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
