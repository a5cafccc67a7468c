"""A small DEF reader: die, rows, components, pins, special-net layers and nets."""

import re
from dataclasses import dataclass, field

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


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
    use: str
    layers: list = field(default_factory=list)
    places: list = field(default_factory=list)


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)

    def um(self, value):
        return value / self.units


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Join the lines of a section into statements that end in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read(path):
    design = Design()
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            design.units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design.die = tuple(numbers[:4])
        elif line.startswith("ROW "):
            fields = line.split()
            design.rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
        elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s", line):
            section = line.split()[0]
            end = index + 1
            while not lines[end].strip().startswith(f"END {section}"):
                end += 1
            body = lines[index + 1:end]
            if section == "COMPONENTS":
                read_components(design, body)
            elif section == "PINS":
                read_pins(design, body)
            elif section == "SPECIALNETS":
                read_special(design, body)
            else:
                read_nets(design, body)
            index = end
        index += 1
    return design


def read_components(design, body):
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", statement)
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        design.components[unescape(name)] = Component(
            unescape(name), master, status, int(x or 0), int(y or 0), ORIENT.get(orient or "N", orient))


def read_pins(design, body):
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pin = Pin(unescape(match.group(1)), use.group(1) if use else "SIGNAL")
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            pin.layers.append((layer, int(x0), int(y0), int(x1), int(y1)))
        for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            pin.places.append((int(x), int(y)))
        design.pins[pin.name] = pin


def read_special(design, body):
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+\d+", statement))
        design.special_layers[unescape(match.group(1))] = layers


def read_nets(design, body):
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        design.nets[unescape(match.group(1))] = terminals
