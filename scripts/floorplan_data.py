"""Readers for the flow settings, LEF sizes and DEF files that the floorplan scripts share."""

import os
import re

SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
STDCELL_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SCAN_SWAP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_assignments(path, settings):
    """Collect the first assignment of each variable, following includes as make does."""
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings.setdefault(found.group(1), found.group(2))
            included = re.match(r"\s*include\s+.*?(\w+\.mk)\s*$", line)
            if included:
                read_assignments(os.path.join(os.path.dirname(path), included.group(1)), settings)


def read_settings(path, variant):
    """The floorplan settings of config.mk, with the outline of the chosen revision."""
    settings = {}
    read_assignments(path, settings)
    numbers = {}
    for key in ("CORE_WIDTH_UM", "CORE_HEIGHT_UM", "SHRINK_UM", "MARGIN_X_UM", "MARGIN_Y_UM"):
        numbers[key] = float(settings[key])
    height = numbers["CORE_HEIGHT_UM"] - (numbers["SHRINK_UM"] if "shrink" in variant else 0.0)
    x0, y0 = numbers["MARGIN_X_UM"], numbers["MARGIN_Y_UM"]
    numbers["core"] = (x0, y0, x0 + numbers["CORE_WIDTH_UM"], y0 + height)
    numbers["die"] = (0.0, 0.0, 2 * x0 + numbers["CORE_WIDTH_UM"], 2 * y0 + height)
    numbers["halo"] = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    numbers["min_layer"] = settings["MIN_ROUTING_LAYER"]
    numbers["max_layer"] = settings["MAX_ROUTING_LAYER"]
    numbers["chains"] = int(settings["SCAN_CHAINS"])
    numbers["variant"] = variant
    return numbers


def lef_sizes():
    """Width and height in um of every standard cell and SRAM."""
    paths = [os.path.join(os.environ["FLOW_HOME"], STDCELL_LEF)]
    folder = os.path.join(os.environ["PDK_ROOT"], SRAM_LEF)
    paths += [os.path.join(folder, name) for name in sorted(os.listdir(folder))
              if name.startswith("RM_IHPSG13_1P_")]
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


class Def:
    """The parts of a DEF file that the checks read, in um."""

    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self.die = None
        with open(path) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.units = units
        found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / units for v in found.groups())
        self.rows = None
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                               text, re.M):
            x, y, count, step = (int(v) for v in row.groups())
            box = (x / units, y / units, (x + count * step) / units, y / units)
            if self.rows:
                box = (min(box[0], self.rows[0]), min(box[1], self.rows[1]),
                       max(box[2], self.rows[2]), max(box[3], self.rows[3]))
            self.rows = box
        for statement in self.section(text, "COMPONENTS").split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", statement)
            if not found:
                continue
            if place and place.group(2):
                status, x, y, orient = place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)
            else:
                status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
            self.components[found.group(1)] = (found.group(2), status, x, y, ORIENT.get(orient, orient))
        for block in self.section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", block)
            place = re.search(r"\+ (PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", block)
            use = re.search(r"\+ USE (\w+)", block)
            if not layer or not place:
                self.pins[name] = None
                continue
            x0, y0, x1, y1 = (int(v) / units for v in layer.groups()[1:])
            px, py = int(place.group(2)) / units, int(place.group(3)) / units
            self.pins[name] = {"layer": layer.group(1), "x": px + (x0 + x1) / 2, "y": py + (y0 + y1) / 2,
                               "use": use.group(1) if use else "SIGNAL", "shape": (x0, y0, x1, y1),
                               "orient": place.group(4)}
        for block in self.section(text, "BLOCKAGES").split(";"):
            if "PLACEMENT" in block and "SOFT" not in block and "COMPONENT" not in block:
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", block)
                if rect:
                    self.blockages.append(tuple(int(v) / units for v in rect.groups()))
        self.special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED|SHAPE\s+\w+)?\s+(\w*Metal\w*|TopMetal\d)\s",
                                             self.section(text, "SPECIALNETS")))
        for block in self.section(text, "NETS").split(";"):
            found = re.match(r"\s*-\s+(\S+)", block)
            if not found:
                continue
            self.nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)

    @staticmethod
    def section(text, name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""


def scan_area_change(sizes):
    """Area that each scan swap adds, by the plain flip-flop's name."""
    return {plain: sizes[scan][0] * sizes[scan][1] - sizes[plain][0] * sizes[plain][1]
            for plain, scan in SCAN_SWAP.items()}


def netlist_cells(path):
    """Master names of the instances of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    return [master for master, _ in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)]
