#!/usr/bin/env python3
"""Power by cell class"""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

from signoff_extraction import sha256

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
LEAKAGE_COLUMNS = ("instance", "cell", "leakage_w")
CLASSES = (
    ("sram_liberty", "SRAMs, Liberty views"),
    ("flip_flops", "flip-flops"),
    ("clock_tree", "clock-tree buffers"),
    ("clock_gates", "clock gates"),
    ("hold_buffers", "hold buffers"),
    ("logic", "logic"),
)
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
HOLD_NAME = re.compile(r"^hold\d+$")
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

# Allow 1 uW between the classes' sum and power_mw, far above the rounding of either sum
TOLERANCE_MW = 1e-3


class Failure(Exception):
    pass


def base_name(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else None


def classify(instance, cell, macro_mw):
    if cell.startswith("fakeram"):
        if cell not in macro_mw:
            raise Failure("SRAM %s (%s) has no [power] macro_mw figure" % (instance, cell))
        return "sram_liberty"
    base = base_name(cell)
    if base is None:
        raise Failure("cell %s of %s is neither a kit cell nor an SRAM" % (cell, instance))
    if instance.startswith(CLOCK_TREE_PREFIXES):
        if not base.startswith(("BUF", "INV", "CKINV")):
            raise Failure("clock-tree instance %s is a %s, not a buffer or inverter" % (instance, cell))
        return "clock_tree"
    # Count the cells that hold repair and the ECO inserted (holdN) as hold buffers. Setup repair also takes the HB
    # delay cell as a small buffer (rebufferN), and those count as logic.
    if HOLD_NAME.match(instance):
        return "hold_buffers"
    if base.startswith("ICG"):
        return "clock_gates"
    if base.startswith(("DFF", "SDF")):
        return "flip_flops"
    if base.startswith(("DHL", "DLL")):
        raise Failure("latch %s (%s) has no class, since the layout bars latches" % (instance, cell))
    return "logic"


def read_table(path, columns):
    """Rows of a tab-separated table as (instance, cell, {column: value}), every named column required."""
    if not os.path.isfile(path):
        raise Failure("%s: no such file" % path)
    rows = []
    seen = set()
    with open(path, newline="") as stream:
        header = stream.readline().rstrip("\r\n").split("\t")
        missing = [name for name in columns if name not in header]
        if missing:
            raise Failure("%s: no column %s in the header (%s)" % (path, ", ".join(missing), " ".join(header)))
        place = {name: header.index(name) for name in columns}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(header):
                raise Failure("%s line %d: %d fields, the header has %d" % (path, number, len(fields), len(header)))
            instance, cell = fields[place["instance"]], fields[place["cell"]]
            if not instance or not cell:
                raise Failure("%s line %d: no instance or cell name" % (path, number))
            if instance in seen:
                raise Failure("%s line %d: instance %s listed twice" % (path, number, instance))
            seen.add(instance)
            values = {}
            for name in columns[2:]:
                try:
                    values[name] = float(fields[place[name]])
                except ValueError:
                    raise Failure("%s line %d: %s is not a number (%r)" % (path, number, name, fields[place[name]]))
                if not math.isfinite(values[name]):
                    raise Failure("%s line %d: %s is %s" % (path, number, name, fields[place[name]]))
            rows.append((instance, cell, values))
    if not rows:
        raise Failure("%s: no rows" % path)
    return rows


def find_macro_mw(path):
    """The [power] macro_mw table of a sign-off configuration or of the first file it includes that has one."""
    if not os.path.isfile(path):
        raise Failure("%s: no such file" % path)
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise Failure("%s: %s" % (path, error))
    figures = config.get("power", {}).get("macro_mw")
    if figures:
        return figures, path

    # Follow the includes, which name paths from the project folder, where make and sign-off run
    for include in config.get("include", []):
        found = find_macro_mw(include)
        if found:
            return found
    return None


def figure(report, name, path):
    try:
        return float(report["checks"]["power"]["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise Failure("%s: no checks.power.figures.%s" % (path, name))


def read_layout(path):
    """Instances of a DEF with their cells, the number of nets marked USE CLOCK and the instances on them."""
    with open(path) as stream:
        text = stream.read()
    components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\b.*?^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise Failure("%s: no COMPONENTS or NETS section" % path)
    master = {name.replace("\\", ""): cell
              for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(0), re.M)}
    on_clock = set()
    count = 0
    for item in re.split(r"^\s*-\s", nets.group(0), flags=re.M)[1:]:
        if not re.search(r"\+\s*USE\s+CLOCK\b", item):
            continue
        count += 1
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)", item, maxsplit=1)[0]
        on_clock.update(name.replace("\\", "") for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN")
    return master, count, on_clock


def check_layout(report, run, layout, cells, classes):
    """The run read this DEF and timed its instances, and the clock-tree class is every buffer on its clock nets."""
    if not os.path.isfile(layout):
        raise Failure("%s: no such file" % layout)
    digest = sha256(layout)
    read = [name for name, value in report.get("inputs", {}).items() if value == digest and name.endswith(".def")]
    if not read:
        raise Failure("%s did not read %s (sha256 %s)" % (run, layout, digest[:16]))

    # Compare the instances as well, since a run also reads the DEF that its frozen check starts from
    master, count, on_clock = read_layout(layout)
    if master != cells:
        raise Failure("%s and the run's power table differ: %d instances only in the DEF, %d only in the table"
                      % (layout, len(master.keys() - cells.keys()), len(cells.keys() - master.keys())))
    print("Power classes: checks: %s read %s, the same %d instances" % (run, layout, len(master)), flush=True)

    tree = {name for name, kind in classes.items() if kind == "clock_tree"}
    buffers = {name for name in on_clock if (base_name(master[name]) or "").startswith(("BUF", "INV", "CKINV", "HB"))}
    if buffers != tree:
        outside = sorted(buffers - tree)[:3]
        idle = sorted(tree - buffers)[:3]
        raise Failure("clock-tree class against the %d clock nets of %s: %d buffers outside it %s, %d in it off the nets %s"
                      % (count, layout, len(buffers - tree), outside, len(tree - buffers), idle))
    print("Power classes: checks: the %d clock-tree buffers are the buffers and inverters on the %d clock nets"
          % (len(tree), count), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("config", help="sign-off configuration or limits file with [power] macro_mw")
    parser.add_argument("--leakage", help="instance leakage table of scripts/leakage_corner.tcl")
    parser.add_argument("--leakage-corner", default="SS", help="corner of that table (SS)")
    parser.add_argument("--def", dest="layout", help="the layout's DEF, which the run must have read")
    parser.add_argument("--csv", help="file to which a row of the figures is appended")
    options = parser.parse_args()

    # Read the run's figures and the configured SRAM figures
    report_path = os.path.join(options.run, "report.json")
    if not os.path.isfile(report_path):
        raise Failure("%s: no such file" % report_path)
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise Failure("%s: %s" % (report_path, error))
    power_mw = figure(report, "power_mw", report_path)
    leakage_mw = figure(report, "leakage_power_mw", report_path)
    part = report.get("name", "?")
    print("Power classes: %s, run %s (verdict %s, power check %s), power_mw %.4f"
          % (part, options.run, report.get("verdict"), report.get("checks", {}).get("power", {}).get("status"), power_mw),
          flush=True)
    found = find_macro_mw(options.config)
    if not found:
        raise Failure("%s: no [power] macro_mw, nor in the files it includes" % options.config)
    macro_mw, macro_source = found

    # Read the instance table
    table_path = os.path.join(options.run, "power", "instances.tsv")
    print("Power classes: reading %s" % table_path, flush=True)
    rows = read_table(table_path, POWER_COLUMNS)
    print("Power classes: %d rows" % len(rows), flush=True)
    for instance, _, values in rows:
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(values["total_w"] - parts) > 1e-6 * abs(values["total_w"]) + 1e-15:
            raise Failure("%s: total_w of %s is not the sum of its internal, switching and leakage power" % (table_path, instance))

    # Sum each class's dynamic power, and the leakage of all
    classes = {}
    count = {name: 0 for name, _ in CLASSES}
    dynamic = {name: 0.0 for name, _ in CLASSES}
    leakage = {name: 0.0 for name, _ in CLASSES}
    configured = 0.0
    physical = 0
    logic_delay_cells = 0
    for instance, cell, values in rows:
        kind = classify(instance, cell, macro_mw)
        classes[instance] = kind
        count[kind] += 1
        dynamic[kind] += (values["internal_w"] + values["switching_w"]) * 1e3
        leakage[kind] += values["leakage_w"] * 1e3
        if kind == "sram_liberty":
            configured += float(macro_mw[cell])
        if cell.startswith(PHYSICAL):
            physical += 1
        if kind == "logic" and base_name(cell).startswith("HB"):
            logic_delay_cells += 1
    print("Power classes: classes: %s, of the logic %d fill, decap and tap cells"
          % (", ".join("%s %d" % (label, count[name]) for name, label in CLASSES), physical), flush=True)
    print("Power classes: hold buffers: %d cells named holdN; %d HB delay cells of setup repair counted as logic"
          % (count["hold_buffers"], logic_delay_cells), flush=True)
    print("Power classes: configured SRAM figures from %s: %s"
          % (macro_source, ", ".join("%s %s mW" % item for item in sorted(macro_mw.items()))), flush=True)

    # Check the sum against the run's figures
    leakage_total = sum(leakage.values())
    total = sum(dynamic.values()) + configured + leakage_total
    if abs(total - power_mw) > TOLERANCE_MW:
        raise Failure("classes and configured SRAM figures sum to %.6f mW, report.json's power_mw is %.6f mW" % (total, power_mw))
    if abs(leakage_total - leakage_mw) > TOLERANCE_MW:
        raise Failure("leakage_w sums to %.6f mW, report.json's leakage_power_mw is %.6f mW" % (leakage_total, leakage_mw))
    print("Power classes: checks: instance table %.6f mW + configured SRAM figures %.6f mW = power_mw %.6f mW"
          % (total - configured, configured, power_mw), flush=True)
    if options.layout:
        check_layout(report, options.run, options.layout, {instance: cell for instance, cell, _ in rows}, classes)

    # Sum the other corner's leakage by the same classes, on the same instances
    corner_leakage = None
    if options.leakage:
        print("Power classes: reading %s" % options.leakage, flush=True)
        corner_rows = read_table(options.leakage, LEAKAGE_COLUMNS)
        logical = {instance for instance, cell, _ in rows if not cell.startswith(PHYSICAL)}
        corner_instances = {instance for instance, cell, _ in corner_rows if not cell.startswith(PHYSICAL)}
        if corner_instances != logical:
            raise Failure("%s is of another netlist than the run's: %d instances only there, %d only in the run"
                          % (options.leakage, len(corner_instances - logical), len(logical - corner_instances)))
        corner_leakage = {name: 0.0 for name, _ in CLASSES}
        for instance, cell, values in corner_rows:
            corner_leakage[classify(instance, cell, macro_mw)] += values["leakage_w"] * 1e3
        print("Power classes: %d rows, the same instances as the run's" % len(corner_rows), flush=True)

    # Print the table
    corner = options.leakage_corner
    print()
    print("Power of %s at TT on the workload, mW (run %s)" % (part, options.run))
    print("Class rows are internal and switching power. The leakage of every class is in the leakage row, and the rows")
    print("add up to power_mw.")
    print()
    print("%-26s %9s %9s %14s %14s" % ("Class", "Instances", "TT", "Leakage TT", "Leakage " + corner))
    for name, label in CLASSES:
        other = "%14.2f" % corner_leakage[name] if corner_leakage else "%14s" % "-"
        note = "  typical view, estimate" if name == "sram_liberty" and corner_leakage else ""
        print("%-26s %9d %9.2f %14.2f %s%s" % (label, count[name], dynamic[name], leakage[name], other, note))
        if name == "sram_liberty":
            print("%-26s %9d %9.2f %14s %14s" % ("SRAMs, configured figures", count[name], configured, "-", "-"))
    other = "%14.2f" % sum(corner_leakage.values()) if corner_leakage else "%14s" % "-"
    print("%-26s %9s %9.2f %14.2f %s" % ("leakage, every class", "", leakage_total, leakage_total, other))
    print("%-26s %9s %9.2f" % ("total", "", total))
    print("%-26s %9s %9.2f" % ("report.json power_mw", "", power_mw))

    # Append the CSV row
    if options.csv:
        fields = (["part", "run", "sram_liberty_mw", "sram_configured_mw"] + ["%s_mw" % name for name, _ in CLASSES[1:]]
                  + ["leakage_tt_mw", "leakage_%s_mw" % corner.lower(), "total_mw", "power_mw"])
        values = ([part, options.run, "%.4f" % dynamic["sram_liberty"], "%.4f" % configured]
                  + ["%.4f" % dynamic[name] for name, _ in CLASSES[1:]]
                  + ["%.4f" % leakage_total, "%.4f" % sum(corner_leakage.values()) if corner_leakage else "",
                     "%.4f" % total, "%.4f" % power_mw])
        new = not os.path.exists(options.csv) or os.path.getsize(options.csv) == 0
        with open(options.csv, "a", newline="") as stream:
            writer = csv.writer(stream)
            if new:
                writer.writerow(fields)
            writer.writerow(values)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("FAIL: %s" % failure, flush=True)
        sys.exit(1)
