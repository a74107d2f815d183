#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import bisect
import glob
import os
import re
import sys

from def_reader import Def, Lef

SIDES = {
    "rx_": "west", "rpl_": "west",
    "flt_": "north", "db_": "north", "axi_": "north",
    "sch_": "east", "rsp_": "east",
    "reg_": "south", "clk_": "south", "rst_": "south", "scan_": "south",
}
TARGETS = {"CORE_ASPECT_RATIO": 1.6, "SCAN_CHAINS": 8}
HOLD_COLUMNS = 4

# Targets by part (design plan, Floorplan and Compact derivative): the released outline starts at 48 +/- 1 % with
# 18 um channels; the compact derivative's target is its slot, and its starting utilization is measured and reported.
PARTS = {
    "full": {"utilization": (48.0, 1.0), "channel_um": 18.0, "die_max_um2": None},
    "compact": {"utilization": None, "channel_um": 16.0, "die_max_um2": 37943.0},
}


def read_settings(paths):
    """Exported settings of the flow's files, a later file's value replacing an earlier one's."""
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def check_settings(check, settings):
    print("Flow settings")
    given = settings.get("SCAN_CHAINS")
    check.expect(given is not None and int(given) == TARGETS["SCAN_CHAINS"], "SCAN_CHAINS = %s (target %d)" % (given, TARGETS["SCAN_CHAINS"]))
    check.expect(settings.get("DIE_AREA") is not None and settings.get("CORE_AREA") is not None,
                 "outline fixed by DIE_AREA = %s and CORE_AREA = %s" % (settings.get("DIE_AREA"), settings.get("CORE_AREA")))
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER = %s (target M7)" % settings.get("MAX_ROUTING_LAYER"))
    low = settings.get("MIN_ROUTING_LAYER", "M1")
    check.expect(re.fullmatch(r"M[1-7]", low) is not None, "MIN_ROUTING_LAYER = %s, within M1 to M7" % low)


def core_box(design):
    if not design.rows:
        raise ValueError("the DEF has no rows")
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[5] for row in design.rows)
    y1 = max(row[2] + row[4] * max(row[6], 1) for row in design.rows)
    return x0, y0, x1, y1


