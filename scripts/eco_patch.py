#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

CONST = "const"


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.buses = {}


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|clock_gating_integrated_cell)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        cell = None
        pin = None
        pin_depth = 0
        depth = 0
        with open_text(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None:
                        if pin is None or kind == "bus":
                            pin = name
                            pin_depth = depth
                            if kind == "bus":
                                cell.buses[name] = None
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                        cell.sequential = True
                    elif pin is not None and key == "direction":
                        if value == "input" and pin not in cell.inputs:
                            cell.inputs.append(pin)
                        elif value == "output" and pin not in cell.outputs:
                            cell.outputs.append(pin)
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


COMPILED = {}


def compile_function(text, inputs):
    """A Liberty function as a Python function of bit masks, or None where it names anything else."""
    key = (text, tuple(inputs))
    if key not in COMPILED:
        COMPILED[key] = compile_text(text, inputs)
    return COMPILED[key]


def compile_text(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[()!*&+|^']|[01]", text)
    names = [token for token in tokens if re.match(r"[A-Za-z_]", token)]
    if any(name not in inputs for name in names):
        return None
    expression = []
    for token in tokens:
        if token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token == "!":
            expression.append("~")
        elif token == "^":
            expression.append("^")
        elif token == "0":
            expression.append("0")
        elif token == "1":
            expression.append("-1")
        elif token in ("(", ")"):
            expression.append(token)
        elif token == "'":
            raise ValueError(f"postfix complement in {text!r}")
        else:
            expression.append(f"v[{inputs.index(token)}]")
    return eval("lambda v: " + " ".join(expression))


# NETLIST
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.raw = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text.replace("\\", "")


def constant(text):
    match = re.match(r"^\d*'[bh]([01])$", text.strip())
    return int(match.group(1)) if match else None


def expand_ports(declaration, names):
    match = re.match(r"\[(\d+):(\d+)\]", declaration.strip())
    bits = []
    for name in names:
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)
        if head[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*(.*)$", statement, re.S)
            names = [net_name(name) for name in match.group(3).split(",")]
            bits = expand_ports(match.group(2) or "", names)
            (netlist.inputs if match.group(1) == "input" else netlist.outputs).extend(bits)
        elif head[0] == "wire":
            continue
        elif head[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.assigns.append((net_name(left), right.strip()))
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:120]!r}")
            instance = Instance(net_name(match.group(2)), match.group(1))
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [part for part in value.strip("{} ").split(",")]
                    for index, part in enumerate(parts):
                        instance.pins[f"{pin}[{len(parts) - 1 - index}]"] = part.strip()
                else:
                    instance.pins[pin] = value
            netlist.instances[instance.name] = instance
    return netlist


def read_database(path):
    """The dump written by the layout script: instances, their masters and pins, and the ports. Names are
    kept as the database writes them, for the edits."""
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                instance = Instance(net_name(fields[1]), fields[2])
                instance.raw = fields[1]
                for item in fields[3:]:
                    pin, net = item.split("=", 1)
                    instance.pins[net_name(pin)] = net
                    netlist.raw[net_name(net)] = net
                netlist.instances[instance.name] = instance
            elif fields[0] == "B":
                port, direction, net = net_name(fields[1]), fields[2], net_name(fields[3])
                (netlist.inputs if direction == "INPUT" else netlist.outputs).append(port)
                if direction == "INPUT" and net != port:
                    netlist.assigns.append((net, port))
                netlist.raw[net] = fields[3]
    return netlist


# STRUCTURAL HASH
def digest(*parts):
    return hashlib.sha1(repr(parts).encode()).hexdigest()[:20]


class Hasher:
    """Each net gets (hash, polarity): equal hashes are the same logic of the same named sources, and the
    polarity says whether the net holds it or its complement. Inputs of a gate are merged when equal and
    reduced to those that matter, and the output is taken in the polarity that is 0 when they all are,
    so that drive strength, flavour, buffers, inverters and pin order make no difference."""

    def __init__(self, netlist, cells, signature=False):
        self.netlist = netlist
        self.cells = cells
        self.signature = signature
        self.driver = {}
        self.kinds = {}
        self.value = {}
        self.loads = defaultdict(list)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                if not instance.pins:
                    continue
                raise KeyError(f"no library cell {instance.master} for {instance.name}")
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell.outputs:
                    self.driver[net_name(net)] = (instance, pin)
                else:
                    self.loads[net_name(net)].append((instance, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)

    def kind(self, instance):
        if instance.master not in self.kinds:
            self.kinds[instance.master] = self.cell_kind(instance)
        return self.kinds[instance.master]

    def cell_kind(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            raise KeyError(f"no library cell {instance.master} for {instance.name}")
        if cell.clock_gate:
            return "gate"
        if cell.sequential or not all(pin in cell.functions for pin in cell.outputs):
            return "source"
        if any(compile_function(cell.functions[pin], cell.inputs) is None for pin in cell.outputs):
            return "source"
        return "logic"

    def signal(self, net):
        net = net_name(net)
        level = constant(net)
        if level is not None:
            return (CONST, level)
        if net in self.value:
            return self.value[net]
        stack = [(net, False)]
        path = set()
        while stack:
            current, expanded = stack.pop()
            if expanded:
                self.value[current] = self.evaluate(current)
                path.discard(current)
                continue
            if current in self.value:
                continue
            path.add(current)
            stack.append((current, True))
            for name in self.inputs_of(current):
                if constant(name) is not None or name in self.value:
                    continue
                if name in path:
                    raise ValueError(f"combinational loop through {name}")
                stack.append((name, False))
        return self.value[net]

    def inputs_of(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "assign":
            return [net_name(driver[1])] if driver else []
        instance, pin = driver
        if self.kind(instance) != "logic":
            return []
        cell = self.cells[instance.master]
        return [net_name(instance.pins[name]) for name in cell.inputs if name in instance.pins]

    def source(self, *name):
        if self.signature:
            return canonical(pattern(digest(*name)))
        return (digest(*name), 0)

    def evaluate(self, net):
        driver = self.driver.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return self.source("port", net)
            return self.source("undriven", net)
        if driver[0] == "assign":
            return self.signal(driver[1])
        instance, pin = driver
        if self.kind(instance) != "logic":
            return self.source("source", instance.name, pin)
        cell = self.cells[instance.master]
        function = compile_function(cell.functions[pin], cell.inputs)
        signals = []
        for name in cell.inputs:
            if name not in instance.pins:
                raise ValueError(f"{instance.name}: input {name} is open")
            signals.append(self.signal(instance.pins[name]))
        if self.signature:
            values = [(FULL if polarity else 0) if key == CONST else (key ^ FULL if polarity else key)
                      for key, polarity in signals]
            return canonical(function(values) & FULL)
        return reduce_gate(function, signals)


# SIGNATURES
# Random simulation over the named sources, in blocks of 64 patterns whose ones are dense or sparse, so
# that wide ANDs and ORs are seen both ways. Equal signatures suggest equal logic; the proof decides.
BLOCKS = 64
FULL = (1 << (64 * BLOCKS)) - 1
DENSITIES = (0, 0, 1, -1, 2, -2, 3, -3, 4, -4, 6, -6)


def pattern(seed):
    generator = random.Random(seed)
    value = 0
    for block in range(BLOCKS):
        density = DENSITIES[block % len(DENSITIES)]
        word = generator.getrandbits(64)
        for _ in range(abs(density)):
            if density > 0:
                word &= generator.getrandbits(64)
            else:
                word |= generator.getrandbits(64)
        value |= word << (64 * block)
    return value


def canonical(value):
    if value == 0:
        return (CONST, 0)
    if value == FULL:
        return (CONST, 1)
    if value & 1:
        return (value ^ FULL, 1)
    return (value, 0)


def truth_table(function, signals, bases):
    size = 1 << len(bases)
    full = (1 << size) - 1
    masks = []
    for index in range(len(bases)):
        mask = 0
        for row in range(size):
            if row >> index & 1:
                mask |= 1 << row
        masks.append(mask)
    values = []
    for base, polarity in signals:
        if base == CONST:
            values.append(full if polarity else 0)
        else:
            mask = masks[bases.index(base)]
            values.append(mask ^ full if polarity else mask)
    return function(values) & full, size


def reduce_gate(function, signals):
    bases = sorted({base for base, _ in signals if base != CONST})
    table, size = truth_table(function, signals, bases)
    # inputs on which the output does not depend are dropped
    kept = []
    for index, base in enumerate(bases):
        step = 1 << index
        depends = any((table >> row & 1) != (table >> (row ^ step) & 1) for row in range(size) if not row & step)
        if depends:
            kept.append(base)
    if kept != bases:
        fixed = [(CONST, 0) if base not in kept and base != CONST else (base, polarity) for base, polarity in signals]
        bases = kept
        table, size = truth_table(function, fixed, bases)
    full = (1 << size) - 1
    polarity = table & 1
    if polarity:
        table ^= full
    if not bases:
        return (CONST, polarity)
    if len(bases) == 1 and table == 0b10:
        return (bases[0], polarity)
    return (digest("logic", tuple(bases), table), polarity)


# MATCH PROOF
# A match by signature is taken only when the solver finds no source values on which the two nets differ.
# Nets of equal structure share one variable, so the two cones meet wherever they are alike.
class Solver:
    def __init__(self, command, cells, folder):
        self.command = command
        self.cells = cells
        self.folder = folder
        self.variables = {}
        self.definitions = {}
        self.inputs = {}
        self.calls = 0
        self.proved = 0
        self.refuted = 0

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables) + 1
        return self.variables[key]

    def literal(self, hasher, net):
        """The literal of a net, with the clauses of its cone defined by key."""
        key, polarity = hasher.signal(net)
        if key == CONST:
            return None, polarity
        stack = [(hasher, net_name(net))]
        while stack:
            current_hasher, current = stack.pop()
            current_key, _ = current_hasher.signal(current)
            if current_key == CONST or current_key in self.definitions:
                continue
            driver = current_hasher.driver.get(current)
            while driver is not None and driver[0] == "assign":
                current = net_name(driver[1])
                driver = current_hasher.driver.get(current)
            if driver is None or current_hasher.kind(driver[0]) != "logic":
                self.definitions[current_key] = ([], [])
                continue
            instance, pin = driver
            cell = self.cells[instance.master]
            inputs = [net_name(instance.pins[name]) for name in cell.inputs]
            # a buffer or an inverter carries the key of its input: the key is defined further back
            through = [name for name in inputs if current_hasher.signal(name)[0] == current_key]
            if through:
                stack.append((current_hasher, through[0]))
                continue
            self.definitions[current_key] = ([(current_hasher, current, instance, pin)],
                                             [current_hasher.signal(name)[0] for name in inputs])
            for name in inputs:
                if current_hasher.signal(name)[0] not in self.definitions:
                    stack.append((current_hasher, name))
        return self.variable(key), polarity

    def clauses(self, key):
        gates, _ = self.definitions[key]
        if not gates:
            return []
        hasher, net, instance, pin = gates[0]
        cell = self.cells[instance.master]
        function = compile_function(cell.functions[pin], cell.inputs)
        literals = []
        for name in cell.inputs:
            input_key, input_polarity = hasher.signal(instance.pins[name])
            if input_key == CONST:
                literals.append(("const", input_polarity))
            else:
                variable = self.variable(input_key)
                literals.append(("var", -variable if input_polarity else variable))
        out_key, out_polarity = hasher.signal(net)
        out = self.variable(out_key)
        out = -out if out_polarity else out
        size = len(literals)
        result = []
        for row in range(1 << size):
            values = [-1 if row >> index & 1 else 0 for index in range(size)]
            clause = []
            skip = False
            for index, (kind, item) in enumerate(literals):
                bit = row >> index & 1
                if kind == "const":
                    if bit != item:
                        skip = True
                        break
                else:
                    clause.append(-item if bit else item)
            if skip:
                continue
            value = function(values) & 1
            clause.append(out if value else -out)
            result.append(clause)
        return result

    def cone_keys(self, keys):
        seen = set()
        stack = list(keys)
        while stack:
            key = stack.pop()
            if key in seen or key == CONST:
                continue
            seen.add(key)
            stack.extend(self.definitions[key][1])
        return seen

    def equal(self, hasher_a, net_a, hasher_b, net_b, complement):
        """True when net_a always equals net_b (or its complement)."""
        variable_a, polarity_a = self.literal(hasher_a, net_a)
        variable_b, polarity_b = self.literal(hasher_b, net_b)
        if variable_a is None or variable_b is None:
            return False
        keys = self.cone_keys([hasher_a.signal(net_a)[0], hasher_b.signal(net_b)[0]])
        clauses = []
        for key in keys:
            clauses.extend(self.clauses(key))
        a = -variable_a if polarity_a else variable_a
        b = -variable_b if polarity_b else variable_b
        if complement:
            b = -b
        clauses.append([a, b])
        clauses.append([-a, -b])
        path = os.path.join(self.folder, "miter.cnf")
        with open(path, "w") as out:
            out.write(f"p cnf {len(self.variables)} {len(clauses)}\n")
            for clause in clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
        self.calls += 1
        result = subprocess.run([self.command, path], capture_output=True, text=True)
        if result.returncode == 20:
            self.proved += 1
            return True
        if result.returncode == 10:
            self.refuted += 1
            return False
        raise SystemExit(f"eco_patch: the solver ended with {result.returncode}: {result.stdout[-300:]} {result.stderr[-300:]}")


# CLOCK GATES
# Inferred clock gates are numbered in the order met, so one gate more or less renames the rest. A gate
# of the new netlist takes the name of the old gate that clocks exactly the same pins.
def gate_loads(hasher):
    loads = {}
    for instance in hasher.netlist.instances.values():
        if hasher.kind(instance) != "gate":
            continue
        cell = hasher.cells[instance.master]
        output = [pin for pin in cell.outputs if pin in instance.pins]
        if len(output) != 1:
            raise ValueError(f"clock gate {instance.name} has outputs {output}")
        net = net_name(instance.pins[output[0]])
        loads[instance.name] = frozenset(f"{load.name}/{pin}" for load, pin in hasher.loads[net])
    return loads


def map_gates(old, new, cells, report):
    old_loads = gate_loads(Hasher(old, cells))
    new_loads = gate_loads(Hasher(new, cells))
    by_loads = defaultdict(list)
    for name, loads in old_loads.items():
        by_loads[loads].append(name)
    mapping = {}
    unmatched = []
    for name, loads in sorted(new_loads.items()):
        candidates = by_loads.get(loads, [])
        if len(candidates) == 1:
            mapping[name] = candidates[0]
        else:
            unmatched.append(name)
    renamed = sum(1 for name, target in mapping.items() if name != target)
    print(f"eco_patch: clock gates old {len(old_loads)}, new {len(new_loads)}, matched by their loads "
          f"{len(mapping)}, renamed {renamed}", file=report)
    for name in unmatched:
        print(f"eco_patch: clock gate {name} clocks no set of pins that an old gate clocks", file=report)
    if unmatched or len(set(mapping.values())) != len(mapping) or len(old_loads) != len(new_loads):
        raise SystemExit("eco_patch: clock gates differ in their loads; the patch handles no new or regrouped "
                         "clock gate, so nothing is written")
    return mapping


def rename_instances(source, target, mapping):
    with open(source) as handle:
        text = handle.read()
    pattern_text = "|".join(re.escape("\\" + name + " ") for name in sorted(mapping, key=len, reverse=True))
    count = 0
    if mapping:
        def replace(match):
            nonlocal count
            count += 1
            return "\\" + mapping[match.group(0)[1:-1]] + " "
        text = re.sub(pattern_text, replace, text)
    if count != len(mapping):
        raise SystemExit(f"eco_patch: {count} renames for {len(mapping)} clock gates in {source}")
    with open(target, "w") as out:
        out.write(text)


# PATCH
class Patch:
    def __init__(self, old, new, database, cells, prefix):
        self.old = Hasher(old, cells)
        self.new = Hasher(new, cells)
        self.new_signature = Hasher(new, cells, signature=True)
        self.db = Hasher(database, cells)
        self.db_signature = Hasher(database, cells, signature=True)
        self.database = database
        self.cells = cells
        self.prefix = prefix
        self.by_hash = defaultdict(list)
        self.by_signature = defaultdict(list)
        self.realized = {}
        self.created = []
        self.nets = []
        self.connections = []
        self.matches = defaultdict(int)
        self.names = set(database.instances)
        self.inverters = {}
        self.exact = False
        self.banned = set()
        self.tries = 3
        self.solver = None
        self.how = {}
        self.traces = {}

    def sinks(self, hasher):
        result = {}
        for instance in hasher.netlist.instances.values():
            kind = hasher.kind(instance)
            if kind == "logic":
                continue
            cell = self.cells[instance.master]
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell.inputs:
                    result[(instance.name, pin)] = net_name(net)
        for port in hasher.netlist.outputs:
            result[("port", port)] = port
        return result

    def index_database(self):
        """Database nets by their logic. Repair moved inverters and buffers there, so a net of the old
        netlist may hold the complement under the same name: the database is hashed on its own."""
        for net in list(self.db.driver) + self.database.inputs:
            key, polarity = self.db.signal(net)
            self.by_hash[key].append((net, polarity))
            key, polarity = self.db_signature.signal(net)
            if key != CONST:
                self.by_signature[key].append((net, polarity))

    def existing(self, new_net):
        """A database net that holds the new net's logic, with a flag for the complement: by structure
        first, then by signature where the solver proves the match."""
        key, polarity = self.new.signal(new_net)
        found = None
        for db_net, db_polarity in self.by_hash.get(key, []):
            net = self.database.raw.get(db_net, db_net)
            if db_polarity == polarity:
                self.matches["structure"] += 1
                return net, False
            if found is None:
                found = net
        if found is not None:
            return found, True
        signature = self.new_signature.signal(new_net)
        if self.exact or new_net in self.banned or signature[0] == CONST:
            return None, None
        candidates = sorted(self.by_signature.get(signature[0], []), key=lambda item: item[1] != signature[1])
        for db_net, db_polarity in candidates[:self.tries]:
            complement = db_polarity != signature[1]
            if self.solver.equal(self.new, new_net, self.db, db_net, complement):
                self.matches["signature"] += 1
                self.how[(new_net, self.exact)] = "signature"
                return self.database.raw.get(db_net, db_net), complement
            self.matches["refuted"] += 1
        return None, None

    def new_name(self, name, kind):
        hierarchy = name.rsplit(".", 1)[0] + "." if "." in name else ""
        stem = name.rsplit(".", 1)[-1].strip("_")
        candidate = f"{hierarchy}{self.prefix}{kind}_{stem}"
        suffix = 0
        while candidate in self.names:
            suffix += 1
            candidate = f"{hierarchy}{self.prefix}{kind}_{stem}_{suffix}"
        self.names.add(candidate)
        return candidate

    def invert(self, net, hierarchy):
        if net in self.inverters:
            return self.inverters[net]
        instance = self.new_name(hierarchy + "inv", "cell")
        output = self.new_name(hierarchy + "inv", "net")
        self.nets.append(output)
        self.created.append((instance, "INVx1_ASAP7_75t_R", {"A": net, "Y": output}))
        self.inverters[net] = output
        self.matches["complement"] += 1
        return output

    def realize(self, new_net):
        """The database net for a net of the new netlist, made from new cells where the old has no such logic."""
        new_net = net_name(new_net)
        level = constant(new_net)
        if level is not None:
            return self.tie(level)
        if (new_net, self.exact) in self.realized:
            return self.realized[(new_net, self.exact)]
        value = self.new.signal(new_net)
        if value[0] == CONST:
            return self.tie(value[1])
        driver = self.new.driver.get(new_net)
        hierarchy = ""
        if driver is not None and driver[0] != "assign":
            name = driver[0].name
            hierarchy = name.rsplit(".", 1)[0] + "." if "." in name else ""
        net, complement = self.existing(new_net)
        if net is not None and not complement:
            self.realized[(new_net, self.exact)] = net
            return net
        if driver is None:
            raise ValueError(f"new net {new_net} has no driver and no match in the database")
        if driver[0] == "assign":
            result = self.realize(driver[1])
            self.realized[(new_net, self.exact)] = result
            return result
        instance, pin = driver
        kind = self.new.kind(instance)
        if kind == "logic":
            cell = self.cells[instance.master]
            # a buffer or an inverter pair passes its input on
            if len(cell.inputs) == 1 and self.new.signal(instance.pins[cell.inputs[0]]) == value:
                result = self.realize(instance.pins[cell.inputs[0]])
                self.realized[(new_net, self.exact)] = result
                return result
            if net is not None and complement and len(cell.inputs) > 1:
                result = self.invert(net, hierarchy)
                self.realized[(new_net, self.exact)] = result
                return result
            output = self.new_name(new_net, "net")
            self.realized[(new_net, self.exact)] = output
            self.nets.append(output)
            pins = {}
            for name in cell.inputs:
                pins[name] = self.realize(instance.pins[name])
            for name in cell.outputs:
                if name == pin:
                    pins[name] = output
                elif name in instance.pins:
                    # another output that already has a net elsewhere stays open here
                    other = net_name(instance.pins[name])
                    if (other, self.exact) in self.realized:
                        continue
                    other_output = self.new_name(other, "net")
                    self.nets.append(other_output)
                    self.realized[(other, self.exact)] = other_output
                    pins[name] = other_output
            self.created.append((self.new_name(instance.name, "cell"), instance.master, pins))
            return output
        if net is not None and complement:
            result = self.invert(net, hierarchy)
            self.realized[(new_net, self.exact)] = result
            return result
        raise ValueError(f"{instance.name}/{pin} ({instance.master}) is new and is not combinational logic")

    def tie(self, level):
        key = ("tie", level)  # shared by both kinds of match
        if key in self.realized:
            return self.realized[key]
        master = "TIEHIx1_ASAP7_75t_R" if level else "TIELOx1_ASAP7_75t_R"
        instance = self.new_name("u_core.tie", "cell")
        output = self.new_name("u_core.tie", "net")
        self.nets.append(output)
        self.created.append((instance, master, {"H" if level else "L": output}))
        self.realized[key] = output
        return output

    def point_sink(self, point, sinks):
        """The sink of a compare point of the proof: INSTANCE:data or :clock, INSTANCE:PIN, or a port."""
        if ":" not in point:
            if ("port", point) not in sinks:
                raise SystemExit(f"eco_patch: compare point {point} is no output port")
            return ("port", point)
        name, pin = point.rsplit(":", 1)
        instance = self.new.netlist.instances.get(name)
        if instance is None:
            raise SystemExit(f"eco_patch: compare point {point} names no instance")
        cell = self.cells[instance.master]
        if pin == "data":
            inputs = [candidate for candidate in ("D", "ENA") if candidate in cell.inputs]
        elif pin == "clock":
            inputs = [candidate for candidate in ("CLK",) if candidate in cell.inputs]
        else:
            inputs = [pin]
        if len(inputs) != 1 or (name, inputs[0]) not in sinks:
            raise SystemExit(f"eco_patch: compare point {point} is no input of {instance.master}")
        return (name, inputs[0])

    def run(self, points, exact, report):
        self.index_database()
        old_sinks = self.sinks(self.old)
        new_sinks = self.sinks(self.new)
        old_registers = {name for (name, pin) in old_sinks if name != "port"}
        new_registers = {name for (name, pin) in new_sinks if name != "port"}
        added = sorted(new_registers - old_registers)
        removed = sorted(old_registers - new_registers)
        for name in added:
            print(f"eco_patch: new sequential cell or macro {name} ({self.new.netlist.instances[name].master})", file=report)
        for name in removed:
            print(f"eco_patch: removed sequential cell or macro {name}", file=report)
        if added or removed:
            raise SystemExit(f"eco_patch: {len(added)} flops, clock gates or macros added and {len(removed)} "
                             "removed; the patch handles neither, so nothing is written")
        print("eco_patch: no flop, clock gate or macro added or removed, so the scan chains stay as they are",
              file=report)
        for key in sorted(set(old_sinks) ^ set(new_sinks)):
            raise SystemExit(f"eco_patch: sink {key} is in one netlist only")

        # match rates of the gates
        new_logic = [net for net, driver in self.new.driver.items()
                     if driver[0] != "assign" and self.new.kind(driver[0]) == "logic"]
        old_logic = [net for net, driver in self.old.driver.items()
                     if driver[0] != "assign" and self.old.kind(driver[0]) == "logic"]
        old_hashes = {self.old.signal(net)[0] for net in old_logic} | {CONST}
        by_old = sum(1 for net in new_logic if self.new.signal(net)[0] in old_hashes)
        structure = sum(1 for net in new_logic if self.new.signal(net)[0] in self.by_hash or self.new.signal(net)[0] == CONST)
        signature = sum(1 for net in new_logic if self.new.signal(net)[0] in self.by_hash
                        or self.new_signature.signal(net)[0] in self.by_signature or self.new_signature.signal(net)[0] == CONST)

        def share(count):
            return f"{count} ({100.0 * count / max(1, len(new_logic)):.1f}%)"
        print(f"eco_patch: gate outputs old {len(old_logic)}, new {len(new_logic)}", file=report)
        print(f"eco_patch: new gate outputs with the structure of an old one {share(by_old)}", file=report)
        print(f"eco_patch: new gate outputs matched in the database by structure {share(structure)}, "
              f"by structure or signature {share(signature)}", file=report)
        rebuilt = sum(1 for key in new_sinks if self.new.signal(new_sinks[key]) != self.old.signal(old_sinks[key]))
        print(f"eco_patch: sinks {len(new_sinks)}, of which {rebuilt} are driven by other gates in the new netlist", file=report)

        # changed sinks
        changed = []
        for point in points:
            key = self.point_sink(point, new_sinks)
            if self.new.signal(new_sinks[key]) == self.old.signal(old_sinks[key]):
                raise SystemExit(f"eco_patch: compare point {point} differs, but its logic is the same")
            changed.append(key)
        changed = sorted(set(changed))
        print(f"eco_patch: sinks whose logic changed {len(changed)}", file=report)
        groups = defaultdict(int)
        for name, pin in changed:
            module = "port" if name == "port" else name.rsplit(".", 1)[0]
            groups[(re.sub(r"\[\d+\]", "[]", module), pin if name == "port" else re.sub(r"\[\d+\]", "[]", pin))] += 1
        for (module, pin), count in sorted(groups.items()):
            print(f"eco_patch: changed {module} {pin}: {count}", file=report)

        exact_sinks = {self.point_sink(point, new_sinks) for point in exact}
        if not exact_sinks <= set(changed):
            raise SystemExit(f"eco_patch: sinks to build exactly that did not change: {sorted(exact_sinks - set(changed))[:5]}")
        print(f"eco_patch: sinks built from nets of the same structure only {len(exact_sinks)}", file=report)
        for name, pin in changed:
            if pin in ("CLK", "clk", "rclk", "wclk"):
                raise SystemExit(f"eco_patch: clock input {name}/{pin} changed, which the patch does not handle")
            self.exact = (name, pin) in exact_sinks
            net = self.realize(new_sinks[(name, pin)])
            self.connections.append((name, pin, net))
            self.traces[(name, pin)] = self.trace(new_sinks[(name, pin)], self.exact)
            print(f"eco_patch: sink {name}/{pin} -> {net}", file=report)
        print(f"eco_patch: matches by structure {self.matches['structure']}, by signature and proof {self.matches['signature']}, "
              f"refuted by the solver {self.matches['refuted']}, by complement {self.matches['complement']}", file=report)
        print(f"eco_patch: solver calls {self.solver.calls}, proved {self.solver.proved}, refuted {self.solver.refuted}", file=report)
        masters = defaultdict(int)
        for _, master, _ in self.created:
            masters[master] += 1
        print(f"eco_patch: cells to add {len(self.created)}, nets to add {len(self.nets)}, "
              f"pins to reconnect {len(self.connections)}", file=report)
        print("eco_patch: cells to add by master " + " ".join(f"{master} {count}" for master, count in sorted(masters.items())),
              file=report)

    def trace(self, sink_net, exact):
        """New nets of a sink's cone that were matched by signature alone."""
        found = set()
        stack = [net_name(sink_net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or constant(net) is not None:
                continue
            seen.add(net)
            if self.how.get((net, exact)) == "signature":
                found.add(net)
                continue
            driver = self.new.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "assign":
                stack.append(net_name(driver[1]))
                continue
            instance, _ = driver
            if self.new.kind(instance) != "logic" or (net, exact) not in self.realized:
                continue
            cell = self.cells[instance.master]
            stack.extend(net_name(instance.pins[name]) for name in cell.inputs)
        return found

    def write_tcl(self, path):
        def quote(text):
            return "{" + text + "}"

        def database_name(name):
            instance = self.database.instances.get(name)
            return instance.raw if instance is not None else name

        with open(path, "w") as out:
            out.write("set eco_nets {\n")
            for net in self.nets:
                out.write(f"    {quote(net)}\n")
            out.write("}\n")
            out.write("set eco_cells {\n")
            for name, master, pins in self.created:
                pairs = " ".join(f"{pin} {quote(net)}" for pin, net in pins.items())
                out.write(f"    {{{quote(name)} {master} {{{pairs}}}}}\n")
            out.write("}\n")
            out.write("set eco_connections {\n")
            for name, pin, net in self.connections:
                target = "port" if name == "port" else database_name(name)
                out.write(f"    {{{quote(target)} {quote(pin)} {quote(net)}}}\n")
            out.write("}\n")


def add_suspects(trace, failed, ban):
    """Nets matched by signature in the cones of failed sinks and of no sink that passed join the banned."""
    with open(failed) as handle:
        points = [line.strip() for line in handle if line.strip()]
    failing = set()
    for point in points:
        name, pin = point.rsplit(":", 1) if ":" in point else ("port", point)
        failing.add(name)
    bad = set()
    good = set()
    with open(trace) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            (bad if fields[0] in failing else good).update(fields[2:])
    banned = set()
    if os.path.exists(ban):
        with open(ban) as handle:
            banned = {line.strip() for line in handle if line.strip()}
    added = bad - good - banned
    if not added:
        added = bad - banned
    with open(ban, "w") as out:
        for net in sorted(banned | added):
            out.write(net + "\n")
    print(f"eco_patch: nets barred from matching by signature: {len(added)} more, {len(banned | added)} in all")


def strip_ports(source, target, prefixes):
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(";")
    header = text[:header_end]
    for prefix in prefixes:
        header = re.sub(r",\s*" + re.escape(prefix) + r"\b", "", header)
        count = len(re.findall(r"^\s*output\s*(\[\d+:\d+\])?\s*" + re.escape(prefix) + r"\s*;", text, re.M))
        if count != 1:
            raise SystemExit(f"eco_patch: {source} declares output {prefix} {count} times")
        text = re.sub(r"^(\s*)output(\s*(\[\d+:\d+\])?\s*" + re.escape(prefix) + r"\s*;)", r"\1wire\2", text, flags=re.M)
    with open(target, "w") as out:
        out.write(header + text[header_end:])


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed database from two synthesized netlists")
    commands = parser.add_subparsers(dest="command", required=True)
    gates = commands.add_parser("gates")
    gates.add_argument("--old", required=True)
    gates.add_argument("--new", required=True)
    gates.add_argument("--lib", action="append", required=True)
    gates.add_argument("--out", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--old", required=True)
    plan.add_argument("--new", required=True)
    plan.add_argument("--database", required=True)
    plan.add_argument("--points", required=True)
    plan.add_argument("--exact", help="compare points whose sinks take nets of the same structure only")
    plan.add_argument("--ban", help="new nets that may not be matched by signature")
    plan.add_argument("--trace", help="writes the nets that each changed sink took by signature alone")
    plan.add_argument("--solver", required=True, help="SAT solver: exit 10 satisfiable, 20 unsatisfiable")
    plan.add_argument("--lib", action="append", required=True)
    plan.add_argument("--prefix", default="eco_")
    plan.add_argument("--tcl", required=True)
    suspects = commands.add_parser("suspects")
    suspects.add_argument("--trace", required=True)
    suspects.add_argument("--failed", required=True)
    suspects.add_argument("--ban", required=True)
    strip = commands.add_parser("strip")
    strip.add_argument("source")
    strip.add_argument("target")
    strip.add_argument("ports", nargs="+")
    args = parser.parse_args()

    if args.command == "strip":
        strip_ports(args.source, args.target, args.ports)
        return
    if args.command == "suspects":
        add_suspects(args.trace, args.failed, args.ban)
        return
    cells = read_liberty(args.lib)
    if args.command == "gates":
        mapping = map_gates(read_verilog(args.old), read_verilog(args.new), cells, sys.stdout)
        rename_instances(args.new, args.out, {name: target for name, target in mapping.items() if name != target})
        return
    with open(args.points) as handle:
        points = [line.strip() for line in handle if line.strip()]
    exact = []
    if args.exact and os.path.exists(args.exact):
        with open(args.exact) as handle:
            exact = [line.strip() for line in handle if line.strip()]
    patch = Patch(read_verilog(args.old), read_verilog(args.new), read_database(args.database), cells, args.prefix)
    patch.solver = Solver(args.solver, cells, os.path.dirname(os.path.abspath(args.tcl)))
    if args.ban and os.path.exists(args.ban):
        with open(args.ban) as handle:
            patch.banned = {line.strip() for line in handle if line.strip()}
        print(f"eco_patch: nets barred from matching by signature {len(patch.banned)}")
    patch.run(points, exact, sys.stdout)
    if args.trace:
        with open(args.trace, "w") as out:
            for (name, pin), nets in sorted(patch.traces.items()):
                out.write("\t".join([name if name == "port" else name, pin] + sorted(nets)) + "\n")
    patch.write_tcl(args.tcl)


if __name__ == "__main__":
    main()
