# ------------------------------------------------------------------------------
# eco_patch.py  Functional patch from the changed netlist to the routed one
# ------------------------------------------------------------------------------
"""Finds the registers, SRAM inputs and outputs whose logic the changed RTL
alters, and writes the cells and connections that take the routed netlist to
it.

Both netlists are simulated on the same random values at their registers,
ports and SRAM outputs. An endpoint whose input net differs between them is
changed. Its fan-in cone in the new netlist is copied back to the first nets
whose values the routed netlist already has, so only logic that has no equal
there is added. Routed cells that feed nothing once the endpoints move are
removed. The equivalence check of the final netlist against the new synthesis
is what proves the patch; the random match only chooses where it joins.
"""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

# Each value holds four blocks of patterns. In the first every bit is random.
# In the others a leaf takes the base value of its group and flips each bit
# with a chance of 1/16, 1/64 or 1/256. Bits of one index ([5] of any bus)
# share a base, so that wide equality compares of two buses (a 51-bit key, a
# syndrome of zero) come out true in a share of the patterns, while single
# controls keep bases of their own. With uniform values alone such a compare
# is always false, and a changed compare would look unchanged.
BLOCK = 512
FLIP_ANDS = (None, 4, 6, 8)
WIDTH = BLOCK * len(FLIP_ANDS)
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    """An input that the patch cannot be found from."""


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text, or None
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths, macros, used):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in used or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = CellType(name)
            cell.macro = name in macros
            cell.clock_gate = "clock_gating_integrated_cell" in body
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise PatchError("unbalanced braces in a Liberty file")