def check_outline(check, design, lef, netlist, settings, part):
    print("Outline (%s)" % part)
    dbu = float(design.dbu)
    die_width = (design.die[2] - design.die[0]) / dbu
    die_height = (design.die[3] - design.die[1]) / dbu
    limit = PARTS[part]["die_max_um2"]
    if limit is not None:
        check.expect(die_width * die_height <= limit, "die %.3f x %.3f um, %.1f um2 (slot: at most %.0f um2)" % (
            die_width, die_height, die_width * die_height, limit))
    else:
        print("  info  die %.3f x %.3f um, %.1f um2" % (die_width, die_height, die_width * die_height))
    x0, y0, x1, y1 = core_box(design)
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    # Rows stop short of SRAMs on the core's edge, so the core is the rows and SRAMs together
    for master, x, y, orient, status in design.components.values():
        if master in lef.block and x is not None:
            w, h = lef.size[master]
            width = max(width, (x / dbu + w) - x0 / dbu)
            height = max(height, (y / dbu + h) - y0 / dbu)
    ratio = height / width
    check.expect(abs(ratio - TARGETS["CORE_ASPECT_RATIO"]) <= 0.016, "core %.2f x %.2f um, aspect ratio %.3f" % (width, height, ratio))

    with open(netlist) as stream:
        text = stream.read()
    area = 0.0
    missing = set()
    for master in re.findall(r"^\s*([A-Za-z_][\w]*)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        if master in lef.size:
            w, h = lef.size[master]
            area += w * h
        else:
            missing.add(master)
    check.expect(not missing, "every synthesized cell has a LEF size%s" % (": missing " + " ".join(sorted(missing)[:5]) if missing else ""))
    utilization = 100.0 * area / (width * height)
    band = PARTS[part]["utilization"]
    text = "starting utilization %.2f%% of the core (%.0f um2 of synthesized cells and SRAMs)" % (utilization, area)
    if band is not None:
        check.expect(abs(utilization - band[0]) <= band[1], text + ", target %.0f +/- %.0f %%" % band)
    else:
        print("  info  %s, measured and reported" % text)

    placed = 0.0
    for master, x, y, orient, status in design.components.values():
        if master in lef.size and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            w, h = lef.size[master]
            placed += w * h
    print("  info  placed utilization %.2f%% with scan flops, buffers and repair" % (100.0 * placed / (width * height)))


def check_macros(check, design, lef, settings, part):
    print("SRAMs")
    dbu = float(design.dbu)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0)) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0)) * dbu
    macros = {}
    for name, (master, x, y, orient, status) in design.components.items():
        if master in lef.block:
            w, h = lef.size[master]
            macros[name] = (master, x, y, x + round(w * dbu), y + round(h * dbu), orient, status)
    check.expect(len(macros) == 10, "%d SRAMs placed (10 expected)" % len(macros))

    for name, (master, x0, y0, x1, y1, orient, status) in sorted(macros.items()):
        check.expect(orient == "N" and status in ("FIXED", "COVER"), "%s fixed at R0 (%s %s)" % (name, status, orient))
        signal = [pin for pin in lef.pins[master].values() if pin["use"] not in ("POWER", "GROUND")]
        west = all(rect[0] <= 0.05 for pin in signal for rect in pin["rects"])
        check.expect(west, "%s has every signal pin on its west edge" % name)

    # Keep-outs: no placed cell inside an SRAM or its halo
    intruders = []
    for name, (master, x, y, orient, status) in design.components.items():
        if master in lef.block or x is None or master not in lef.size:
            continue
        w, h = lef.size[master]
        cx1, cy1 = x + round(w * dbu), y + round(h * dbu)
        for macro, (_, mx0, my0, mx1, my1, _, _) in macros.items():
            if x < mx1 + halo_x and cx1 > mx0 - halo_x and y < my1 + halo_y and cy1 > my0 - halo_y:
                intruders.append("%s in %s" % (name, macro))
    check.expect(not intruders, "no cell within an SRAM's keep-out of %.1f x %.1f um%s" % (
        halo_x / dbu, halo_y / dbu, (": " + ", ".join(intruders[:5])) if intruders else ""))

    # Hold buffer: four columns from the south-west corner, low below high, each behind its channel
    x0, y0, x1, y1 = core_box(design)
    columns = {}
    for name, box in macros.items():
        match = re.search(r"u_hold[./]u_pair(\d+)[./]u_(low|high)[./]u_macro$", name)
        if match:
            columns.setdefault(int(match.group(1)), {})[match.group(2)] = box
    check.expect(len(columns) == HOLD_COLUMNS and all(len(pair) == 2 for pair in columns.values()),
                 "hold buffer has %d pairs of low and high SRAMs" % len(columns))
    previous_east = x0
    for pair in sorted(columns):
        low, high = columns[pair].get("low"), columns[pair].get("high")
        if not low or not high:
            continue
        stacked = low[1] == high[1] and 0 <= high[2] - low[4] <= 2 * dbu and low[2] - y0 <= 2 * dbu
        check.expect(stacked, "pair %d: low SRAM on the south edge, high SRAM on top of it (%.2f um apart)" % (
            pair, (high[2] - low[4]) / dbu))
        channel = (low[1] - previous_east) / dbu
        check.expect(channel >= PARTS[part]["channel_um"] - 0.5, "pair %d: %.2f um channel to its west (%.0f um planned)" % (
            pair, channel, PARTS[part]["channel_um"]))
        previous_east = low[3]


