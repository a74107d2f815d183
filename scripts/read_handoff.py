#!/usr/bin/env python3
"""Hand-off view readings"""

import argparse
import bisect
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
INTERFACES = ("flt_", "rx_", "rpl_", "sch_", "rsp_", "axi_", "db_", "reg_", "scan_", "rst_")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_groups(path):
    """Parse a Liberty file into nested (name, args, attributes, groups) tuples."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                attributes[name] = value.strip('"')
                continue
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_children = group()
                position += 1
                children.append((name, args, inner_attributes, inner_children))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, args)
        return attributes, children

    attributes, children = group()
    return children[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        name, args, attributes, children = group
        template = templates.get(args[0] if args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.index = [numbers(attributes.get("index_1", template.get("index_1", []))),
                      numbers(attributes.get("index_2", template.get("index_2", [])))]
        rows = [numbers([row]) for row in attributes.get("values", [])]
        self.values = rows

    @staticmethod
    def between(axis, value):
        if len(axis) < 2:
            return 0, 0, 0.0
        place = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[place - 1], axis[place]
        return place - 1, place, (value - low) / (high - low)

    def at(self, inputs):
        first = inputs.get(self.variables[0], 0.0)
        second = inputs.get(self.variables[1], 0.0)
        if len(self.values) == 1 and len(self.values[0]) == 1:
            return self.values[0][0]
        if len(self.values) == 1:
            a, b, share = self.between(self.index[0], first)
            row = self.values[0]
            return row[a] + share * (row[b] - row[a])
        a, b, share = self.between(self.index[0], first)
        c, d, share2 = self.between(self.index[1], second)
        low = self.values[a][c] + share2 * (self.values[a][d] - self.values[a][c])
        high = self.values[b][c] + share2 * (self.values[b][d] - self.values[b][c])
        return low + share * (high - low)


class Model:
    def __init__(self, path):
        library = liberty_groups(path)
        self.name = library[1][0]
        templates = {}
        cell = None
        for child in library[3]:
            if child[0] == "lu_table_template":
                templates[child[1][0]] = child[2]
            elif child[0] == "cell":
                cell = child
        self.pins = {}
        members = []
        for child in cell[3]:
            if child[0] == "pin":
                members.append((child, child[2].get("direction")))
            elif child[0] == "bus":
                members += [(pin, pin[2].get("direction", child[2].get("direction"))) for pin in child[3] if pin[0] == "pin"]
        for child, direction in members:
            arcs = []
            for timing in child[3]:
                if timing[0] != "timing":
                    continue
                tables = {table[0]: Table(table, templates) for table in timing[3]}
                arcs.append({"related": timing[2].get("related_pin"), "type": timing[2].get("timing_type"),
                             "early": "sdf_cond" in timing[2], "tables": tables})
            self.pins[child[1][0]] = {"direction": direction, "clock": child[2].get("clock") == "true",
                                      "capacitance": float(child[2].get("capacitance", 0)), "arcs": arcs}

    def value(self, pin, kind, names, inputs, pick=max, early=None):
        """Worst of the named tables over the pin's arcs of one timing type, or None."""
        found = []
        for arc in self.pins[pin]["arcs"]:
            if arc["type"] != kind or (early is not None and arc["early"] != early):
                continue
            found += [arc["tables"][name].at(inputs) for name in names if name in arc["tables"]]
        return pick(found) if found else None

    def related(self, pin):
        clocks = {arc["related"] for arc in self.pins[pin]["arcs"] if arc["related"]}
        return clocks.pop() if len(clocks) == 1 else None