def compile_function(text, pins):
    """Liberty function text to a Python expression over pin values."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = expr_or()
            if take() != ")":
                raise PatchError(f"bad function {text!r}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            raise PatchError(f"function {text!r} names unknown pin {token}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def expr_xor():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def expr_and():
        value = expr_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {expr_xor()})"
        return value

    def expr_or():
        value = expr_and()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {expr_and()})"
        return value

    code = expr_or()
    if position != len(tokens):
        raise PatchError(f"bad function {text!r}")
    return eval(f"lambda v: ({code}) & MASK", {"MASK": MASK})


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}          # pin -> [net, ...] with bit 0 last, as written


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}         # name -> (msb, lsb)


def db_name(token):
    """Net or instance name as the layout database writes it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def net_tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[{},]", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire"):
            declared = re.match(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [name.strip() for name in declared.group(4).split(",")]
            for name in names:
                name = db_name(name.split()[0]) if name.startswith("\\") else name
                if declared.group(2) is not None:
                    netlist.buses[name] = (int(declared.group(2)), int(declared.group(3)))
                if declared.group(1) == "input":
                    netlist.inputs.append(name)
                elif declared.group(1) == "output":
                    netlist.outputs.append(name)
            continue
        if words[0] == "assign":
            raise PatchError(f"{path}: assign statements are not expected in a flat netlist")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise PatchError(f"{path}: cannot read statement {statement[:80]!r}")
        inst = Instance(db_name(instance.group(2)), instance.group(1))
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            inst.pins[pin.group(1)] = expand(netlist, pin.group(2))
        netlist.instances[inst.name] = inst
    return netlist


def expand(netlist, text):
    nets = []
    for token in net_tokens(text):
        if token in "{},":
            continue
        token = re.sub(r"\s+", "", token) if not token.startswith("\\") else token
        constant = re.match(r"(\d+)'b([01xXzZ]+)$", token)
        if constant:
            nets.extend("const:" + bit for bit in constant.group(2))
            continue
        if token.startswith("\\"):
            nets.append(db_name(token))
        elif token in netlist.buses:
            msb, lsb = netlist.buses[token]
            step = -1 if msb >= lsb else 1
            nets.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            nets.append(token)
    return nets


def port_bits(netlist, names):
    bits = []
    for name in names:
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            bits.extend(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            bits.append(name)
    return bits


# ------------------------------------------------------------------------------
# Simulation on random values
# ------------------------------------------------------------------------------

_BASES = {}


def leaf_value(key):
    """Random value of one leaf, biased towards its group's base in blocks 2 to 4."""
    index = re.search(r"\[(\d+)\\?\]$", key)
    group = "bit:" + index.group(1) if index else key
    if group not in _BASES:
        _BASES[group] = random.getrandbits(WIDTH)
    base = _BASES[group]
    value = 0
    for block_index, ands in enumerate(FLIP_ANDS):
        if ands is None:
            block = random.getrandbits(BLOCK)
        else:
            flips = (1 << BLOCK) - 1
            for _ in range(ands):
                flips &= random.getrandbits(BLOCK)
            block = ((base >> (block_index * BLOCK)) & ((1 << BLOCK) - 1)) ^ flips
        value |= block << (block_index * BLOCK)
    return value


def register_key(name):
    """Register name without the cell-type suffix that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", name)


class Model:
    """Drivers, loads and simulated values of one netlist."""

    def __init__(self, netlist, cells, seeds, constants, known_leaves=None):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}        # net -> (instance, pin) or ("port", name)
        self.loads = {}         # net -> [(instance, pin)]
        self.value = {}
        self.support = {}       # net -> 1 when it depends on a new leaf
        self.leaves = {}        # net -> the leaves of its cone, as bits of an int
        self.leaf_keys = set()
        self.known_leaves = known_leaves
        self.functions = {}
        self.registers = {}     # key -> instance
        self.endpoints = {}     # key -> (instance, pin, net)
        for bit in port_bits(netlist, netlist.inputs):
            self.driver[bit] = ("port", bit)
        for inst in netlist.instances.values():
            cell = cells.get(inst.master)
            if cell is None:
                raise PatchError(f"no Liberty cell {inst.master} for {inst.name}")
            for pin, nets in inst.pins.items():
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if pin in cell.outputs:
                        if net in self.driver and not net.startswith("const:"):
                            raise PatchError(f"net {net} has two drivers")
                        self.driver[net] = (inst, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, bit_pin))
            if cell.sequential and not cell.macro and not cell.clock_gate:
                self.registers[register_key(inst.name)] = inst
        self.seeds = seeds
        self.constants = constants
        self.collect_endpoints()

    def leaf_bit(self, key, net):
        """Sets the net's leaf set, and flags a leaf that the routed netlist lacks."""
        self.leaf_keys.add(key)
        index = self.seeds.setdefault("#index", {})
        if key not in index:
            index[key] = len(index)
        self.leaves[net] = 1 << index[key]
        if self.known_leaves is None:
            return 0
        return 0 if key in self.known_leaves else 1

    def leaf(self, key, complement=False):
        if key not in self.seeds:
            self.seeds[key] = leaf_value(key)
        value = self.seeds[key]
        return value ^ MASK if complement else value

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.value[current] = MASK if current.endswith("1") else 0
                self.support[current] = 0
                self.leaves[current] = 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise PatchError(f"net {current} has no driver")
            if source[0] == "port":
                name = source[1]
                if name in self.constants:
                    self.value[current] = MASK if self.constants[name] else 0
                    self.support[current] = 0
                    self.leaves[current] = 0
                else:
                    self.value[current] = self.leaf("port:" + name)
                    self.support[current] = self.leaf_bit("port:" + name, current)
                stack.pop()
                continue
            inst, pin = source
            cell = self.cells[inst.master]
            if cell.macro or cell.clock_gate:
                self.value[current] = self.leaf(f"out:{inst.name}:{pin}")
                self.support[current] = self.leaf_bit(f"out:{inst.name}:{pin}", current)
                stack.pop()
                continue
            if cell.sequential:
                complement = "N" in pin.upper() and pin.upper() != "Q"
                self.value[current] = self.leaf("reg:" + register_key(inst.name), complement)
                self.support[current] = self.leaf_bit("reg:" + register_key(inst.name), current)
                stack.pop()
                continue
            inputs = [inst.pins[name][0] if name in inst.pins else None for name in cell.inputs]
            missing = [net for net in inputs if net is not None and net not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = self.function(cell, pin)
            self.value[current] = function([self.value[net] if net is not None else 0 for net in inputs])
            self.support[current] = max((self.support[name] for name in inputs if name is not None), default=0)
            leaves = 0
            for name in inputs:
                if name is not None:
                    leaves |= self.leaves[name]
            self.leaves[current] = leaves
            stack.pop()
        return self.value[net]

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            text = cell.outputs.get(pin)
            if text is None:
                raise PatchError(f"cell {cell.name} pin {pin} has no function")
            self.functions[key] = compile_function(text, cell.inputs)
        return self.functions[key]

    def collect_endpoints(self):
        """Register data pins, clock gate enables, SRAM inputs and outputs."""
        for inst in self.netlist.instances.values():
            cell = self.cells[inst.master]
            if cell.clock_gate:
                for pin in ("ENA",):
                    self.endpoints[f"gate:{inst.name}:{pin}"] = (inst, pin, inst.pins[pin][0])
            elif cell.macro:
                for pin, nets in inst.pins.items():
                    if pin in cell.inputs and pin != "clk":
                        for index, net in enumerate(nets):
                            bit = len(nets) - 1 - index
                            self.endpoints[f"sram:{inst.name}:{pin}[{bit}]"] = (inst, f"{pin}[{bit}]", net)
            elif cell.sequential:
                self.endpoints["reg:" + register_key(inst.name)] = (inst, "D", inst.pins["D"][0])
        for bit in port_bits(self.netlist, self.netlist.outputs):
            if bit.startswith("scan_out"):
                continue
            self.endpoints["port:" + bit] = (None, bit, bit)


# ------------------------------------------------------------------------------
# Proof of the joins
# ------------------------------------------------------------------------------

class JoinProver:
    """Proves pairs of nets equal for every value of their leaves.

    Both cones are written down to their registers, ports and SRAM outputs
    into one combinational miter, whose outputs are the XOR of each pair, and
    ABC proves the outputs in groups. A group that is not proved is split until
    each pair stands alone, so one fault never condemns its neighbours. A pair
    that ABC cannot decide counts as not shown equal.
    """

    GROUP = 64

    def __init__(self, routed, changed, abc, work, conflicts):
        self.models = {"r": routed, "c": changed}
        self.abc = abc
        self.work = work
        self.conflicts = conflicts
        self.tables = {}
        self.verdicts = {}      # (changed net, routed net) -> True or False
        self.undecided = 0

    def table(self, cell, pin, model):
        """Minterms of one output pin over the cell's inputs."""
        key = (cell.name, pin)
        if key not in self.tables:
            function = model.function(cell, pin)
            count = len(cell.inputs)
            rows = 1 << count
            vectors = []
            for index in range(count):
                vector = 0
                for row in range(rows):
                    if row >> index & 1:
                        vector |= 1 << row
                vectors.append(vector)
            value = function(vectors) & ((1 << rows) - 1)
            self.tables[key] = [row for row in range(rows) if value >> row & 1]
        return self.tables[key]

    def leaf_of(self, model, net):
        """(leaf key, complemented) when the net is a leaf, else None."""
        source = model.driver.get(net)
        if source is None:
            raise PatchError(f"net {net} has no driver")
        if source[0] == "port":
            return ("port:" + source[1], False)
        inst, pin = source
        cell = model.cells[inst.master]
        if cell.macro or cell.clock_gate:
            return (f"out:{inst.name}:{pin}", False)
        if cell.sequential:
            return ("reg:" + register_key(inst.name), "N" in pin.upper() and pin.upper() != "Q")
        return None

    def write_miter(self, pairs, path):
        names = {}
        inputs = {}
        lines = []

        def signal(side, net):
            key = (side, net)
            if key in names:
                return names[key]
            model = self.models[side]
            stack = [net]
            while stack:
                current = stack[-1]
                if (side, current) in names:
                    stack.pop()
                    continue
                if current.startswith("const:"):
                    name = f"k{current[-1]}"
                    names[(side, current)] = name
                    stack.pop()
                    continue
                leaf = self.leaf_of(model, current)
                source = model.driver[current]
                if leaf is not None:
                    key_name, complement = leaf
                    if source[0] == "port" and source[1] in model.constants:
                        names[(side, current)] = "k1" if model.constants[source[1]] else "k0"
                        stack.pop()
                        continue
                    if key_name not in inputs:
                        inputs[key_name] = f"i{len(inputs)}"
                    if complement:
                        name = f"{side}{len(names)}"
                        lines.append(f".names {inputs[key_name]} {name}\n0 1")
                        names[(side, current)] = name
                    else:
                        names[(side, current)] = inputs[key_name]
                    stack.pop()
                    continue
                inst, pin = source
                cell = model.cells[inst.master]
                fanin = [inst.pins[name][0] if name in inst.pins else "const:0" for name in cell.inputs]
                waiting = [other for other in fanin if (side, other) not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                name = f"{side}{len(names)}"
                rows = self.table(cell, pin, model)
                header = " ".join([names[(side, other)] for other in fanin] + [name])
                body = ["".join("1" if row >> index & 1 else "0" for index in range(len(fanin))) + " 1"
                        for row in rows]
                if not fanin:
                    body = ["1"] if rows else []
                lines.append(f".names {header}\n" + "\n".join(body) if body else f".names {header}")
                names[(side, current)] = name
                stack.pop()
            return names[key]

        outputs = []
        for index, (changed_net, routed_net) in enumerate(pairs):
            left = signal("c", changed_net)
            right = signal("r", routed_net)
            outputs.append(f"o{index}")
            lines.append(f".names {left} {right} o{index}\n10 1\n01 1")
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(list(inputs.values()) or ["i_unused"]) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            handle.write(".names k0\n.names k1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")

    def run_abc(self, miter, groups):
        """Verdict of each group of outputs: proved, failed or undecided."""
        aig = miter[:-len(".blif")] + ".aig"
        commands = [f"read_blif {miter}", "strash", "&get", f"&w {aig}"]
        for number, (start, count) in enumerate(groups):
            commands += [f"echo group {number}", f"&r {aig}", f"&cone -O {start} -R {count}", "&put",
                         f"iprove -C {self.conflicts}"]
        commands.append("echo end")
        script = miter[:-len(".blif")] + ".abc"
        with open(script, "w") as handle:
            handle.write("\n".join(commands) + "\n")
        try:
            done = subprocess.run([self.abc, "-f", script], capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise PatchError(f"the join proof could not run: {error}")
        verdicts = {}
        current = None
        for line in done.stdout.splitlines():
            marker = re.match(r"group (\d+)", line)
            if marker:
                current = int(marker.group(1))
            elif current is not None and line.startswith("UNSATISFIABLE"):
                verdicts[current] = "proved"
            elif current is not None and line.startswith("SATISFIABLE"):
                verdicts[current] = "failed"
        if "end" not in done.stdout.split():
            raise PatchError(f"the join proof stopped early: {done.stdout[-300:]} {done.stderr[-300:]}")
        return [verdicts.get(number, "undecided") for number in range(len(groups))]

    def prove(self, pairs):
        """Proves the pairs not judged before and returns the ones not shown equal."""
        pending = [pair for pair in dict.fromkeys(pairs) if pair not in self.verdicts]
        groups = [pending[index:index + self.GROUP] for index in range(0, len(pending), self.GROUP)]
        rounds = 0
        while groups:
            rounds += 1
            flat = [pair for group in groups for pair in group]
            miter = os.path.join(self.work, f"miter_{len(self.verdicts)}_{rounds}.blif")
            self.write_miter(flat, miter)
            spans = []
            start = 0
            for group in groups:
                spans.append((start, len(group)))
                start += len(group)
            split = []
            for group, verdict in zip(groups, self.run_abc(miter, spans)):
                if verdict == "proved":
                    for pair in group:
                        self.verdicts[pair] = True
                elif len(group) > 1:
                    half = len(group) // 2
                    split += [group[:half], group[half:]]
                else:
                    self.verdicts[group[0]] = False
                    if verdict == "undecided":
                        self.undecided += 1
            groups = split
        return [pair for pair in pairs if not self.verdicts[pair]]


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

BUFFERS = re.compile(r"^(BUF|HB)")


def net_preference(model, net):
    """Lower is better: logic before buffers, cells before ports."""
    source = model.driver.get(net)
    if source is None or source[0] == "port":
        return 2
    if BUFFERS.match(source[0].master):
        return 1
    return 0


def find_patch(routed, changed, groups, exact, refuted=(), rebuilt=()):
    """Cells, connections and removals that take the routed netlist to the changed one.

    Nets in refuted are never joined to a routed net, and endpoints in rebuilt
    are taken as changed, because a proof did not show them equal.
    """
    # A net of the changed netlist matches a routed net with the same values,
    # unless it depends on a leaf that the routed netlist lacks.
    signature = {}
    for net in routed.driver:
        if net.startswith("const:"):
            continue
        key = (routed.evaluate(net), routed.leaves[net])
        best = signature.get(key)
        if best is None or net_preference(routed, net) < net_preference(routed, best):
            signature[key] = net

    added = {}              # new instance name -> Instance of the changed netlist
    resolved = {}           # changed net -> ("old" | "new", name)
    moved = []              # (group, key, routed instance or port, pin, new net)
    new_registers = []

    def resolve(net, whole=False):
        if net in resolved:
            return resolved[net]
        value = changed.evaluate(net)
        source = changed.driver.get(net)
        logic = source is not None and source[0] != "port" and not (
            changed.cells[source[0].master].sequential or changed.cells[source[0].master].macro
            or changed.cells[source[0].master].clock_gate)
        if net.startswith("const:"):
            resolved[net] = ("const", net[-1])
        elif (value, changed.leaves[net]) in signature and not changed.support[net] \
                and not (whole and logic) and net not in refuted:
            resolved[net] = ("old", signature[(value, changed.leaves[net])])
        elif source is None or source[0] == "port":
            raise PatchError(f"changed net {net} comes from a port that the routed netlist lacks")
        else:
            inst = source[0]
            resolved[net] = ("new", net)
            cell = changed.cells[inst.master]
            if cell.sequential:
                return resolved[net]
            if cell.macro or cell.clock_gate:
                raise PatchError(f"changed net {net} comes from {inst.name}, which the routed netlist lacks")
            added[inst.name] = inst
            for pin in cell.inputs:
                if pin in inst.pins:
                    resolve(inst.pins[pin][0], whole)
        return resolved[net]

    # Endpoints listed as whole take their cones from the changed netlist down
    # to registers, ports and SRAM outputs, and go first, so that the other
    # endpoints share those cones.
    ordered = sorted(changed.endpoints.items(), key=lambda entry: (not in_groups(exact, entry[0]), entry[0]))
    for key, (inst, pin, net) in ordered:
        routed_end = routed.endpoints.get(key)
        whole = in_groups(exact, key)
        if routed_end is not None and routed.evaluate(routed_end[2]) == changed.evaluate(net) \
                and not changed.support[net] and not whole and key not in rebuilt:
            continue
        group = group_of(exact + groups, key)
        if key.startswith("port:"):
            raise PatchError(f"output {key} changes, which the patch does not carry")
        if routed_end is None:
            if not key.startswith("reg:"):
                raise PatchError(f"endpoint {key} is new and is not a register")
            new_registers.append((group, inst))
            added[inst.name] = inst
        resolve(net, whole)
        moved.append((group, key, routed_end, pin, net))

    # Clock pins of new registers join the routed clock net of the same source
    for group, inst in new_registers:
        for pin in ("CLK",):
            resolve_clock(routed, changed, inst.pins[pin][0], resolved)

    # Routed cells that feed nothing once the endpoints have moved
    kept_nets = {name for kind, name in resolved.values() if kind == "old"}
    dropped = {routed_end[2] for _, _, routed_end, _, _ in moved if routed_end is not None}
    moved_pins = {(routed_end[0].name, routed_end[1]) for _, _, routed_end, _, _ in moved
                  if routed_end is not None}
    removed = dead_cells(routed, dropped, kept_nets, moved_pins)
    return added, resolved, moved, new_registers, removed


def resolve_clock(routed, changed, net, resolved):
    """A new register's clock: the routed clock net of the same gate or port."""
    source = changed.driver.get(net)
    if source is None:
        raise PatchError(f"clock net {net} has no driver")
    if source[0] == "port":
        resolved[net] = ("clock", "port:" + source[1])
    else:
        resolved[net] = ("clock", "gate:" + source[0].name)


def dead_cells(routed, dropped, kept_nets, moved_pins):
    """Routed logic that only fed the moved endpoints."""
    removed = set()
    queue = list(dropped)
    outputs = set(port_bits(routed.netlist, routed.netlist.outputs))
    while queue:
        net = queue.pop()
        if net in kept_nets or net in outputs:
            continue
        live = [inst for inst, pin in routed.loads.get(net, [])
                if inst.name not in removed and (inst.name, pin) not in moved_pins]
        if live:
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "port":
            continue
        inst = source[0]
        cell = routed.cells[inst.master]
        if cell.sequential or cell.macro or cell.clock_gate:
            continue
        others = [nets[0] for pin, nets in inst.pins.items() if pin in cell.outputs and nets[0] != net]
        if any(routed.loads.get(other) for other in others):
            continue
        removed.add(inst.name)
        for pin in cell.inputs:
            if pin in inst.pins:
                queue.append(inst.pins[pin][0])
    return sorted(removed)


def read_groups(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise PatchError(f"{path}: a group line needs pattern, name and reason: {line!r}")
            groups.append(tuple(fields))
    return groups


def in_groups(groups, key):
    try:
        group_of(groups, key)
    except PatchError:
        return False
    return True


def group_of(groups, key):
    """First group whose pattern, with * as the only wildcard, matches the key."""
    plain = key.replace("\\", "")
    for pattern, name, reason in groups:
        expression = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
        if re.match(expression, plain):
            return name
    raise PatchError(f"endpoint {key} matches no group with a reason")


# ------------------------------------------------------------------------------
# Patch file
# ------------------------------------------------------------------------------

def quote(name):
    return "{" + name + "}"


def last_number(names, prefix):
    """Highest N of the names PREFIX_N, or 0."""
    pattern = re.compile(re.escape(prefix) + r"(\d+)$")
    return max((int(match.group(1)) for match in map(pattern.match, names) if match), default=0)


def write_patch(path, banner, groups, routed, changed, added, resolved, moved, new_registers, removed, sources,
                notes=()):
    title, description, start, check_target = banner
    # Numbers go on from those of an earlier patch in the routed netlist, so
    # that a second patch on an ECO database names no cell or net twice.
    routed_nets = set(routed.driver) | set(routed.loads)
    names = {}
    counter = [last_number(routed_nets, "eco_net_")]
    first_cell = last_number(routed.netlist.instances, "eco_cell_")

    def new_net(net):
        if net not in names:
            counter[0] += 1
            names[net] = f"eco_net_{counter[0]}"
        return names[net]

    def target(net):
        kind, name = resolved[net]
        if kind == "old":
            return name
        if kind == "const":
            return "const:" + name
        if kind == "clock":
            return name
        return new_net(net)

    # New cells by the group of the endpoint that first reaches them
    owner = {}
    for group, key, routed_end, pin, net in moved:
        walk = [net]
        while walk:
            current = walk.pop()
            if resolved.get(current, ("old",))[0] != "new":
                continue
            source = changed.driver[current][0]
            if source.name in owner:
                continue
            owner[source.name] = group
            cell = changed.cells[source.master]
            if cell.sequential:
                continue
            walk.extend(source.pins[p][0] for p in cell.inputs if p in source.pins)
    for group, inst in new_registers:
        owner[inst.name] = group

    cell_names = {}
    order = []
    for group in dict.fromkeys(group for _, group, _ in groups):
        order.extend(name for name in sorted(added) if owner.get(name) == group)
    for name in order:
        inst = added[name]
        if changed.cells[inst.master].sequential:
            cell_names[name] = name
        else:
            cell_names[name] = f"eco_cell_{first_cell + len(cell_names) + 1}"

    lines = []
    lines.append("# " + "-" * 78)
    lines.append(f"# {title}  {description}")
    lines.append("# " + "-" * 78)
    lines.append("# Generated by scripts/eco_patch.py from the synthesized changed RTL and the")
    lines.append(f"# {start} netlist; make {check_target} writes it again and fails when it differs.")
    for label, digest in sources:
        lines.append(f"# {label:<10} {digest}")
    lines.append("")
    lines.append(f"# {len(added)} cells added ({len(new_registers)} registers), "
                 f"{len(moved)} endpoints moved, {len(removed)} cells removed")
    for note in notes:
        lines.append(f"# {note}")

    for pattern, group, reason in groups:
        if any(group == earlier for _, earlier, _ in groups[:groups.index((pattern, group, reason))]):
            continue
        members = sorted(name for name in added if owner.get(name) == group)
        endpoints = [entry for entry in moved if entry[0] == group]
        if not members and not endpoints:
            continue
        lines.append("")
        lines.append("# " + "-" * 78)
        lines.append(f"# {group}: {reason}")
        lines.append("# " + "-" * 78)
        for name in members:
            inst = added[name]
            cell = changed.cells[inst.master]
            kind = "eco_register" if cell.sequential else "eco_cell"
            lines.append(f"{kind} {quote(cell_names[name])} {inst.master}")
        for name in members:
            inst = added[name]
            cell = changed.cells[inst.master]
            for pin in sorted(inst.pins):
                net = inst.pins[pin][0]
                if pin in cell.outputs:
                    if net in resolved and resolved[net][0] == "new":
                        lines.append(f"eco_connect {quote(cell_names[name])} {pin} {quote(new_net(net))}")
                    continue
                if net not in resolved:
                    raise PatchError(f"input {pin} of {name} was not resolved")
                lines.append(f"eco_connect {quote(cell_names[name])} {pin} {quote(target(net))}")
        for _, key, routed_end, pin, net in endpoints:
            if routed_end is None:
                continue
            inst = routed_end[0]
            where = "port" if inst is None else quote(inst.name)
            lines.append(f"eco_move {where} {routed_end[1]} {quote(target(net))}")

    if removed:
        lines.append("")
        lines.append("# " + "-" * 78)
        lines.append("# removed: routed cells that feed no endpoint once the endpoints have moved")
        lines.append("# " + "-" * 78)
        for name in removed:
            lines.append(f"eco_remove {quote(name)} {routed.netlist.instances[name].master}")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def digest(path):
    import hashlib
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the signed-off layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell")
    parser.add_argument("--macro", action="append", default=[], help="macro cell names")
    parser.add_argument("--groups", required=True, help="endpoint groups with their reasons")
    parser.add_argument("--whole", help="endpoint groups whose cones are copied whole, with reasons")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--uniform-blocks", type=int, default=1,
                        help="blocks of uniform random patterns ahead of the biased ones")
    parser.add_argument("--prove", metavar="FOLDER",
                        help="prove every join and unchanged endpoint with ABC, working in FOLDER")
    parser.add_argument("--prove-endpoints", action="append", default=[], metavar="PATTERN",
                        help="unchanged endpoints to prove as well, with * as the only wildcard")
    parser.add_argument("--abc", default="yosys-abc", help="ABC command for the proofs")
    parser.add_argument("--conflicts", type=int, default=20000, help="ABC's starting conflict limit")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--title", help="file name for the banner")
    parser.add_argument("--description", default="Security-state patch of the signed-off layout",
                        help="description for the banner")
    parser.add_argument("--start", default="signed-off", help="name of the routed layout in the banner")
    parser.add_argument("--target", default="eco-patch", help="make target that checks the patch, for the banner")
    args = parser.parse_args()

    # A change that needs many leaves to line up (a fill for the tracker whose
    # miss leaves at that edge) shows in too few uniform patterns of one block.
    global FLIP_ANDS, WIDTH, MASK
    FLIP_ANDS = (None,) * args.uniform_blocks + FLIP_ANDS[1:]
    WIDTH = BLOCK * len(FLIP_ANDS)
    MASK = (1 << WIDTH) - 1

    try:
        random.seed(args.seed)
        routed_netlist = read_netlist(args.routed)
        changed_netlist = read_netlist(args.changed)
        used = {inst.master for netlist in (routed_netlist, changed_netlist)
                for inst in netlist.instances.values()}
        cells = read_liberty(args.liberty, set(args.macro), used)
        constants = {}
        for entry in args.hold:
            port, value = entry.split("=")
            constants[port] = int(value)
        groups = read_groups(args.groups)
        seeds = {}
        routed = Model(routed_netlist, cells, seeds, constants)
        for net in list(routed.driver):
            routed.evaluate(net)
        changed = Model(changed_netlist, cells, seeds, constants, routed.leaf_keys)
        exact = read_groups(args.whole) if args.whole else []
        added, resolved, moved, new_registers, removed = find_patch(routed, changed, groups, exact)
        notes = []
        if args.prove:
            os.makedirs(args.prove, exist_ok=True)
            prover = JoinProver(routed, changed, args.abc, args.prove, args.conflicts)
            checked = [(pattern, "proved", "") for pattern in args.prove_endpoints]
            unchanged = []
            moved_keys = {key for _, key, _, _, _ in moved}
            for key, (inst, pin, net) in changed.endpoints.items():
                routed_end = routed.endpoints.get(key)
                if key not in moved_keys and routed_end is not None and in_groups(checked, key):
                    unchanged.append((key, (net, routed_end[2])))
            refuted = set()
            failed = set(prover.prove([pair for _, pair in unchanged]))
            rebuilt = {key for key, pair in unchanged if pair in failed}
            # A refuted join is built from its cone, whose own joins are proved
            # in the next round, until every join that the patch uses holds.
            while True:
                added, resolved, moved, new_registers, removed = find_patch(
                    routed, changed, groups, exact, refuted, rebuilt)
                joins = [(net, name) for net, (kind, name) in resolved.items() if kind == "old"]
                wrong = prover.prove(joins)
                if not wrong:
                    break
                refuted.update(net for net, _ in wrong)
            notes.append(f"{len(joins)} joins and {len(unchanged)} unchanged endpoints proved equal for every "
                         f"register and input value;")
            notes.append(f"{len(refuted)} joins and {len(rebuilt)} endpoints not shown equal are built from "
                         f"their registers ({prover.undecided} undecided)")
        if not moved:
            raise PatchError("the changed netlist alters no endpoint")
        sources = [("routed", digest(args.routed)), ("changed", digest(args.changed)),
                   ("groups", digest(args.groups))]
        if args.whole:
            sources.append(("whole", digest(args.whole)))
        banner = (args.title or os.path.basename(args.output), args.description, args.start, args.target)
        write_patch(args.output, banner, exact + groups, routed, changed, added, resolved, moved, new_registers,
                    removed, sources, notes)
    except (PatchError, OSError) as error:
        print(f"FAIL eco_patch: {error}")
        return 1
    print(f"eco_patch: {len(moved)} endpoints changed, {len(added)} cells added "
          f"({len(new_registers)} registers), {len(removed)} cells removed, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
