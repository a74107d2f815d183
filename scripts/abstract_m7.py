#!/usr/bin/env python3
"""Abstract with open M7 tracks"""

import re
import sys


def obstruction_layers(text):
    """Split the OBS block of a one-macro LEF into {layer: [lines]}, in order."""
    start = text.index("\n  OBS")
    end = text.index("\n  END", start + 1)
    layers = {}
    current = None
    for line in text[start:end].splitlines()[2:]:
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            current = match.group(1)
            layers.setdefault(current, [])
        elif current and line.strip():
            layers[current].append(line)
    return start, end, layers


def main():
    if len(sys.argv) != 4:
        print("usage: abstract_m7.py CLOSED.lef EXACT.lef OUT.lef")
        return 1
    closed, exact, out = sys.argv[1:]
    with open(closed) as stream:
        closed_text = stream.read()
    with open(exact) as stream:
        exact_text = stream.read()
    try:
        start, end, layers = obstruction_layers(closed_text)
        exact_layers = obstruction_layers(exact_text)[2]
    except ValueError:
        print("FAIL: no OBS block in the abstracts")
        return 1
    if "M7" not in exact_layers:
        print("FAIL: the exact abstract has no M7 shapes")
        return 1
    layers["M7"] = exact_layers["M7"]
    body = ["", "  OBS"]
    for layer, lines in layers.items():
        body.append("    LAYER %s ;" % layer)
        body.extend(lines)
    with open(out, "w") as stream:
        stream.write(closed_text[:start] + "\n".join(body) + closed_text[end:])
    print("Abstract: %s, M7 with %d exact shapes" % (out, len(layers["M7"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
