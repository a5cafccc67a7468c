"""Pins of a block's abstract LEF: size, and each pin's direction, use and shapes."""

import sys
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str = "INOUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Block:
    name: str
    width: float
    height: float
    pins: dict


def read(path):
    name = None
    width = height = None
    pins = {}
    pin = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and name is None:
                name = words[1]
            elif words[0] == "SIZE" and width is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = Pin(words[1])
                pins[pin.name] = pin
            elif pin and words[0] == "DIRECTION":
                pin.direction = words[1]
            elif pin and words[0] == "USE":
                pin.use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pin.shapes.append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin and words[1:2] == [pin.name]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if name is None or width is None or not pins:
        sys.exit(f"{path}: no block with pins")
    return Block(name, width, height, pins)
