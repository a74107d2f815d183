"""DEF and LEF reader"""

import gzip
import re


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def section(text, name):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    """Split a DEF section body into its '- ... ;' statements."""
    items = []
    for chunk in re.split(r"^\s*-\s", body, flags=re.M)[1:]:
        items.append(chunk.rsplit(";", 1)[0] if chunk.rstrip().endswith(";") else chunk)
    return items


class Def:
    def __init__(self, path):
        with open_text(path) as stream:
            text = stream.read()
        self.path = str(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError("%s: no UNITS" % path)
        self.dbu = int(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("%s: no DIEAREA" % path)
        self.die = tuple(int(value) for value in die.groups())

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

        self.tracks = []
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+?) ;", text, re.M):
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                self.tracks.append((layer, axis, int(start), int(count), int(step)))

        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            match = re.match(r"\s*(\S+)\s+(\S+)", item)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            name, master = match.groups()
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, int(x), int(y), orient, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")

        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[0]
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
            use = re.search(r"\+\s*USE\s+(\S+)", item)
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "rect": tuple(int(value) for value in layer.groups()[1:]) if layer else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
            }

        self.nets = {}
        self.net_wires = {}
        self.net_routes = {}
        for item in statements(section(text, "NETS")):
            name = item.split()[0]
            head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)", item, maxsplit=1)
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
            self.nets[name] = [(inst, pin) for inst, pin in terms]
            self.net_wires[name] = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item)
            if len(head) > 1:
                self.net_routes[name] = item[len(head[0]):]

        # Vias of the DEF: name to {layer: (x0, y0, x1, y1)} around the via's origin
        self.vias = {}
        for item in statements(section(text, "VIAS")):
            name = item.split()[0]
            shapes = {}
            for rect in re.finditer(r"\+\s*RECT\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                x0, y0, x1, y1 = (int(value) for value in rect.groups()[1:])
                shapes[rect.group(1)] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*?LAYERS\s+(\w+)\s+(\w+)\s+(\w+).*?CUTSPACING\s+(\d+)\s+(\d+)"
                             r".*?ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item, re.S)
            if rule:
                cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
                rows, cols = 1, 1
                rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", item)
                if rowcol:
                    rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
                width = cols * int(cut_x) + (cols - 1) * int(space_x)
                height = rows * int(cut_y) + (rows - 1) * int(space_y)
                for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                    half_x, half_y = width // 2 + ex, height // 2 + ey
                    shapes[layer] = (-half_x, -half_y, half_x, half_y)
            self.vias[name] = shapes

        self.special_shapes = []
        for item in statements(section(text, "SPECIALNETS")):
            name = item.split()[0]
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*(\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*(?:-?\d+\s*)?\)\s*)?(\S+)?", item):
                layer, width, x0, y0 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
                x1 = match.group(6)
                y1 = match.group(7)
                if match.group(5):
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                else:
                    x1, y1 = x0, y0
                self.special_shapes.append((name, layer, width, x0, y0, x1, y1, match.group(8)))
            for match in re.finditer(r"\+\s*RECT\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                layer = match.group(1)
                x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                self.special_shapes.append((name, layer, 0, x0, y0, x1, y1, "RECT"))

        self.blockages = []
        for item in statements(section(text, "BLOCKAGES")):
            layer = re.match(r"\s*LAYER\s+(\S+)", item)
            if not layer:
                continue
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                self.blockages.append((layer.group(1),) + tuple(int(value) for value in rect.groups()))


class Lef:
    """Sizes and pins of LEF macros, with the pin directions of standard cells and the fixed vias."""

    def __init__(self, paths):
        self.vias = {}
        self.size = {}
        self.block = set()
        self.pins = {}
        self.direction = {}
        for path in paths:
            with open_text(path) as stream:
                text = stream.read()
            for via in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
                shapes = {}
                for layer in re.finditer(r"LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", via.group(0)):
                    shapes[layer.group(1)] = tuple(float(value) for value in layer.groups()[1:])
                self.vias[via.group(1)] = shapes
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                name, body = macro.groups()
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.size[name] = (float(size.group(1)), float(size.group(2)))
                if re.search(r"CLASS\s+BLOCK", body):
                    self.block.add(name)
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                    pin_name, pin_body = pin.groups()
                    direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                    use = re.search(r"USE\s+(\w+)", pin_body)
                    self.direction[(name, pin_name)] = direction.group(1) if direction else None
                    rects = [tuple(float(value) for value in rect.groups())
                             for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                    self.pins.setdefault(name, {})[pin_name] = {
                        "use": use.group(1) if use else "SIGNAL", "rects": rects}