def check_pins(check, design):
    print("Pin sides")
    x0, y0, x1, y1 = design.die
    wrong = []
    counts = {}
    supplies = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        prefix = next((p for p in SIDES if name.startswith(p)), None)
        if prefix is None or pin["at"] is None or pin["rect"] is None:
            wrong.append("%s (no side or unplaced)" % name)
            continue
        px, py = pin["at"]
        left, bottom, right, top = px + pin["rect"][0], py + pin["rect"][1], px + pin["rect"][2], py + pin["rect"][3]
        touches = [side for side, edge in (("west", left <= x0), ("east", right >= x1), ("south", bottom <= y0), ("north", top >= y1)) if edge]
        side = touches[0] if len(touches) == 1 else None
        counts[SIDES[prefix]] = counts.get(SIDES[prefix], 0) + 1
        if side != SIDES[prefix]:
            wrong.append("%s on %s" % (name, side))
    check.expect(len(counts) == 4 and not wrong, "%d signal pins on their sides %s%s" % (
        sum(counts.values()), counts, (": " + ", ".join(wrong[:5])) if wrong else ""))
    check.expect(sorted(supplies) == ["VDD", "VSS"], "supply pins %s" % " ".join(sorted(supplies)))


def check_layers(check, design):
    print("Routing layers")
    high = [(net, layer) for net, layers in design.net_wires.items() for layer in layers if layer in ("M8", "M9", "Pad")]
    check.expect(not high, "no signal wire above M7%s" % (": " + str(high[:3]) if high else ""))
    pins = [name for name, pin in design.pins.items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")]
    check.expect(not pins, "every signal pin on M1 to M7%s" % (": " + ", ".join(pins[:3]) if pins else ""))
    supply_layers = sorted({shape[1] for shape in design.special_shapes if shape[1] in ("M8", "M9")})
    check.expect(supply_layers == ["M8", "M9"], "supply mesh on M8 and M9")


def m7_spans(design, lef):
    """x ranges of every piece of M7 metal: supply shapes, signal wires, their vias and patches."""
    dbu = design.dbu
    half = 16 * dbu // 1000
    spans = []
    for net, layer, width, x0, y0, x1, y1, kind in design.special_shapes:
        if layer == "M7":
            grow = 0 if kind == "RECT" else width // 2
            spans.append((min(x0, x1) - grow, max(x0, x1) + grow))

    def via_m7(name):
        shapes = design.vias.get(name)
        if shapes is None and name in lef.vias:
            shapes = {layer: tuple(round(value * dbu) for value in rect) for layer, rect in lef.vias[name].items()}
        if shapes is None:
            raise ValueError("via %s has no definition" % name)
        return shapes.get("M7")

    for net, route in design.net_routes.items():
        tokens = re.findall(r"\(|\)|[^\s()]+", route)
        layer, last, index = None, None, 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer, last = tokens[index + 1], None
                index += 2
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if layer == "M7" and last is not None:
                    spans.append((min(x, last[0]) - half, max(x, last[0]) + half))
                last = (x, y)
                index = close + 1
                continue
            if token == "RECT" and last is not None:
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                if layer == "M7":
                    spans.append((last[0] + min(dx0, dx1), last[0] + max(dx0, dx1)))
                index += 7
                continue
            if token == "VIRTUAL":
                last = None
                index += 1
                continue
            if token in ("TAPER", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 1 if token == "TAPER" else 2
                continue
            if token == "+":
                layer, last = None, None
                index += 1
                continue
            if last is not None and layer is not None and re.match(r"[A-Za-z_]", token):
                rect = via_m7(token)
                if rect:
                    spans.append((last[0] + rect[0], last[0] + rect[2]))
            index += 1
    return spans


def check_m7(check, design, lef):
    print("M7 tracks for the top")
    tracks = [t for t in design.tracks if t[0] == "M7" and t[1] == "X"]
    check.expect(len(tracks) == 1, "one set of vertical M7 tracks")
    if not tracks:
        return
    _, _, start, count, step = tracks[0]
    half = 16 * design.dbu // 1000
    xs = [start + index * step for index in range(count)]
    die_x0, die_y0, die_x1, die_y1 = design.die

    # A track is free when no metal of the block on M7 comes within its wire's width
    spans = sorted(m7_spans(design, lef))
    starts = [low for low, high in spans]
    reach = []
    furthest = None
    for low, high in spans:
        furthest = high if furthest is None else max(furthest, high)
        reach.append(furthest)

    def used(x):
        position = bisect.bisect_left(starts, x + half)
        return position > 0 and reach[position - 1] > x - half

    blocked = [(x0, x1) for layer, x0, y0, x1, y1 in design.blockages if layer == "M7" and y0 <= die_y0 and y1 >= die_y1]
    free = 0
    reserved = 0
    bare = []
    for index, x in enumerate(xs):
        busy = used(x)
        free += not busy
        if index % 3 == 0:
            covered = any(low <= x - half and high >= x + half for low, high in blocked)
            reserved += covered
            if not covered or busy:
                bare.append(x)
    signal = sum(1 for layers in design.net_wires.values() if "M7" in layers)
    print("  info  %d M7 shapes, %d signal nets with M7 wires" % (len(spans), signal))
    check.expect(not bare, "every third M7 track obstructed over the full height and clear of metal (%d of %d)%s" % (
        reserved, (count + 2) // 3, (": x = " + " ".join(str(x) for x in bare[:5])) if bare else ""))
    check.expect(3 * free >= count, "%d of %d M7 tracks free from edge to edge (%.1f%%, at least a third)" % (
        free, count, 100.0 * free / count))


def check_chains(check, design, lef):
    print("Scan chains")
    loads = {}
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                direction = design.pins.get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design.components.get(inst, ("?",))[0]
            if lef.direction.get((master, pin)) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_of[term] = net

    def through_buffers(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = design.components.get(inst, ("",))[0]
                if inst == "PIN" or pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    out = net_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = design.components[source][0]
            net = net_of.get((source, "CLK" if master.startswith("ICG") else "A"))
        return None

    scan_flops = {name for name, component in design.components.items() if component[0].startswith("SDFH")}
    check.expect(len(scan_flops) > 0, "%d scan flops" % len(scan_flops))
    visited = set()
    chain_ok = True
    for index in range(TARGETS["SCAN_CHAINS"]):
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        if net is None:
            check.expect(False, "scan_in[%d] drives a chain" % index)
            chain_ok = False
            continue
        members, domains, end = [], set(), None
        for _ in range(len(scan_flops) + 1):
            nexts = through_buffers(net)
            flops = [inst for inst, pin in nexts if pin == "SI"]
            ports = [pin for inst, pin in nexts if inst == "PIN" and pin.startswith("scan_out")]
            if len(flops) + len(ports) != 1:
                end = "branches to %s" % (nexts[:4],)
                break
            if ports:
                end = ports[0]
                break
            flop = flops[0]
            if flop in visited:
                end = "loops at %s" % flop
                break
            visited.add(flop)
            members.append(flop)
            domains.add(clock_port(flop))
            net = net_of.get((flop, "QN"))
        expected = "clk_reg" if index == TARGETS["SCAN_CHAINS"] - 1 else "clk_core"
        good = end == "scan_out[%d]" % index and domains == {expected} and members and "first_stage" not in members[-1]
        chain_ok &= bool(good)
        check.expect(good, "chain %d: %d flops on %s, scan_in[%d] to %s%s" % (
            index, len(members), ",".join(sorted(str(d) for d in domains)), index, end,
            ", ends on a synchronizer's first stage" if members and "first_stage" in members[-1] else ""))
    left = scan_flops - visited
    check.expect(not left, "every scan flop is on a chain%s" % (": %d are not, such as %s" % (len(left), sorted(left)[:3]) if left else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="the flow's settings files, in the order read")
    parser.add_argument("--part", choices=sorted(PARTS), default="full", help="whose targets to check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    check = Checker()
    try:
        lefs = sorted(set(glob.glob(os.path.join(args.lef_dir, "asap7_tech_*.lef"))
                          + glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
                          + glob.glob(os.path.join(args.lef_dir, "fakeram*.lef"))))
        if not lefs:
            raise ValueError("no LEF in %s" % args.lef_dir)
        lef = Lef(lefs)
        settings = read_settings(args.config)
        design = Def(args.def_path)
        print("Floorplan check of %s" % args.def_path)
        check_settings(check, settings)
        check_outline(check, design, lef, args.netlist, settings, args.part)
        check_macros(check, design, lef, settings, args.part)
        check_pins(check, design)
        check_layers(check, design)
        check_m7(check, design, lef)
        check_chains(check, design, lef)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: the check could not run: %s" % error)
        return 1
    if check.failures:
        print("FLOORPLAN CHECK FAILED: %d findings" % len(check.failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
