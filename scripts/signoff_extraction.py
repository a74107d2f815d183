#!/usr/bin/env python3
"""Sign-off extraction lookup"""

import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        print("usage: signoff_extraction.py RUN_FOLDER DEF [OTHER_FILE ...]")
        return 2
    run, layout, others = sys.argv[1], sys.argv[2], sys.argv[3:]
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        print("%s: no report.json" % run)
        return 1
    with open(report_path) as stream:
        report = json.load(stream)
    inputs = report.get("inputs", {})

    # The run must have read this DEF, and its parasitics check must have passed
    layout_hash = sha256(layout)
    read = [name for name, value in inputs.items() if value == layout_hash and name.endswith(".def")]
    parasitics = report.get("checks", {}).get("parasitics", {})
    spef = os.path.join(run, "parasitics", "SS.spef")
    print("run %s (verdict %s)" % (run, report.get("verdict")))
    print("layout %s sha256 %s, read by the run: %s" % (layout, layout_hash, ", ".join(read) if read else "no"))
    print("parasitics check: %s" % parasitics.get("status", "not run"))
    for item in parasitics.get("items", []):
        print("  %s %s: %s" % (item.get("status"), item.get("name"), item.get("text")))
    for other in others:
        other_hash = sha256(other)
        same = [name for name, value in inputs.items() if value == other_hash]
        print("%s sha256 %s, read by the run: %s" % (other, other_hash, ", ".join(same) if same else "no"))
    if not read or parasitics.get("status") != "pass" or not os.path.exists(spef):
        return 1
    print("spef %s" % spef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
