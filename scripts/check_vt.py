#!/usr/bin/env python3
"""Threshold-voltage mix check"""

import re
import sys
from collections import Counter

from def_reader import Def

LIMIT_PCT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_vt.py PLACED.def")
        return 1
    try:
        design = Def(sys.argv[1])
    except (OSError, ValueError) as error:
        print("FAIL: the check could not run: %s" % error)
        return 1
    print("Vt mix check of %s" % sys.argv[1])
    mix = Counter()
    unknown = Counter()
    for master, *_ in design.components.values():
        if master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if match:
            mix[FLAVOURS[match.group(1)]] += 1
        elif master.startswith("fakeram"):
            continue
        else:
            unknown[master] += 1
    total = sum(mix.values())
    if not total:
        print("FAIL: no standard cell found; the check could not run")
        return 1
    for flavour, count in sorted(mix.items()):
        print("  %-5s %7d  %5.1f%%" % (flavour, count, 100.0 * count / total))
    if unknown:
        print("  FAIL  cells of no known flavour: %s" % ", ".join(sorted(unknown)[:5]))
        return 1
    share = 100.0 * mix["SLVT"] / total
    if share > LIMIT_PCT:
        print("VT CHECK FAILED: SLVT on %.1f%% of %d instances, over %.0f%%" % (share, total, LIMIT_PCT))
        return 1
    print("VT CHECK PASSED: SLVT on %.1f%% of %d instances" % (share, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
