# Reader of DEF layouts

import collections
import re

Pin = collections.namedtuple("Pin", "status x y orient layers rects")
Row = collections.namedtuple("Row", "name site x y orient columns lines step_x step_y")

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PIN = re.compile(r"^\s*-\s+(\S+)([^;]*);", re.M)
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PIN_RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\([^()]*\))*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?", re.M)
SHAPE = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)"
                   r"(?: \( (-?\d+) (-?\d+) \))?(?: (\S+))?$")


def place_of(text):
    """Status, x, y and orientation of the first placement in a statement, or None"""
    found = PLACEMENT.search(text)
    return found and (found[1], int(found[2]), int(found[3]), found[4])


def statements(body):
    """Statements of a section body, each on one line with single spaces and without its semicolon"""
    return [" ".join(part.split()) for part in re.split(r";\s*\n", body) if part.strip()]


class Layout:
    """One DEF file, with coordinates in database units until converted by microns()"""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        design = re.search(r"^DESIGN (\S+) ;", self.text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        self.design = design and design[1]
        self.units = units and int(units[1])
        self.die = die and tuple(int(value) for value in die.groups())

    def microns(self, values):
        return tuple(value / self.units for value in values)

    # Find a section by its header line, which always starts a line
    def _header(self, name):
        start = 0
        while True:
            start = self.text.find(f"\n{name} ", start)
            if start < 0:
                return None
            found = re.compile(rf"{name} (\d+) ;\n").match(self.text, start + 1)
            if found:
                return found
            start += 1

    def count(self, name):
        """Item count that a section's header declares"""
        found = self._header(name)
        return found and int(found[1])

    # Search patterns within these bounds rather than in a copy of a large section
    def _bounds(self, name):
        found = self._header(name)
        if not found:
            return None
        end = self.text.find(f"\nEND {name}\n", found.end() - 1)
        return None if end < 0 else (found.end(), end + 1)

    def section(self, name):
        """Text between a section's header line and its END line, or None"""
        bounds = self._bounds(name)
        return bounds and self.text[bounds[0]:bounds[1]]

    def header(self):
        """Text ahead of the first row or via definition"""
        found = re.match(r"(.*?)^(?:ROW|VIAS) ", self.text, re.S | re.M)
        return found and found[1]

    def rows(self):
        # Rows come ahead of the components, so the search stops there
        found = self._header("COMPONENTS")
        head = self.text[:found.start()] if found else self.text
        return [Row(name, site, int(x), int(y), orient,
                    int(columns or 1), int(lines or 1), int(step_x or 0), int(step_y or 0))
                for name, site, x, y, orient, columns, lines, step_x, step_y in ROW.findall(head)]

    # Check the count against the header, so that a statement the pattern skips stops the reader
    def _entries(self):
        bounds = self._bounds("COMPONENTS")
        if bounds is None:
            return None
        entries = COMPONENT.findall(self.text, *bounds)
        count = self.count("COMPONENTS")
        if len(entries) != count:
            raise ValueError(f"{self.path}: {len(entries)} components parsed of {count}")
        return entries

    def masters(self):
        """Name and master of every component, quicker than components() on a large top"""
        entries = self._entries()
        return entries and [(name, master) for name, master, _ in entries]

    def components(self, masters=None):
        """Components as (name, master, status, x, y, orient), only those of the given masters if any"""
        entries = self._entries()
        if entries is None:
            return None
        found = []
        for name, master, rest in entries:
            if masters is None or master in masters:
                found.append((name, master, *(place_of(rest) or (None, None, None, None))))
        return found

    def pins(self):
        """Ports by name, with the first placement, every layer named and every rectangle"""
        bounds = self._bounds("PINS")
        if bounds is None:
            return None
        found = {}
        for name, rest in PIN.findall(self.text, *bounds):
            place = place_of(rest) or (None, None, None, None)
            rects = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in PIN_RECT.findall(rest)]
            found[name] = Pin(*place, PIN_LAYER.findall(rest), rects)
        return found

    def nets(self):
        """Connections of each net as (instance, pin) pairs, with PIN as the instance of a port"""
        bounds = self._bounds("NETS")
        if bounds is None:
            return None
        return {name: CONNECTION.findall(connections) for name, connections in NET.findall(self.text, *bounds)}

    def special_shapes(self):
        """Shapes of each special net as (layer, width, shape, x0, y0, x1, y1, via), None where absent"""
        body = self.section("SPECIALNETS")
        if body is None:
            return None
        shapes = {}
        net = None
        for raw in body.splitlines():
            line = " ".join(raw.split()).rstrip(" ;")
            if not line:
                continue
            head = re.match(r"- (\S+) ", line)
            if head:
                net = head[1]
                shapes[net] = []
                continue
            found = SHAPE.match(line)
            if not found or net is None:
                raise ValueError(f"unparsed supply shape in {self.path}: {line[:80]}")
            layer, width, kind, x0, y0, x1, y1, via = found.groups()
            shapes[net].append((layer, int(width), kind, int(x0), int(y0),
                                None if x1 is None else int(x1), None if y1 is None else int(y1), via))
        return shapes


def read_def(path):
    """Die box, placed components and placed ports of a DEF, in microns"""
    layout = Layout(path)
    components = layout.components()
    if not layout.units or not layout.die or components is None:
        raise ValueError(f"no UNITS, DIEAREA or COMPONENTS in {path}")
    die = list(layout.microns(layout.die))
    placed = [(name, master, x / layout.units, y / layout.units, orient)
              for name, master, status, x, y, orient in components if status in ("PLACED", "FIXED", "FIRM")]
    ports = {name: layout.microns((pin.x, pin.y)) for name, pin in (layout.pins() or {}).items()
             if pin.status in ("PLACED", "FIXED")}
    return die, placed, ports
