#!/usr/bin/env python3
"""Bump feed points"""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(path):
    """Centre x, bottom and top y of each vertical M9 strap of VDD and VSS, in um."""
    straps = {"VDD": [], "VSS": []}
    dbu = None
    net = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if dbu is None:
                units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    dbu = float(units.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = STRIPE.search(line)
            if match and net in straps:
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                if x0 == x1:
                    straps[net].append((x0 / dbu, min(y0, y1) / dbu, max(y0, y1) / dbu))
    if dbu is None:
        sys.exit("%s: no UNITS" % path)
    return dbu, straps


def die_size(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
    sys.exit("%s: no DIEAREA" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--columns", type=int, default=6)
    parser.add_argument("--rows", type=int, default=8)
    parser.add_argument("--pitch-x", type=float, default=31.2)
    parser.add_argument("--pitch-y", type=float, default=34.4)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    args = parser.parse_args()

    dbu, straps = read_straps(args.def_file)
    die = die_size(args.def_file)
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    for net, found in straps.items():
        if not found:
            sys.exit("%s: no M9 strap of %s" % (args.def_file, net))

    # Centre the bump array on the die; the rails alternate in a checkerboard, VDD in the south-west corner
    x_origin = (width - (args.columns - 1) * args.pitch_x) / 2
    y_origin = (height - (args.rows - 1) * args.pitch_y) / 2
    bumps = {"VDD": [], "VSS": []}
    for row in range(args.rows):
        for column in range(args.columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps[net].append((x_origin + column * args.pitch_x, y_origin + row * args.pitch_y))

    # Put feed points along every strap of the bump's net under its pad
    half = args.pad / 2
    offsets = []
    position = -half + args.step / 2
    while position < half:
        offsets.append(position)
        position += args.step
    print("# %d VDD and %d VSS bumps, %.1f x %.1f um pitch, %.0f um pads, feed points every %.0f um along the straps"
          % (len(bumps["VDD"]), len(bumps["VSS"]), args.pitch_x, args.pitch_y, args.pad, args.step))
    for net in ("VDD", "VSS"):
        points = []
        for bump_x, bump_y in bumps[net]:
            under = [strap for strap in straps[net] if abs(strap[0] - bump_x) <= half]
            if not under:
                sys.exit("bump at %.1f %.1f covers no M9 strap of %s" % (bump_x, bump_y, net))
            for strap_x, bottom, top in under:
                for offset in offsets:
                    y = bump_y + offset
                    if bottom <= y <= top:
                        points.append('["M9", %.3f, %.3f]' % (strap_x, y))
        sys.stderr.write("%s: %d bumps, %d feed points\n" % (net, len(bumps[net]), len(points)))
        lines = []
        for index in range(0, len(points), 6):
            lines.append("  " + ", ".join(points[index:index + 6]) + ",")
        print("sources.%s = [\n%s\n]" % (net, "\n".join(lines)))


if __name__ == "__main__":
    main()
