#!/usr/bin/env python3
"""Setup endpoints by path class"""

import argparse
import re
import sys
from collections import defaultdict

from timing_facts import fact_files, read_ends

# Units clocked by clk_reg; every other unit runs on clk_core
REG_CLOCK_UNITS = ("u_regport", "u_reg_reset", "u_reg_reset_local")

PORT_GROUPS = (
    ("flt_", "flt_"), ("rx_", "rx_/rpl_"), ("rpl_", "rx_/rpl_"), ("sch_", "sch_/rsp_"), ("rsp_", "sch_/rsp_"),
    ("axi_", "axi_/db_"), ("db_", "axi_/db_"), ("reg_", "reg_"), ("rst_", "resets"), ("scan_", "scan"),
)


def port_group(name):
    """Interface of a port, by its prefix."""
    for prefix, group in PORT_GROUPS:
        if name.startswith(prefix):
            return group
    raise ValueError("port %s belongs to no interface" % name)


def unit(pin):
    """Top-level unit of a timer's pin name, such as u_fault."""
    return re.split(r"[./]", pin, maxsplit=1)[0]


def is_sram(pin):
    return re.search(r"\.u_macro/", pin) is not None


def classify(mode, end, start):
    """Path class of one setup endpoint and its startpoint."""
    if mode != "func":
        return "shift: every path"
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port and end_port:
        return "port to port: %s" % port_group(start)
    if start_port:
        return "input: %s" % port_group(start)
    if end_port:
        return "output: %s" % port_group(end)
    if (unit(start) in REG_CLOCK_UNITS) != (unit(end) in REG_CLOCK_UNITS):
        return "register-port crossing bound"
    if is_sram(end):
        return "SRAM input: %s" % unit(end)
    if is_sram(start):
        return "SRAM output: %s" % unit(start)
    return "core to core: %s -> %s" % (unit(start), unit(end))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder (with timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--margin", type=float, default=0.0, help="count endpoints under this slack, in ns")
    parser.add_argument("--list", type=int, default=0, help="print this many worst endpoints of each class")
    options = parser.parse_args()

    facts = fact_files(options.run, options.corners.split())
    if not facts:
        print("FAIL: no timing facts under %s" % options.run)
        return 1

    print("Setup endpoints under %+.1f ps by class: count, worst slack and total negative slack in ps"
          % (options.margin * 1000))
    for mode, corner, path in facts:
        ends = sorted(read_ends(path, "max")[0])
        short = [end for end in ends if end[0] < options.margin]
        tally = defaultdict(list)
        for slack, end, start in short:
            tally[classify(mode, end, start)].append((slack, end, start))
        total = sum(min(slack, 0.0) for slack, _, _ in ends)
        print("%s %s: %d of %d endpoints, worst %+.1f ps, total %.1f ps"
              % (mode, corner, len(short), len(ends), ends[0][0] * 1000, total * 1000))
        for name in sorted(tally, key=lambda key: tally[key][0][0]):
            rows = tally[name]
            negative = sum(min(slack, 0.0) for slack, _, _ in rows)
            print("  %-44s %6d  %+7.1f  %9.1f" % (name, len(rows), rows[0][0] * 1000, negative * 1000))
            for slack, end, start in rows[:options.list]:
                print("      %+7.1f  %s <- %s" % (slack * 1000, end, start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
