#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py  Ports, size and corners of the hand-off views
# ------------------------------------------------------------------------------
"""Holds the LEF abstract and the Liberty models to the RTL ports and the final
DEF, the models' clock-to-output arcs to their corners, the pins to those of
the signed-off DEF, and the hand-off constraints to a stand-alone form.

Exit code 0 when every check passes, 1 when one fails, 2 when an input cannot
be read.
"""

import argparse
import gzip
import os
import re
import subprocess
import tempfile

from layout_data import CheckError, read_def, report, run

CELL = "s2tlb"
CLOCKS = ("clk", "ring_clk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
CORNER_ORDER = ("ff", "tt", "ss")
TOLERANCE_UM = 0.001


# ------------------------------------------------------------------------------
# RTL ports
# ------------------------------------------------------------------------------

def rtl_ports(path, module):
    """Port bits of the module header as {name: direction}."""
    if not os.path.isfile(path):
        raise CheckError(f"missing RTL {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{module}\b.*?\)\s*;", text, re.S)
    if not match:
        raise CheckError(f"{path} has no module {module}")
    header = match.group(0)

    ports = {}
    declaration = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?(\w+)"
    for direction, high, low, name in re.findall(declaration, header):
        if not high:
            ports[name] = direction
            continue
        if not (high.strip().isdigit() and low.strip().isdigit()):
            raise CheckError(f"{path}: width of {name} is not a number")
        first, last = sorted((int(high), int(low)))
        for bit in range(first, last + 1):
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: module {module} declares no ports")
    return ports


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

def read_abstract(path):
    """Size and pins of the one macro: (name, width, height, {pin: (direction, use, layers, first rect)})."""
    if not os.path.isfile(path):
        raise CheckError(f"missing LEF {path}")
    macro, size, pins, pin = None, None, {}, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path} holds more than one macro")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "SIGNAL", [], None]
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                pins[pin][2].append(words[1])
            elif words[0] == "RECT" and pins[pin][3] is None:
                pins[pin][3] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
    if macro is None or size is None:
        raise CheckError(f"{path} has no macro with a SIZE")
    return macro, size[0], size[1], pins


