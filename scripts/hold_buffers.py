#!/usr/bin/env python3
"""Hold buffers by padded path"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

from def_reader import Def, Lef

HOLD_NAME = re.compile(r"^hold\d+$")
CLASSES = (
    "scan-in port to first flop",
    "shift hop within one clock leaf",
    "shift hop between clock leaves",
    "SRAM input",
    "functional input port",
    "functional register path",
    "other",
)


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    direction = design.pins.get(pin, {}).get("direction") or "INPUT"
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = design.components[inst][0]
                self.net_of[(inst, pin)] = net
                if lef.direction.get((master, pin)) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design.components[inst][0]

    def sinks(self, net, depth=0):
        """Pins behind a net, through buffers."""
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst != "PIN" and is_buffer(self.master(inst)) and depth < 64:
                out = self.net_of.get((inst, "Y"))
                if out:
                    found.extend(self.sinks(out, depth + 1))
                    continue
            found.append((inst, pin))
        return found

    def source(self, net, depth=0):
        """Driver ahead of a net, through buffers."""
        driver = self.driver.get(net)
        if not driver:
            return None
        inst, pin = driver
        if inst != "PIN" and is_buffer(self.master(inst)) and depth < 64:
            upstream = self.net_of.get((inst, "A"))
            if upstream:
                return self.source(upstream, depth + 1)
        return driver


def classify(netlist, hold):
    source = netlist.source(netlist.net_of.get((hold, "A")))
    sinks = netlist.sinks(netlist.net_of.get((hold, "Y")))
    sink_pins = {pin for _, pin in sinks}
    sink_masters = {netlist.master(inst) for inst, _ in sinks if inst != "PIN"}
    if any(master.startswith("fakeram") for master in sink_masters):
        return "SRAM input"
    if source and source[0] == "PIN":
        if source[1].startswith("scan_in"):
            return "scan-in port to first flop"
        return "functional input port"
    if sink_pins == {"SI"} and source:
        launch_clock = netlist.net_of.get((source[0], "CLK"))
        capture_clocks = {netlist.net_of.get((inst, "CLK")) for inst, _ in sinks}
        if capture_clocks == {launch_clock}:
            return "shift hop within one clock leaf"
        return "shift hop between clock leaves"
    if sinks:
        return "functional register path"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+", help="stage DEFs, each as STAGE=PATH or PATH")
    parser.add_argument("--lef-dir", required=True, help="folder with the cell LEFs")
    options = parser.parse_args()

    lef = Lef(sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    if not lef.direction:
        print("FAIL: no cell LEF in %s" % options.lef_dir)
        return 1

    rows = []
    for item in options.def_files:
        stage, _, path = item.rpartition("=")
        stage = stage or os.path.basename(path).split(".")[0]
        print("Hold buffers: reading %s" % path, flush=True)
        design = Def(path)
        netlist = Netlist(design, lef)
        holds = [name for name in design.components if HOLD_NAME.match(name)]
        tally = Counter(classify(netlist, hold) for hold in holds)
        cells = sum(1 for master, *_ in design.components.values()
                    if not master.startswith(("TAPCELL", "FILLER", "DECAP")))
        rows.append((stage, len(holds), cells, tally))

    width = max(len(name) for name in CLASSES)
    print("%-*s %s" % (width, "Hold buffers", " ".join("%9s" % row[0] for row in rows)))
    for name in CLASSES:
        print("%-*s %s" % (width, name, " ".join("%9d" % row[3][name] for row in rows)))
    print("%-*s %s" % (width, "total", " ".join("%9d" % row[1] for row in rows)))
    print("%-*s %s" % (width, "instances", " ".join("%9d" % row[2] for row in rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