def read_sdc(path):
    """Periods, uncertainties and each port's -max input and output delay, in ps."""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    periods = {m.group(1): float(m.group(2)) for m in re.finditer(r"create_clock -name (\S+) -period (\S+)", text)}
    uncertainty = {}
    for m in re.finditer(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        uncertainty[(m.group(3), m.group(1))] = float(m.group(2))
    budgets = {}
    for m in re.finditer(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*?\[get_ports \{(\S+)\}\]", text):
        budgets[(m.group(4), m.group(1))] = (float(m.group(2)), m.group(3))
    cases = re.findall(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text)
    return periods, uncertainty, budgets, cases


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")


def read_arrivals(paths):
    """Mean register clock arrival by corner and clock, from the SPEF readback's lines."""
    arrivals = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"Readback: arrival (\S+) (\S+) (\S+) ps", line)
                if found:
                    arrivals[(found.group(2), found.group(1))] = float(found.group(3))
    return arrivals


def read_signoff(run):
    """Sign-off's port-path slacks by item, in ps."""
    import json
    with open(os.path.join(run, "report.json")) as stream:
        report = json.load(stream)
    slacks = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        found = re.match(r"(\S+)/func/(\S+)", item["name"])
        value = re.match(r"(-?[0-9.]+) ns", item["text"])
        if found and value and found.group(1) in ("setup", "output_setup", "hold", "output_hold"):
            slacks[(found.group(2), found.group(1))] = (1000 * float(value.group(1)), item["text"].split(", ", 1)[-1])
    return slacks


def read_models(views, top, slew, load, sdc, arrivals, signoff):
    periods, uncertainty, budgets, cases = sdc
    inputs = {"input_net_transition": slew, "related_pin_transition": slew, "constrained_pin_transition": slew,
              "total_output_net_capacitance": load}
    models = {corner: Model(os.path.join(views, "%s.%s.lib" % (top, corner))) for corner in CORNERS}
    print("Timing models, read at %.0f ps transition and %.0f fF load" % (slew, load))
    latency = {}
    for corner, model in models.items():
        print("  %s (%s): %d pins" % (corner, model.name, len(model.pins)))
        for clock in sorted(pin for pin, data in model.pins.items() if data["clock"]):
            early = model.value(clock, "min_clock_tree_path", ["cell_rise"], inputs, min)
            late = model.value(clock, "max_clock_tree_path", ["cell_rise"], inputs, max)
            pulse = model.value(clock, "min_pulse_width", ["rise_constraint", "fall_constraint"], inputs)
            period = model.value(clock, "minimum_period", ["rise_constraint"], inputs)
            mean = arrivals.get((corner, clock))
            latency[(corner, clock)] = mean if mean is not None else late
            print("    clock %-8s %5.2f fF, tree path %6.1f to %6.1f ps, mean register arrival %s, min pulse %5.1f ps, min period %6.1f ps (SDC %.0f)" % (
                clock, model.pins[clock]["capacitance"], early, late, "%.1f ps" % mean if mean is not None else "not read",
                pulse or 0, period or 0, periods.get(clock, 0)))

    # Each port against its budget: the outside delay that the model leaves, with the top's registers clocked at
    # the block's mean register arrival, from which the budgets count (the late tree path where it was not read)
    print("  Port budgets (margin = what the model leaves outside the block, less the SDC's budget; no driver on inputs)")
    print("    %-8s %-7s %-6s %9s %9s %9s %9s  %s" % ("corner", "port", "dir", "budget", "setup", "hold", "ports", "worst setup pin"))
    margins = {}
    for corner, model in models.items():
        rows = {}
        for pin, data in model.pins.items():
            clock = model.related(pin)
            direction = "in" if data["direction"] == "input" else "out"
            key = (pin, "input" if direction == "in" else "output")
            if data["clock"] or clock is None or key not in budgets:
                continue
            budget, sdc_clock = budgets[key]
            period = periods[sdc_clock]
            setup_uncertainty = uncertainty.get((sdc_clock, "setup"), 0.0)
            hold_uncertainty = uncertainty.get((sdc_clock, "hold"), 0.0)
            tree = latency[(corner, clock)]
            if direction == "in":
                setup = model.value(pin, "setup_rising", ["rise_constraint", "fall_constraint"], inputs)
                hold = model.value(pin, "hold_rising", ["rise_constraint", "fall_constraint"], inputs)
                if setup is None:
                    continue
                setup_margin = period - setup_uncertainty - tree - setup - budget
                hold_margin = tree - hold - hold_uncertainty if hold is not None else None
            else:
                late = model.value(pin, "rising_edge", ["cell_rise", "cell_fall"], inputs, max, early=False)
                early = model.value(pin, "rising_edge", ["cell_rise", "cell_fall"], inputs, min, early=True)
                if late is None:
                    continue
                setup_margin = period - setup_uncertainty + tree - late - budget
                hold_margin = early - tree - hold_uncertainty if early is not None else None
            group = rows.setdefault((interface(pin), direction, budget), {"budget": budget, "setup": None, "hold": None, "count": 0})
            group["count"] += 1
            if group["setup"] is None or setup_margin < group["setup"][0]:
                group["setup"] = (setup_margin, pin)
            if hold_margin is not None and (group["hold"] is None or hold_margin < group["hold"][0]):
                group["hold"] = (hold_margin, pin)
        for (prefix, direction, budget), group in sorted(rows.items()):
            hold = "%9.1f" % group["hold"][0] if group["hold"] else "%9s" % "-"
            print("    %-8s %-7s %-6s %9.1f %9.1f %s %9d  %s" % (corner, prefix, direction, group["budget"], group["setup"][0],
                                                             hold, group["count"], group["setup"][1]))
        margins[corner] = rows
    if signoff:
        print("  Sign-off's worst slacks in this mode, with a BUFx4 driver on every input, for comparison")
        for (corner, kind), (value, where) in sorted(signoff.items()):
            print("    %-3s %-13s %7.1f ps  %s" % (corner, kind, value, where))
    unbudgeted = sorted({pin for model in models.values() for pin, data in model.pins.items()
                         if not data["clock"] and (pin, "input" if data["direction"] == "input" else "output") not in budgets})
    print("  Pins without a -max budget in the SDC: %d (%s)" % (len(unbudgeted), ", ".join(unbudgeted[:6])))
    print("  Held by case analysis: %s" % ", ".join("%s=%s" % (port, value) for value, port in cases))

    # Clock to output at each corner: the fast view must not carry the slow corner's values
    print("  Clock to output (late and early), over every output")
    spans = {}
    for corner, model in models.items():
        late = {pin: model.value(pin, "rising_edge", ["cell_rise", "cell_fall"], inputs, max, early=False)
                for pin, data in model.pins.items() if data["direction"] == "output"}
        early = {pin: model.value(pin, "rising_edge", ["cell_rise", "cell_fall"], inputs, min, early=True)
                 for pin, data in model.pins.items() if data["direction"] == "output"}
        late = {pin: value for pin, value in late.items() if value is not None}
        early = {pin: value for pin, value in early.items() if value is not None}
        spans[corner] = (late, early)
        print("    %-8s late %6.1f to %6.1f ps, early %6.1f to %6.1f ps, %d outputs" % (
            corner, min(late.values()), max(late.values()), min(early.values()), max(early.values()), len(late)))
    silent = sorted(pin for pin, data in models["slow"].pins.items() if data["direction"] == "output" and pin not in spans["slow"][0])
    groups = {}
    for pin in silent:
        groups.setdefault(pin.split("[")[0], []).append(pin)
    print("    outputs with no arc from a clock: %d (%s)" % (len(silent), ", ".join("%s %d" % item for item in
                                                                              sorted((name, len(pins)) for name, pins in groups.items()))))
    slow_late, slow_early = spans["slow"]
    for corner in ("typical", "fast"):
        late, early = spans[corner]
        not_faster = [pin for pin in late if pin in slow_late and late[pin] >= slow_late[pin]]
        early_not_faster = [pin for pin in early if pin in slow_early and early[pin] >= slow_early[pin]]
        ratio = sum(late[pin] / slow_late[pin] for pin in late if pin in slow_late) / len(late)
        print("    %-8s outputs not faster than slow: late %d, early %d; late delay %.2f of slow on average" % (
            corner, len(not_faster), len(early_not_faster), ratio))
    return margins


def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        body = match.group(2)
        use = re.search(r"USE (\S+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                rects.append((layer,) + tuple(float(value) for value in found.groups()))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", rects)
    obstructions = {}
    body = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    layer = None
    for line in (body.group(1) if body else "").splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            obstructions.setdefault(layer, [])
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            obstructions[layer].append(tuple(float(value) for value in found.groups()))
    return width, height, pins, obstructions


def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    if y0 <= 0.0:
        return "south"
    return "inside"


def m7_tracks(def_path):
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7", line)
            if found:
                return [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                return None
    return None


def read_abstract(views, top, def_path):
    width, height, pins, obstructions = read_lef(os.path.join(views, top + ".lef"))
    print("Abstract %s.lef: %s x %s um" % (top, width, height))
    closed = sorted(layer for layer, rects in obstructions.items()
                    if any(abs(r[0]) < 1e-6 and abs(r[1]) < 1e-6 and abs(r[2] - width) < 1e-3 and abs(r[3] - height) < 1e-3 for r in rects))
    print("  layers closed over the whole block: %s" % " ".join(closed))
    print("  layers with exact shapes: %s" % " ".join("%s (%d)" % (layer, len(rects)) for layer, rects in sorted(obstructions.items())
                                                      if layer not in closed))

    # Signal pins by edge and layer
    table = {}
    by_interface = {}
    for name, (use, rects) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        for rect in rects:
            edge = edge_of(rect, width, height)
            table[(edge, rect[0])] = table.get((edge, rect[0]), 0) + 1
            by_interface.setdefault(interface(name) if interface(name) != "other" else name.split("[")[0], set()).add(edge)
    signal = sum(1 for use, rects in pins.values() if use not in ("POWER", "GROUND"))
    print("  %d signal pins; shapes by edge and layer: %s" % (signal, ", ".join(
        "%s %s %d" % (edge, layer, count) for (edge, layer), count in sorted(table.items()))))
    print("  edges by interface: %s" % ", ".join("%s %s" % (name, "/".join(sorted(edges))) for name, edges in sorted(by_interface.items())))

    # Supply pins
    for name, (use, rects) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({rect[0] for rect in rects})
        xs = sorted(round((rect[1] + rect[3]) / 2, 3) for rect in rects)
        widths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
        spans = sorted({(rect[2], rect[4]) for rect in rects})
        pitch = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        print("  supply %s (%s): %d straps on %s, %s um wide, pitch %s um, centres x %.3f to %.3f, y %s" % (
            name, use, len(rects), "/".join(layers), "/".join(str(w) for w in widths), "/".join(str(p) for p in pitch),
            xs[0], xs[-1], " ".join("%.3f-%.3f" % span for span in spans)))

    # M7 tracks free from edge to edge: no M7 shape of the block within a wire's half width of the track
    tracks = m7_tracks(def_path) if def_path else None
    if not tracks:
        print("  M7 tracks: the DEF gives no vertical M7 tracks, not counted")
        return
    start, count, step = tracks
    half = 0.016
    shapes = sorted((rect[0], rect[2]) for rect in obstructions.get("M7", []))
    shapes += sorted((rect[1], rect[3]) for use, rects in pins.values() for rect in rects if rect[0] == "M7")
    shapes.sort()
    lows = [low for low, high in shapes]
    reach = []
    furthest = float("-inf")
    for low, high in shapes:
        furthest = max(furthest, high)
        reach.append(furthest)
    free = []
    for index in range(count):
        x = (start + index * step) / 1000.0
        place = bisect.bisect_left(lows, x + half - 1e-9)
        if not (place > 0 and reach[place - 1] > x - half + 1e-9):
            free.append(index)
    kept = [index for index in free if index % 3 == 0]
    print("  M7: %d of %d tracks (x from %.3f, pitch %.3f um) free from edge to edge (%.1f%%); of the %d kept for the top, %d free" % (
        len(free), count, start / 1000.0, step / 1000.0, 100.0 * len(free) / count, (count + 2) // 3, len(kept)))


def read_pins(views, top):
    path = os.path.join(views, top + ".pins")
    edges = {}
    with open(path) as stream:
        first = stream.readline().strip()
        for line in stream:
            if line.startswith("#"):
                continue
            edge, order, name, layer = line.split()[:4]
            edges.setdefault(edge, []).append((int(order), name, layer))
    print("Pin order %s.pins: first line '%s'" % (top, first))
    for edge in ("west", "north", "east", "south"):
        rows = edges.get(edge, [])
        layers = sorted({layer for order, name, layer in rows})
        print("  %-5s %4d pins on %s, first %s, last %s" % (edge, len(rows), "/".join(layers), rows[0][1] if rows else "-",
                                                       rows[-1][1] if rows else "-"))


def read_sdcs(views, top):
    for mode in ("func", "shift"):
        path = os.path.join(views, "%s.%s.sdc" % (top, mode))
        periods, uncertainty, budgets, cases = read_sdc(path)
        inputs = sum(1 for port, direction in budgets if direction == "input")
        outputs = len(budgets) - inputs
        values = sorted({budget for budget, clock in budgets.values()})
        print("SDC %s.%s.sdc: clocks %s; %d input and %d output budgets, values %s ps; case analysis %s" % (
            top, mode, ", ".join("%s %.0f ps" % item for item in sorted(periods.items())), inputs, outputs,
            "/".join("%g" % value for value in values), ", ".join("%s=%s" % (port, value) for value, port in cases)))


def read_chains(views, top):
    path = os.path.join(views, top + ".chains")
    with open(path) as stream:
        rows = [line.split() for line in stream if line.startswith("chain")]
    print("Scan chains %s.chains: %s" % (top, ", ".join("%s on %s, %s flops" % (row[1], row[2], row[3]) for row in rows)))


def read_gds(views, top, width, height):
    try:
        import klayout.db as db
    except ImportError:
        print("GDS: klayout's Python module is missing, not read")
        return
    layout = db.Layout()
    layout.read(os.path.join(views, top + ".gds"))
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(tops[0])
    box = cell.dbbox()
    print("GDS %s.gds: top cells %s, %d cells, bounding box %.3f %.3f %.3f %.3f um (abstract %s x %s)" % (
        top, " ".join(tops), layout.cells(), box.left, box.bottom, box.right, box.top, width, height))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", help="final DEF, for the M7 track grid")
    parser.add_argument("--arrivals", nargs="*", default=[], help="logs of the SPEF readback, for the mean clock arrival")
    parser.add_argument("--signoff", help="sign-off run folder, for its port-path slacks")
    parser.add_argument("--slew", type=float, default=20.0, help="input and clock transition, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    args = parser.parse_args()

    sdc = read_sdc(os.path.join(args.views, "%s.func.sdc" % args.top))
    signoff = read_signoff(args.signoff) if args.signoff and os.path.exists(os.path.join(args.signoff, "report.json")) else {}
    read_models(args.views, args.top, args.slew, args.load, sdc, read_arrivals(args.arrivals), signoff)
    read_abstract(args.views, args.top, args.def_path)
    read_pins(args.views, args.top)
    read_sdcs(args.views, args.top)
    read_chains(args.views, args.top)
    width, height = read_lef(os.path.join(args.views, args.top + ".lef"))[:2]
    read_gds(args.views, args.top, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
