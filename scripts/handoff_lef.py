"""LEF abstract reader."""

import re
from dataclasses import dataclass, field


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


class LefError(Exception):
    pass


def read_macro(path, name):
    """The named macro of a LEF file, with each pin's rectangles in um."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        # Find the macro
        if macro is None:
            if keyword == "MACRO" and len(words) > 1 and words[1] == name:
                macro = Macro(name)
            continue
        if keyword == "END" and pin is None and len(words) > 1 and words[1] == name:
            return macro

        # Read the macro's own statements
        if pin is None:
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{path}:{number}: unreadable SIZE")
                macro.width, macro.height = float(words[1]), float(words[3])
            elif keyword == "PIN":
                pin = Pin(words[1])
                layer = None
            continue

        # Read a pin
        if keyword == "END" and len(words) > 1 and words[1] == pin.name:
            if pin.name in macro.pins:
                raise LefError(f"{path}:{number}: pin {pin.name} given twice")
            macro.pins[pin.name] = pin
            pin = None
        elif keyword == "DIRECTION":
            pin.direction = words[1]
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"{path}:{number}: unreadable RECT of pin {pin.name}")
            pin.shapes.append((layer, tuple(float(word) for word in words[1:])))
        elif keyword == "POLYGON":
            raise LefError(f"{path}:{number}: pin {pin.name} has a polygon, which this reader does not take")
    if macro is None:
        raise LefError(f"{path} defines no macro {name}")
    raise LefError(f"{path} ends inside macro {name}")


def bus_name(bit):
    """Base name and index of a bus bit, or the name and None."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, None
