"""Small reader for the parts of a DEF file that the floorplan scripts and checks use."""

import re


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.pins = {}
        self.components = {}
        self.nets = {}
        self.blockages = []
        self.regions = {}
        self._read(path)

    def um(self, value):
        return int(value) / self.units

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if match:
            self.die = tuple(self.um(v) for v in match.groups())
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append({"name": name, "site": site, "x": self.um(x), "y": self.um(y),
                              "orient": orient, "sites": int(count_x), "step": self.um(step_x)})
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks.append({"axis": axis, "start": self.um(start), "count": int(count),
                                "step": self.um(step), "layer": layer})
        self._read_pins(self._section(text, "PINS"))
        self._read_components(self._section(text, "COMPONENTS"))
        self._read_nets(self._section(text, "NETS"))
        self._read_blockages(self._section(text, "BLOCKAGES"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def _read_pins(self, body):
        for entry in body.split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            pin = {"net": match.group(2), "direction": None, "use": "SIGNAL", "layer": None,
                   "place": None, "status": None}
            found = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            if found:
                pin["direction"] = found.group(1)
            found = re.search(r"\+\s+USE\s+(\S+)", entry)
            if found:
                pin["use"] = found.group(1)
            found = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if found:
                pin["layer"] = found.group(1)
                pin["shape"] = tuple(self.um(v) for v in found.groups()[1:])
            found = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if found:
                pin["status"] = found.group(1)
                pin["place"] = (self.um(found.group(2)), self.um(found.group(3)))
                pin["orient"] = found.group(4)
            self.pins[name] = pin

    def _read_components(self, body):
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            component = {"master": match.group(2), "status": None, "place": None, "orient": None}
            found = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if found:
                component["status"] = found.group(1)
                component["place"] = (self.um(found.group(2)), self.um(found.group(3)))
                component["orient"] = found.group(4)
            found = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
            if found:
                component["halo"] = tuple(self.um(v) for v in found.groups())
            self.components[name] = component

    def _read_nets(self, body):
        for entry in body.split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            head = entry.split("+")[0]
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
            self.nets[name] = {"connections": connections, "layers": layers}

    def _read_blockages(self, body):
        for entry in body.split(";"):
            match = re.search(r"-\s+(PLACEMENT|LAYER)(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                kind, options = match.group(1), match.group(2)
                box = tuple(self.um(v) for v in match.groups()[2:])
                self.blockages.append({"kind": kind, "soft": "SOFT" in options, "box": box})


def read_lefs(paths):
    """Size and class of every macro in the LEF files, by name."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                                      "class": kind.group(1) if kind else ""}
    return macros