def def_pin_centres(path):
    """Signal pin layer and centre from the DEF's PINS section, in um."""
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not block:
        raise CheckError(f"{path} has no PINS section")
    centres = {}
    for statement in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s.*?\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                          r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not match or "SPECIAL" in statement:
            continue
        name, layer = match.group(1).replace("\\", ""), match.group(2)
        x0, y0, x1, y1, x, y = (int(value) for value in match.groups()[2:8])
        if match.group(9) != "N":
            raise CheckError(f"{path}: pin {name} has orientation {match.group(9)}, only N is read")
        centres[name] = (layer, (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
    return centres


def check_abstract(lef_path, def_path, ports):
    macro, width, height, pins = read_abstract(lef_path)
    design = read_def(def_path)
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    centres = def_pin_centres(def_path)
    results = [(macro == CELL, "lef_macro", f"macro {macro}, expected {CELL}")]

    same_size = abs(width - die_width) < TOLERANCE_UM and abs(height - die_height) < TOLERANCE_UM
    results.append((same_size, "lef_size",
                    f"LEF {width:.3f} x {height:.3f} um, DEF die {die_width:.3f} x {die_height:.3f} um"))

    missing = sorted(name for name in ports if name not in pins)
    extra = sorted(name for name in pins if name not in ports and name not in SUPPLIES)
    results.append((not missing and not extra, "lef_ports",
                    f"{len(ports) - len(missing)} of {len(ports)} RTL ports; "
                    f"missing {missing[:5] or 'none'}, not in the RTL {extra[:5] or 'none'}"))

    wrong = []
    for name, direction in ports.items():
        if name not in pins:
            continue
        lef_direction, use, layers, rect = pins[name]
        if lef_direction != direction.upper() or use != "SIGNAL":
            wrong.append(f"{name} {lef_direction} {use}")
        elif len(set(layers)) != 1 or layers[0] not in SIGNAL_LAYERS or rect is None:
            wrong.append(f"{name} on {layers or 'no layer'}")
        elif name not in centres:
            wrong.append(f"{name} not in the DEF")
        else:
            layer, x, y = centres[name]
            lef_x, lef_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            if layer != layers[0] or abs(lef_x - x) > TOLERANCE_UM or abs(lef_y - y) > TOLERANCE_UM:
                wrong.append(f"{name} {layers[0]} ({lef_x:.3f}, {lef_y:.3f}) against DEF {layer} ({x:.3f}, {y:.3f})")
    results.append((not wrong, "lef_pins",
                    f"{len(wrong)} pins with a wrong direction, layer or place {wrong[:3] or ''}".rstrip()))

    for name, use in SUPPLIES.items():
        entry = pins.get(name)
        good = entry is not None and entry[1] == use and set(entry[2]) == {SUPPLY_LAYER}
        detail = f"{name} {entry[1]} on {sorted(set(entry[2]))}" if entry else f"no pin {name}"
        results.append((good, f"lef_supply/{name}", detail))
    return results


def check_pins(def_path, reference_path):
    """Every signal pin keeps its layer and centre from the reference DEF."""
    pins = def_pin_centres(def_path)
    reference = def_pin_centres(reference_path)
    differ = []
    for name in sorted(set(pins) | set(reference)):
        if name not in pins or name not in reference:
            differ.append(f"{name} only in {def_path if name in pins else reference_path}")
            continue
        (layer, x, y), (ref_layer, ref_x, ref_y) = pins[name], reference[name]
        if layer != ref_layer or abs(x - ref_x) > TOLERANCE_UM or abs(y - ref_y) > TOLERANCE_UM:
            differ.append(f"{name} {layer} ({x:.3f}, {y:.3f}) against {ref_layer} ({ref_x:.3f}, {ref_y:.3f})")
    return [(not differ and bool(pins), "pins_unchanged",
             f"{len(differ)} of {len(reference)} pins differ from {reference_path}"
             + (f", first {differ[0]}" if differ else ""))]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing Liberty {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1] == ":":
                end = tokens.index(";", index)
                stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attributes.setdefault(token, args)
                    index = end + 1
            else:
                raise CheckError(f"{path}: cannot read near '{' '.join(tokens[index:index + 5])}'")
    except (IndexError, ValueError):
        raise CheckError(f"{path}: Liberty ends inside a statement")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def model_cell(library, path):
    cells = [cell for cell in library.find("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise CheckError(f"{path} has no cell {CELL}")
    return cells[0]


def table(group):
    values = group.attributes.get("values")
    if not values:
        return []
    return [[float(value) for value in row.split(",")] for row in values]


def output_arcs(cell):
    """Clock-to-output tables as {(pin, clock, early or late, rise or fall): first value}.

    The model keeps the early arc in the group with an sdf_cond and the late
    arc in the group without one.
    """
    arcs = {}
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                groups = timing.find(kind)
                if groups and table(groups[0]):
                    key = (pin.args[0], timing.attributes.get("related_pin"), side, edge)
                    arcs[key] = table(groups[0])[0][0]
    return arcs


def sta_ports(path):
    """Ports and directions of the model as the timer reads them."""
    script = (f"read_liberty {{{os.path.abspath(path)}}}\n"
              f"foreach pin [get_lib_pins -of_objects [get_lib_cells */{CELL}]] {{\n"
              f"    puts \"PORT [get_name $pin] [get_property $pin direction]\"\n"
              f"}}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the timer could not run on {path}: {error}")
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.search(r"\berror\b", line, re.I)]
    ports = dict(line.split()[1:3] for line in output.splitlines() if line.startswith("PORT "))
    return result.returncode == 0 and not errors, errors, ports


def check_liberty(corner, path, ports):
    results = []
    read, errors, found = sta_ports(path)
    results.append((read and bool(found), f"liberty_read/{corner}",
                    f"{path} read by the timer, {len(found)} pins" if read else
                    f"{path}: {'; '.join(errors[:2]) or 'the timer failed'}"))

    # Bus entries stand beside their bits, so only scalar RTL ports and bits count
    bits = {name: direction for name, direction in found.items() if name in ports or "[" in name}
    missing = sorted(name for name in ports if name not in bits)
    extra = sorted(name for name in bits if name not in ports)
    wrong = sorted(name for name in ports if name in bits and bits[name] != ports[name])
    results.append((not missing and not extra and not wrong, f"liberty_ports/{corner}",
                    f"{len(ports) - len(missing)} of {len(ports)} RTL ports; missing {missing[:5] or 'none'}, "
                    f"not in the RTL {extra[:5] or 'none'}, wrong direction {wrong[:5] or 'none'}"))

    library = parse_liberty(path)
    cell = model_cell(library, path)
    clock_pins = [pin.args[0] for pin in cell.find("pin") if pin.attributes.get("clock") == "true"]
    results.append((sorted(clock_pins) == sorted(CLOCKS), f"liberty_clocks/{corner}",
                    f"clock pins {sorted(clock_pins)}"))
    return results, output_arcs(cell)


def check_corners(arcs):
    """Every clock-to-output arc must be faster at each faster corner."""
    results = []
    corners = [corner for corner in CORNER_ORDER if corner in arcs]
    for fast, slow in zip(corners, corners[1:]):
        keys = sorted(set(arcs[fast]) | set(arcs[slow]))
        unmatched = [key for key in keys if key not in arcs[fast] or key not in arcs[slow]]
        slower = [key for key in keys if key not in unmatched and arcs[fast][key] >= arcs[slow][key]]
        detail = f"{len(keys)} arcs, {len(slower)} not faster at {fast.upper()} than at {slow.upper()}"
        if slower:
            key = slower[0]
            detail += f", first {key[0]} from {key[1]} {key[2]} {key[3]}: " \
                      f"{arcs[fast][key]:.1f} against {arcs[slow][key]:.1f} ps"
        if unmatched:
            detail += f", {len(unmatched)} arcs in one model only"
        results.append((bool(keys) and not slower and not unmatched, f"liberty_corners/{fast}_{slow}", detail))
    return results


def print_figures(arcs):
    for corner in CORNER_ORDER:
        for clock in CLOCKS:
            late = [value for key, value in arcs.get(corner, {}).items() if key[1] == clock and key[2] == "late"]
            if late:
                print(f"FIGURE clock_to_output_ps/{corner}/{clock} {min(late):.1f} {max(late):.1f}")


# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

def sdc_statements(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing SDC {path}")
    with open(path) as handle:
        text = handle.read()
    comments = [line for line in text.splitlines() if line.startswith("#")]
    lines = [" ".join(line.split()) for line in text.replace("\\\n", " ").splitlines()]
    return comments, [line for line in lines if line and not line.startswith("#")]


def glob_names(pattern, names):
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
    return [name for name in names if expression.fullmatch(name)]


def port_objects(statement, names):
    """Ports named by the statement's get_ports lists."""
    found = []
    for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", statement):
        for pattern in (braced or bare).split():
            found += glob_names(pattern, names)
    return found


def check_sdc(mode, path, ports):
    """A stand-alone SDC with a numeric delay on each timed port."""
    comments, statements = sdc_statements(path)
    names = list(ports)

    # Nothing sourced or computed
    computed = [line for line in statements
                if re.match(r"(source|set|proc|namespace|foreach|if)\b", line)
                or re.search(r"\$|\[expr|-reference_pin|mean_arrival|mean_clock_arrival", line)]
    results = [(not computed, f"sdc_standalone/{mode}",
                f"{len(computed)} statements source a script or compute a value"
                + (f", first '{computed[0][:70]}'" if computed else ""))]

    # Ports that need a delay: not a clock, not held by case analysis and not
    # bounded by a set_max_delay from the port alone
    clocks, free = {}, set()
    for line in statements:
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line)
            for port in port_objects(line, names):
                clocks[name.group(1) if name else port] = port
                free.add(port)
        elif line.startswith("set_case_analysis"):
            free.update(port_objects(line, names))
        elif line.startswith("set_max_delay") and " -to " not in line:
            free.update(port_objects(line.split(" -from ", 1)[-1], names))

    delays = {}
    number = r"(-?\d+(?:\.\d+)?)"
    for line in statements:
        match = re.match(rf"set_(input|output)_delay -clock (\S+) -(min|max) {number} (\[get_ports .*\])$", line)
        if match:
            for port in port_objects(match.group(5), names):
                delays.setdefault(port, set()).add((match.group(1), match.group(3)))
    missing = []
    for name, direction in ports.items():
        if name in free:
            continue
        kind = "input" if direction == "input" else "output"
        if delays.get(name, set()) != {(kind, "min"), (kind, "max")}:
            missing.append(name)
    results.append((not missing and bool(clocks), f"sdc_ports/{mode}",
                    f"{len(ports) - len(free) - len(missing)} of {len(ports) - len(free)} timed ports with a "
                    f"numeric min and max delay, {len(clocks)} clocks; without {missing[:5] or 'none'}"))

    # The banner names the generator and each clock's mean arrival
    generated = any("Generated by" in line for line in comments[:6])
    named = {name for name in clocks
             if any(re.match(rf"#\s+{re.escape(name)}\s+-?\d+(\.\d+)? ps$", line) for line in comments)}
    results.append((generated and named == set(clocks), f"sdc_arrival/{mode}",
                    f"{'generated' if generated else 'no generator named'}, mean arrival named for "
                    f"{sorted(named) or 'no clock'} of {sorted(clocks)}"))
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="Verilog file with the top module")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", help="LEF abstract")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="timing model of one corner (ss, tt or ff)")
    parser.add_argument("--pins-from", help="signed-off DEF whose pins the DEF must keep")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="hand-off constraints of one mode")
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, CELL)
    results = []
    if args.lef:
        results += check_abstract(args.lef, args.def_file, ports)

    arcs = {}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if corner not in CORNER_ORDER or not path:
            raise CheckError(f"--liberty {entry}: give CORNER=FILE with a corner of {CORNER_ORDER}")
        corner_results, arcs[corner] = check_liberty(corner, path, ports)
        results += corner_results
    if len(arcs) > 1:
        results += check_corners(arcs)
    if args.pins_from:
        results += check_pins(args.def_file, args.pins_from)
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not mode or not path:
            raise CheckError(f"--sdc {entry}: give MODE=FILE")
        results += check_sdc(mode, path, ports)
    if not results:
        raise CheckError("nothing to check: give --lef, --liberty, --pins-from or --sdc")

    print_figures(arcs)
    return report(results)


if __name__ == "__main__":
    run(main)
