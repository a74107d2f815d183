#!/usr/bin/env python3
"""Layout pictures"""

import argparse
import glob
import os
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from def_reader import Def, Lef

UNITS = (
    ("fault table", ("u_fault",), "#d62728"),
    ("QP state", ("u_qps",), "#2ca02c"),
    ("rx intake", ("u_rx",), "#1f77b4"),
    ("slot table", ("u_slots",), "#17becf"),
    ("hold buffer", ("u_hold",), "#ff7f0e"),
    ("replay", ("u_replay",), "#9467bd"),
    ("resume", ("u_resume",), "#e377c2"),
    ("descriptor queue", ("u_desc",), "#bcbd22"),
    ("register block", ("u_regs", "u_regport"), "#8c564b"),
    ("resets", ("u_core_reset", "u_reg_reset"), "#393b79"),
)
UNASSIGNED_COLOR = "#b0b0b0"
EDGE_COLORS = {"west": "#1f77b4", "north": "#d62728", "east": "#2ca02c", "south": "#7f7f7f"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "PHY_EDGE")
METALS = (("M3", 30, "#f2b8b8"), ("M4", 40, "#5cb85c"), ("M7", 70, "#2f5fd0"))
LARGE_NET = 32

# Layers of the floorplan picture
DIE, SRAM, TEXT, KEEPOUT = 1, 2, 3, 4
UNIT_BASE, PIN_BASE = 10, 40


def unit_of(name):
    top = name.split(".")[0].split("/")[0].replace("\\", "")
    for index, (_, prefixes, _) in enumerate(UNITS):
        if top in prefixes:
            return index
    return None


def leftover_kind(name, master):
    if master.startswith("TIE"):
        return "tie cells"
    for prefix, kind in (("clkbuf", "clock tree"), ("clkload", "clock tree"), ("hold", "hold buffers"),
                         ("input", "port buffers"), ("output", "port buffers"), ("port_buffer", "port buffers"),
                         ("rebuffer", "buffers of large nets")):
        if name.startswith(prefix):
            return kind
    return "other"


