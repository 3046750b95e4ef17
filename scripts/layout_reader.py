"""LEF and DEF reading for the layout checks."""

import gzip
import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_tap(self):
        return self.kind == "CORE WELLTAP"

    @property
    def is_fill(self):
        return self.kind == "CORE SPACER"

    @property
    def is_tie(self):
        return self.kind in ("CORE TIEHIGH", "CORE TIELOW")

    @property
    def is_standard(self):
        return self.kind.startswith("CORE") or self.kind.startswith("ENDCAP")

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


@dataclass
class Component:
    name: str
    master: Master
    x: float
    y: float
    orient: str
    placed: bool

    @property
    def size(self):
        if self.orient in ("E", "W", "FE", "FW"):
            return self.master.height, self.master.width
        return self.master.width, self.master.height

    @property
    def box(self):
        width, height = self.size
        return (self.x, self.y, self.x + width, self.y + height)

    @property
    def centre(self):
        width, height = self.size
        return (self.x + width / 2, self.y + height / 2)


@dataclass
class Net:
    name: str
    use: str
    pins: list


@dataclass
class Layout:
    design: str
    core: tuple
    components: list
    nets: dict


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt").read()
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None


def read_lef(paths):
    """Sites and macros of the LEF files, as {name: Master} and {site: (w, h)}."""
    masters = {}
    sites = {}
    for path in paths:
        text = open_text(path)
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            master = Master(name)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not kind or not size:
                raise LayoutError(f"{path}: macro {name} has no CLASS or SIZE")
            master.kind = " ".join(kind.group(1).split())
            master.width, master.height = float(size.group(1)), float(size.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                master.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                             use.group(1) if use else "SIGNAL")
            masters[name] = master
    if not masters:
        raise LayoutError("no macros in the LEF files " + " ".join(paths))
    return masters, sites


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{path}: no {name} section")
    return match.group(1)


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def read_def(path, lef, with_nets=False):
    """Components (with their LEF masters), core box and optionally nets of a DEF, in um."""
    masters, sites = lef
    text = open_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise LayoutError(f"{path}: no DESIGN or UNITS line, not a DEF")
    scale = float(units.group(1))

    # Core: the box around every row
    row_boxes = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                           r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text, re.M):
        site, x, y, orient, across, up, step_x, step_y = row.groups()
        if site not in sites:
            raise LayoutError(f"{path}: row on site {site}, which no LEF defines")
        width, height = sites[site]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        across, up = int(across or 1), int(up or 1)
        step_x = int(step_x) / scale if step_x else width
        step_y = int(step_y) / scale if step_y else height
        row_boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    if not row_boxes:
        raise LayoutError(f"{path}: no rows, so no core area")
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))

    # Components
    components = []
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in statements(section(text, "COMPONENTS", path)):
        words = statement.split()
        if len(words) < 2:
            raise LayoutError(f"{path}: cannot read component '{statement[:80]}'")
        name, master_name = words[0], words[1]
        if master_name not in masters:
            raise LayoutError(f"{path}: {name} is a {master_name}, which no LEF defines")
        where = placement.search(statement)
        if where:
            components.append(Component(name, masters[master_name], int(where.group(2)) / scale,
                                        int(where.group(3)) / scale, where.group(4), True))
        else:
            components.append(Component(name, masters[master_name], 0.0, 0.0, "N", False))

    # Nets: connections before the first attribute, and the USE attribute
    nets = {}
    if with_nets:
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        use = re.compile(r"\+\s*USE\s+(\w+)")
        for statement in statements(section(text, "NETS", path)):
            head, _, tail = statement.replace("+ SYNTHESIZED", "").partition("+")
            words = head.split(None, 1)
            if not words:
                raise LayoutError(f"{path}: cannot read net '{statement[:80]}'")
            pins = connection.findall(words[1]) if len(words) > 1 else []
            kind = use.search("+" + tail) if tail else None
            nets[words[0]] = Net(words[0], kind.group(1) if kind else "SIGNAL", pins)
    return Layout(design.group(1), core, components, nets)


def counted_cells(layout):
    """Standard cells without taps, fill and decap."""
    return [cell for cell in layout.components
            if cell.master.is_standard and not cell.master.is_tap and not cell.master.is_fill]
