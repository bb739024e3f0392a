# ------------------------------------------------------------------------------
# layout_data.py  DEF, LEF and chain-file readers for the layout checks
# ------------------------------------------------------------------------------
"""Readers shared by the floorplan, scan, utilization and threshold checks."""

import glob
import os
import re
import sys


class CheckError(Exception):
    """An input that a check cannot read."""


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> (direction, use, first rect)

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    """Cell and macro sizes and pins from LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL", None]
                elif pin is not None and words[0] == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro.pins[pin][1] = words[1]
                elif pin is not None and words[0] == "RECT" and macro.pins[pin][2] is None:
                    macro.pins[pin][2] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return macros


def platform_lefs(lef_dir):
    """The technology, standard cell and SRAM LEFs that the flow reads."""
    names = ["asap7_tech_1x_201209.lef", "fakeram_256x64.lef"]
    names += [os.path.basename(path) for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))]
    return [os.path.join(lef_dir, name) for name in names]


def routing_layers(tech_lef):
    """Routing layer names in order, with their direction."""
    layers = []
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = [words[1], None, None]
            elif layer is not None and words[:1] == ["TYPE"]:
                layer[1] = words[1]
            elif layer is not None and words[:1] == ["DIRECTION"]:
                layer[2] = words[1]
            elif layer is not None and words[:1] == ["END"] and words[1:2] == [layer[0]]:
                if layer[1] == "ROUTING":
                    layers.append((layer[0], layer[2]))
                layer = None
    return layers


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layer = ""
        self.x = None
        self.y = None
        self.ports = []             # [placement, [shape]] with placement (status, x, y, orient)


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None             # (x0, y0, x1, y1) in um
        self.rows = []              # (x0, y0, x1, y1) in um
        self.components = {}
        self.pins = {}
        self.blockages = []         # (kind, (x0, y0, x1, y1)) in um
        self.nets = {}              # name -> [(component or PIN, pin)]


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """Statements of a DEF section, each as its list of words."""
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


PORT_WORDS = ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")


def port_shape(words, index):
    """A pin's LAYER, POLYGON or VIA entry as (keyword, layer or via, values)."""
    end = next((after for after in range(index + 1, len(words)) if words[after] == "+"), len(words))
    values = tuple(word for word in words[index + 2:end] if word not in ("(", ")"))
    return (words[index], words[index + 1], values)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = Design()

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CheckError(f"{path} has no UNITS")
    units = design.units = int(match.group(1))

    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise CheckError(f"{path} has no DIEAREA")
    design.die = tuple(int(value) / units for value in match.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, _orient, count_x, count_y, step_x, _step_y = row.groups()
        x0, y0 = int(x) / units, int(y) / units
        design.rows.append((x0, y0, x0 + int(count_x) * int(step_x) / units, y0 + 0.27 * int(count_y)))

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
                orient = words[index + 5]
        design.components[name] = Component(name, master, status, x, y, orient)

    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = Pin(unescape(words[1]))
        port = None
        for index, word in enumerate(words[2:], start=2):
            if word == "PORT" or (port is None and word in PORT_WORDS):
                port = [None, []]
                pin.ports.append(port)
            if word in ("LAYER", "POLYGON", "VIA"):
                port[1].append(port_shape(words, index))
            elif word in ("PLACED", "FIXED", "COVER"):
                port[0] = (word, int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
            if word == "NET":
                pin.net = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and not pin.layer:
                pin.layer = words[index + 1]
            elif word in ("PLACED", "FIXED") and pin.x is None:
                pin.x, pin.y = int(words[index + 2]) / units, int(words[index + 3]) / units
        design.pins[pin.name] = pin

    for words in statements(section(text, "BLOCKAGES")):
        if words[0] != "-":
            continue
        numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        kind = words[1]
        if "SOFT" in words:
            kind += " SOFT"
        elif "PARTIAL" in words:
            kind += " PARTIAL"
        if len(numbers) >= 4:
            design.blockages.append((kind, tuple(numbers[-4:])))

    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design.nets[name] = connections

    return design


def component_area(design, macros, keep=lambda component: True):
    area = 0.0
    for component in design.components.values():
        if keep(component):
            if component.master not in macros:
                raise CheckError(f"no LEF for {component.master}")
            area += macros[component.master].area
    return area


# ------------------------------------------------------------------------------
# Scan chain file
# ------------------------------------------------------------------------------

def read_chains(path):
    """Chains as {index: [(position, instance, clock)]} from the flow's table."""
    if not os.path.isfile(path):
        raise CheckError(f"missing chain file {path}")
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "clock"]:
            raise CheckError(f"{path} does not start with the chain table header")
        for number, line in enumerate(handle, start=2):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                raise CheckError(f"{path}:{number}: too few fields")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), unescape(fields[2]), fields[3]))
    for entries in chains.values():
        entries.sort()
    return chains


def report(results):
    """Prints each result and the count, and gives the exit code."""
    failed = 0
    for passed, name, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += 0 if passed else 1
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def run(main):
    """Runs a check; an input that cannot be read ends it with code 2."""
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        sys.exit(2)