def assign_units(design, clock_nets):
    """Units by instance name, then by the units of the cells that share small nets with a cell."""
    cells = {name: info for name, info in design.components.items()
             if not info[0].startswith(PHYSICAL) and not info[0].startswith("fakeram")}
    unit = {name: unit_of(name) for name in cells}
    by_name = sum(1 for value in unit.values() if value is not None)
    neighbours = {name: [] for name in cells}
    for net, terms in design.nets.items():
        if net in clock_nets or len(terms) > LARGE_NET:
            continue
        members = [inst for inst, _ in terms if inst in cells]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    for _ in range(6):
        found = {}
        for name, value in unit.items():
            if value is not None:
                continue
            votes = Counter(unit[other] for other in neighbours[name] if unit[other] is not None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    by_connection = sum(1 for value in unit.values() if value is not None) - by_name
    left = Counter(leftover_kind(name, cells[name][0]) for name, value in unit.items() if value is None)
    return cells, unit, by_name, by_connection, left


def ring(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def label(layout, cell, layer, text, x, y, height, dbu):
    generator = db.TextGenerator.default_generator()
    magnification = height / (generator.dheight() or 0.8)
    region = generator.text(text, dbu, magnification)
    cell.shapes(layer).insert(region.moved(int(round(x / dbu)), int(round(y / dbu))))


def pin_edge(rect, die):
    x0, y0, x1, y1 = rect
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y1 >= die[3]:
        return "north"
    return "south"


def render(layout, layers, box, path, width):
    """Draw the layers, each {number color}, the later on top, into a PNG of the given width."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for number, color in layers:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % number
        node.frame_color = int(color[1:], 16)
        node.fill_color = int(color[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(path, width, height, 1, 1, 0, box, False)
    print("Pictures: %s, %d x %d, %d kB" % (path, width, height, os.path.getsize(path) // 1024))


def floorplan_picture(design, lef, out, width):
    dbu = 1.0 / design.dbu
    die = design.die

    # Units of the cells; clock nets and the nets of clock gates join no unit to another
    clock_nets = {net for net, terms in design.nets.items()
                  if any(inst != "PIN" and design.components[inst][0].startswith("ICG") for inst, _ in terms)}
    clock_nets |= {net for net in design.nets if net.startswith(("clknet", "clk_"))}
    cells, unit, by_name, by_connection, left = assign_units(design, clock_nets)
    print("Pictures: %d cells, %d by instance name, %d by the cells they share nets with, %d not assigned (%s)"
          % (len(cells), by_name, by_connection, sum(left.values()),
             ", ".join("%s %d" % item for item in sorted(left.items(), key=lambda item: -item[1]))))

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("floorplan")
    layer = {number: layout.layer(number, 0) for number in
             [DIE, SRAM, TEXT, KEEPOUT] + [UNIT_BASE + index for index in range(len(UNITS) + 1)]
             + [PIN_BASE + index for index in range(len(EDGE_COLORS))]}
    line = int(0.6 * design.dbu)
    top.shapes(layer[DIE]).insert(ring(db.Box(*die), line))

    # Cells by unit
    counts = Counter()
    for name, (master, x, y, orient, status) in cells.items():
        if x is None:
            continue
        size = lef.size.get(master)
        if not size:
            continue
        w, h = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
        index = unit[name] if unit[name] is not None else len(UNITS)
        counts[index] += 1
        top.shapes(layer[UNIT_BASE + index]).insert(db.Box(x, y, x + int(w * design.dbu), y + int(h * design.dbu)))

    # SRAMs, outlined and named
    for name, (master, x, y, orient, status) in design.components.items():
        if not master.startswith("fakeram") or x is None:
            continue
        w, h = lef.size[master]
        box = db.Box(x, y, x + int(w * design.dbu), y + int(h * design.dbu))
        top.shapes(layer[SRAM]).insert(ring(box, line))
        short = name.replace("\\", "").replace(".u_macro", "").replace("u_hold.u_", "").replace(".u_ram", "")
        for row, text in enumerate(short.replace("u_", "").split(".")):
            label(layout, top, layer[TEXT], text, x * dbu + 1.5, (y + box.height()) * dbu - 5.5 - 4.5 * row, 3.5, dbu)

    # M7 keep-out tracks: one in twenty of the obstructed tracks, which lie 0.192 um apart
    tracks = sorted({rect[0] for layer_name, *rect in design.blockages if layer_name == "M7"})
    for x in tracks[::20]:
        top.shapes(layer[KEEPOUT]).insert(db.Box(x, die[1], x + int(0.032 * design.dbu), die[3]))

    # Pins by edge, drawn as marks on the outline
    mark = int(1.2 * design.dbu)
    edges = list(EDGE_COLORS)
    prefixes = {edge: Counter() for edge in edges}
    for name, info in design.pins.items():
        if info["use"] in ("POWER", "GROUND") or not info["rect"] or not info["at"]:
            continue
        px, py = info["at"]
        x0, y0, x1, y1 = info["rect"]
        rect = (px + x0, py + y0, px + x1, py + y1)
        edge = pin_edge(rect, die)
        prefixes[edge][name.split("[")[0].split("_")[0] + "_"] += 1
        cx, cy = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        box = {"west": db.Box(die[0] - mark, cy - mark // 4, die[0], cy + mark // 4),
               "east": db.Box(die[2], cy - mark // 4, die[2] + mark, cy + mark // 4),
               "north": db.Box(cx - mark // 4, die[3], cx + mark // 4, die[3] + mark),
               "south": db.Box(cx - mark // 4, die[1] - mark, cx + mark // 4, die[1])}[edge]
        top.shapes(layer[PIN_BASE + edges.index(edge)]).insert(box)

    # Legend to the east of the die
    lx = die[2] * dbu + 8.0
    ly = die[3] * dbu - 6.0
    step = 7.5
    entries = [(UNIT_BASE + index, "%s (%d)" % (UNITS[index][0], counts[index])) for index in range(len(UNITS))]
    entries.append((UNIT_BASE + len(UNITS), "not assigned (%d)" % counts[len(UNITS)]))
    for number, text in entries:
        top.shapes(layer[number]).insert(db.DBox(lx, ly, lx + 5.0, ly + 5.0).to_itype(dbu))
        label(layout, top, layer[TEXT], text, lx + 7.0, ly + 0.8, 3.5, dbu)
        ly -= step
    for kind, count in sorted(left.items(), key=lambda item: -item[1]):
        label(layout, top, layer[TEXT], "%s %d" % (kind, count), lx + 9.0, ly + 2.5, 2.8, dbu)
        ly -= 4.0
    ly -= 4.0
    top.shapes(layer[SRAM]).insert(ring(db.DBox(lx, ly, lx + 5.0, ly + 5.0).to_itype(dbu), line))
    label(layout, top, layer[TEXT], "SRAM", lx + 7.0, ly + 0.8, 3.5, dbu)
    ly -= step
    top.shapes(layer[KEEPOUT]).insert(db.DBox(lx + 2.2, ly, lx + 2.8, ly + 5.0).to_itype(dbu))
    label(layout, top, layer[TEXT], "M7 keep-out, 1 in 20 shown", lx + 7.0, ly + 0.8, 3.5, dbu)
    ly -= step + 3.0
    for index, edge in enumerate(edges):
        names = ", ".join(prefix for prefix, _ in prefixes[edge].most_common(4))
        top.shapes(layer[PIN_BASE + index]).insert(db.DBox(lx, ly, lx + 5.0, ly + 5.0).to_itype(dbu))
        label(layout, top, layer[TEXT], "%s pins: %s" % (edge, names), lx + 7.0, ly + 0.8, 3.5, dbu)
        ly -= step

    layers = [(KEEPOUT, "#c9b3e6"), (UNIT_BASE + len(UNITS), UNASSIGNED_COLOR)]
    layers += [(UNIT_BASE + index, color) for index, (_, _, color) in enumerate(UNITS)]
    layers += [(PIN_BASE + index, EDGE_COLORS[edge]) for index, edge in enumerate(edges)]
    layers += [(DIE, "#000000"), (SRAM, "#000000"), (TEXT, "#000000")]
    box = db.DBox(die[0] * dbu - 4.0, die[1] * dbu - 4.0, die[2] * dbu + 125.0, die[3] * dbu + 4.0)
    render(layout, layers, box, out, width)


def vt_of(master):
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    return None


def vt_picture(design, lef, start, out, width):
    """Cells by threshold voltage, with the cells that went from SLVT to LVT since the start layout."""
    dbu = 1.0 / design.dbu
    die = design.die
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("vt")
    kinds = ("LVT", "SLVT", "SLVT to LVT")
    colors = ("#d0d0d0", "#d62728", "#2ca02c")
    layer = {number: layout.layer(number, 0) for number in [DIE, SRAM, TEXT] + [UNIT_BASE + index for index in range(3)]}
    line = int(0.6 * design.dbu)
    top.shapes(layer[DIE]).insert(ring(db.Box(*die), line))

    # Cells by Vt, each swapped cell drawn over the rest
    counts = Counter()
    for name, (master, x, y, orient, status) in design.components.items():
        vt = vt_of(master)
        if vt is None or master.startswith(PHYSICAL) or x is None:
            continue
        size = lef.size.get(master)
        if not size:
            continue
        kind = vt
        if start is not None and vt == "LVT" and name in start.components and vt_of(start.components[name][0]) == "SLVT":
            kind = "SLVT to LVT"
        counts[kind] += 1
        w, h = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
        top.shapes(layer[UNIT_BASE + kinds.index(kind)]).insert(
            db.Box(x, y, x + int(w * design.dbu), y + int(h * design.dbu)))
    print("Pictures: cells by Vt: %s" % ", ".join("%s %d" % (kind, counts[kind]) for kind in kinds))

    # SRAM outlines
    for name, (master, x, y, orient, status) in design.components.items():
        if master.startswith("fakeram") and x is not None:
            w, h = lef.size[master]
            top.shapes(layer[SRAM]).insert(ring(db.Box(x, y, x + int(w * design.dbu), y + int(h * design.dbu)), line))

    # Legend to the east of the die
    lx = die[2] * dbu + 8.0
    ly = die[3] * dbu - 6.0
    for index, kind in enumerate(kinds):
        if kind == "SLVT to LVT" and start is None:
            continue
        top.shapes(layer[UNIT_BASE + index]).insert(db.DBox(lx, ly, lx + 5.0, ly + 5.0).to_itype(dbu))
        label(layout, top, layer[TEXT], "%s (%d)" % (kind, counts[kind]), lx + 7.0, ly + 0.8, 3.5, dbu)
        ly -= 7.5

    layers = [(UNIT_BASE + index, colors[index]) for index in range(3)]
    layers += [(DIE, "#000000"), (SRAM, "#000000"), (TEXT, "#000000")]
    box = db.DBox(die[0] * dbu - 4.0, die[1] * dbu - 4.0, die[2] * dbu + 90.0, die[3] * dbu + 4.0)
    render(layout, layers, box, out, width)


def routing_picture(design, lef, gds, out, width):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for _, number, _ in METALS:
        options.layer_map.map(db.LayerInfo(number, 0), layout.layer(number, 0))
    options.create_other_layers = False
    layout.read(gds, options)
    top = layout.top_cell()

    # Drop the SRAMs' empty views, which would be drawn with their names, and the pin labels
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).is_ghost_cell():
            instance.delete()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            for text in list(shapes.each(db.Shapes.STexts)):
                shapes.erase(text)
    dbu = layout.dbu
    scale = 1.0 / design.dbu
    print("Pictures: read %s, top cell %s" % (gds, top.name))

    # Die and SRAM outlines over the wires, and a legend of the layers
    outline = layout.layer(DIE, 0)
    text = layout.layer(TEXT, 0)
    die = db.DBox(*(value * scale for value in design.die))
    top.shapes(outline).insert(ring(die.to_itype(dbu), int(0.6 / dbu)))
    for name, (master, x, y, orient, status) in design.components.items():
        if master.startswith("fakeram") and x is not None:
            w, h = lef.size[master]
            box = db.DBox(x * scale, y * scale, x * scale + w, y * scale + h)
            top.shapes(outline).insert(ring(box.to_itype(dbu), int(0.6 / dbu)))
    lx = die.right + 8.0
    ly = die.top - 6.0
    for name, number, _ in METALS:
        top.shapes(layout.layer(number, 0)).insert(db.DBox(lx, ly, lx + 5.0, ly + 5.0).to_itype(dbu))
        label(layout, top, text, "%s signal wires" % name, lx + 7.0, ly + 0.8, 3.5, dbu)
        ly -= 7.5
    label(layout, top, text, "M2, M5, M6 carry the", lx, ly - 2.0, 3.0, dbu)
    label(layout, top, text, "supply grid too and", lx, ly - 6.5, 3.0, dbu)
    label(layout, top, text, "are left out", lx, ly - 11.0, 3.0, dbu)

    layers = [(number, color) for _, number, color in METALS]
    layers += [(DIE, "#000000"), (TEXT, "#000000")]
    box = db.DBox(die.left - 4.0, die.bottom - 4.0, die.right + 110.0, die.top + 4.0)
    render(layout, layers, box, out, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--start", help="layout before a Vt swap, whose SLVT cells that are now LVT are drawn apart")
    parser.add_argument("--out", required=True, help="prefix of the pictures")
    parser.add_argument("--width", type=int, default=800)
    options = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files += [os.path.join(options.lef_dir, name + ".lef")
                  for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
    print("Pictures: reading %s" % options.def_file, flush=True)
    design = Def(options.def_file)
    lef = Lef(lef_files)
    floorplan_picture(design, lef, options.out + ".floorplan.png", options.width)
    start = None
    if options.start:
        print("Pictures: reading %s" % options.start, flush=True)
        start = Def(options.start)
    vt_picture(design, lef, start, options.out + ".vt.png", options.width)
    print("Pictures: reading %s" % options.gds, flush=True)
    routing_picture(design, lef, options.gds, options.out + ".routing.png", options.width)
    for suffix in ("floorplan", "vt", "routing"):
        if os.path.getsize("%s.%s.png" % (options.out, suffix)) > 300 * 1024:
            print("Pictures: %s.%s.png is over 300 kB" % (options.out, suffix))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
