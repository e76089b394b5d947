"""Readers for the flow settings, the kit's LEF cells and a placed DEF."""

import glob
import os
import re


def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = [_number(item) for item in value.strip("{}").split()]
            else:
                settings[name] = _number(value)
    return settings


def _number(text):
    try:
        return float(text)
    except ValueError:
        return text


def read_lef_cells(platform):
    """Size and class of every cell in the kit's LEF files."""
    cells = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if size:
                cells[name] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                }
    if not cells:
        raise SystemExit(f"no LEF cells under {platform}/lef")
    return cells


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise SystemExit(f"{path}: no UNITS line")
        self.dbu = int(units.group(1))
        die = re.search(r"DIEAREA(.*?);", text, re.S)
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = [(x / self.dbu, y / self.dbu) for x, y in points]
        self.components = self._components(text)
        self.pins = self._pins(text)
        self.signal_layers = self._signal_layers(text)
        self.scan_chains = re.search(r"^SCANCHAINS (\d+)", text, re.M)
        self.blockages = re.findall(r"^\s*- PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)

    def _section(self, text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def _components(self, text):
        components = []
        for entry in self._section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            components.append({
                "name": match.group(1),
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            })
        return components

    def _pins(self, text):
        pins = []
        for entry in self._section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            if not name or "USE POWER" in entry or "USE GROUND" in entry:
                continue
            pin = {"name": name.group(1), "layer": None, "box": None}
            if layer and place:
                lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                if orient in ("E", "W", "FE", "FW"):
                    lx, ly, ux, uy = ly, lx, uy, ux
                pin["layer"] = layer.group(1)
                pin["box"] = tuple(value / self.dbu for value in (x + lx, y + ly, x + ux, y + uy))
            pins.append(pin)
        return pins

    def _signal_layers(self, text):
        layers = set()
        for entry in self._section(text, "NETS").split(";"):
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)", entry):
                layers.add(layer)
        return layers
