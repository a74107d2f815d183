#!/usr/bin/env python3
"""Withdrawn SRAM check"""

import gzip
import os
import sys

WITHDRAWN = b"fakeram7_256x256"
NETLISTS = (".v", ".sv", ".vg")
LAYOUTS = (".def", ".def.gz", ".gds", ".gds.gz", ".gds2", ".oas")
LEF_LISTS = (".lef", ".mk", ".cfg", ".tcl", ".log")


def kind_of(name):
    for kind, endings in (("netlist", NETLISTS), ("layout", LAYOUTS), ("LEF list", LEF_LISTS)):
        if name.endswith(endings):
            return kind
    return None


def holds(path):
    opener = gzip.open if path.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as stream:
        while True:
            block = stream.read(1 << 22)
            if not block:
                return False
            if WITHDRAWN in tail + block:
                return True
            tail = block[-len(WITHDRAWN):]


def main():
    roots = sys.argv[1:] or ["build"]
    found = []
    counts = {}
    for root in roots:
        if not os.path.isdir(root):
            print("FAIL: %s is not a folder" % root)
            return 1
        print("Withdrawn SRAM check under %s" % root)
        for folder, subfolders, files in os.walk(root):
            for name in subfolders + files:
                if WITHDRAWN.decode() in name:
                    found.append(os.path.join(folder, name) + " (file name)")
            for name in files:
                kind = kind_of(name)
                path = os.path.join(folder, name)
                # Links into the kit are looked at by name only; the kit's own files are not the build's.
                if kind is None or os.path.islink(path):
                    continue
                counts[kind] = counts.get(kind, 0) + 1
                if holds(path):
                    found.append("%s (%s)" % (path, kind))
    print("  scanned %s" % ", ".join("%d %s files" % (count, kind) for kind, count in sorted(counts.items())))
    if not counts.get("netlist") or not counts.get("layout"):
        print("FAIL: no netlist or no layout to scan; the check could not run")
        return 1
    for item in found:
        print("  FAIL  %s names %s" % (item, WITHDRAWN.decode()))
    if found:
        print("WITHDRAWN CHECK FAILED: %d files" % len(found))
        return 1
    print("WITHDRAWN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
