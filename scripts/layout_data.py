# ----------------------------------------------------------------------------
# layout_data.py : DEF, LEF and flow settings readers for checks
# ----------------------------------------------------------------------------
import gzip
import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ============================================================================
# Flow settings
# ============================================================================

def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            text = match.group(2)
            if text.startswith("{") and text.endswith("}"):
                values[match.group(1)] = text[1:-1].split()
                continue
            try:
                values[match.group(1)] = float(text)
            except ValueError:
                values[match.group(1)] = text
    return values


def setting(values, name):
    if name not in values:
        raise LayoutError("the flow settings lack '%s'" % name)
    return values[name]


# ============================================================================
# LEF
# ============================================================================

@dataclass
class Layer:
    name: str
    kind: str
    direction: str = ""
    pitch: float = 0.0
    width: float = 0.0
    spacing_table: list = field(default_factory=list)

    def spacing_for(self, width):
        spacing = 0.0
        for threshold, value in self.spacing_table:
            if width >= threshold:
                spacing = value
        return spacing


@dataclass
class Macro:
    name: str
    width: float
    height: float
    kind: str
    pins: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)


def read_lef_layers(path):
    layers = []
    current = None
    in_table = False
    in_properties = False
    in_quote = False
    with open_text(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()

            # LEF58 property strings hold rules of their own
            quotes = line.count('"')
            if in_quote or quotes:
                in_quote = in_quote != (quotes % 2 == 1)
                continue

            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
                continue
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if current is None:
                if words[0] == "LAYER" and len(words) >= 2:
                    current = Layer(words[1], "")
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current.name:
                layers.append(current)
                current = None
                in_table = False
                continue
            if words[0] == "TYPE":
                current.kind = words[1]
            elif words[0] == "DIRECTION":
                current.direction = words[1]
            elif words[0] == "PITCH":
                current.pitch = float(words[1])
            elif words[0] == "WIDTH" and not in_table:
                current.width = float(words[1])
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                # Long parallel runs take the last column
                numbers = [float(word) for word in words[1:] if word != ";"]
                if len(numbers) >= 2:
                    current.spacing_table.append((numbers[0], numbers[-1]))
                if ";" in words:
                    in_table = False
            elif words[0] == "SPACING" and not current.spacing_table:
                current.spacing_table.append((0.0, float(words[1])))
    return layers


def read_lef_sites(paths):
    sites = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        with open_text(path) as handle:
            for raw in handle:
                words = raw.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = Macro(words[1], 0.0, 0.0, "")
                elif current is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == current.name:
                    macros[current.name] = current
                    current = None
                elif words[0] == "SIZE":
                    current.width, current.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    current.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    current.pins[pin] = []
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    current.directions[pin] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    current.pins[pin].append(tuple(float(value) for value in words[1:5]))
    return macros


# ============================================================================
# DEF
# ============================================================================

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    rect: tuple
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_wires: list = field(default_factory=list)
    blockages: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    tracks: list = field(default_factory=list)
    scan_chains: dict = field(default_factory=dict)
    layers_named: set = field(default_factory=set)


def def_statements(text, section):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        return None
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", match.group(1)) if part.strip()]


def points_of(text):
    return [(x, y) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    design = Design()

    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise LayoutError("%s has no UNITS line" % path)
    design.units = int(match.group(1))

    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not match:
        raise LayoutError("%s has no DIEAREA" % path)
    corners = [(int(x), int(y)) for x, y in points_of(match.group(1))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        design.rows.append({"name": row.group(1), "site": row.group(2), "x": int(row.group(3)),
                            "y": int(row.group(4)), "orient": row.group(5), "count": int(row.group(6)),
                            "step": int(row.group(8) or 0)})

    for track in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);",
                             text, re.M):
        for layer in track.group(5).split():
            design.tracks.append({"axis": track.group(1), "start": int(track.group(2)),
                                  "count": int(track.group(3)), "step": int(track.group(4)), "layer": layer})
            design.layers_named.add(layer)

    statements = def_statements(text, "COMPONENTS")
    if statements is None:
        raise LayoutError("%s has no COMPONENTS" % path)
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise LayoutError("unparsed component: %s" % statement[:80])
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        design.components[words[1]] = Component(words[1], words[2], status, x, y, orient)

    for statement in def_statements(text, "PINS") or []:
        words = statement.split()
        name = words[1]
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if layer:
            design.layers_named.add(layer.group(1))
        design.pins[name] = Pin(
            name, net.group(1) if net else name, direction.group(1) if direction else "",
            use.group(1) if use else "SIGNAL",
            layer.group(1) if layer else "",
            tuple(int(layer.group(index)) for index in range(2, 6)) if layer else (0, 0, 0, 0),
            placed.group(1) if placed else "UNPLACED",
            int(placed.group(2)) if placed else 0, int(placed.group(3)) if placed else 0,
            placed.group(4) if placed else "N")

    for statement in def_statements(text, "NETS") or []:
        head = re.match(r"^-\s+(\S+)", statement)
        if not head:
            raise LayoutError("unparsed net: %s" % statement[:80])
        body = statement[head.end():].split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        design.nets[head.group(1)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement):
            design.layers_named.add(layer)

    for statement in def_statements(text, "SPECIALNETS") or []:
        head = re.match(r"^-\s+(\S+)", statement)
        net = head.group(1)
        for segment in re.split(r"\b(?=ROUTED|NEW|FIXED|COVER|SHIELD)\b", statement)[1:]:
            words = segment.split()
            if words[0] not in ("ROUTED", "NEW", "FIXED", "COVER") or len(words) < 3:
                continue
            if words[1] == "+":
                continue
            layer, width = words[1], words[2]
            design.layers_named.add(layer)
            if not width.isdigit():
                continue
            points = []
            for x, y in points_of(segment):
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            for start, end in zip(points, points[1:]):
                design.special_wires.append({"net": net, "layer": layer, "width": int(width),
                                             "start": start, "end": end})
        for rect in re.finditer(r"\+\s*(?:RECT|POLYGON)\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                statement):
            design.layers_named.add(rect.group(1))
            design.special_wires.append({"net": net, "layer": rect.group(1), "width": 0,
                                         "rect": tuple(int(rect.group(index)) for index in range(2, 6))})

    for statement in def_statements(text, "BLOCKAGES") or []:
        kind = re.match(r"^-\s+(LAYER|PLACEMENT)\s*(\S*)", statement)
        if not kind:
            raise LayoutError("unparsed blockage: %s" % statement[:80])
        layer = kind.group(2) if kind.group(1) == "LAYER" else ""
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design.blockages.append({"kind": kind.group(1), "layer": layer,
                                     "rect": tuple(int(value) for value in rect.groups())})

    for statement in def_statements(text, "SCANCHAINS") or []:
        head = re.match(r"^-\s+(\S+)", statement)
        design.scan_chains[head.group(1)] = statement

    return design


def wire_box(wire):
    """Rectangle of a special wire; DEF writes their ends without extension."""
    if "rect" in wire:
        return wire["rect"]
    half = wire["width"] // 2
    (x1, y1), (x2, y2) = wire["start"], wire["end"]
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    raise LayoutError("diagonal special wire on %s" % wire["layer"])
