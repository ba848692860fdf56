import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*(?:\[\d+\])?)|[^\s(),]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
MACROS = {"fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"}
BUFFER = re.compile(r"(CK)?(BUF|HB)")
INVERTER = re.compile(r"(CK)?INV")


class CannotRun(Exception):
    pass


def plain(name):
    """A net or instance name without its escape."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",") if part.strip()]
    return [plain(expression)] if expression else []


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        body = re.sub(r"/\*.*?\*/", "", self.text, flags=re.S)
        body = re.sub(r"//[^\n]*", "", body)
        self.instances = {}
        self.ports = {}
        self.assigns = []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                for name in re.sub(r"\[[^]]*\]", "", " ".join(words[1:])).split(","):
                    self.ports[plain(name)] = words[0]
                continue
            if words[0] == "assign":
                left, right = statement.split("=", 1)
                self.assigns.append((plain(left.split(None, 1)[1]), plain(right)))
                continue
            if words[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise CannotRun(f"unparsed netlist statement: {statement.strip()[:120]}")
            cell, name, connections = match.groups()
            pins = {pin: expression for pin, expression in PIN.findall(connections)}
            if connections.strip() and not pins:
                raise CannotRun(f"unparsed connections of {plain(name)}: {connections.strip()[:120]}")
            self.instances[plain(name)] = (cell, pins)

    def master(self, name):
        return self.instances[name][0]


def pin_directions(model_files):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)", body, re.S):
                declaration = re.sub(r"\b(logic|wire|reg)\b|\[[^]]*\]", " ", declaration)
                names.update(word.strip() for word in declaration.split(",") if word.strip())
            names = {name.split()[0] for name in names if name.split()}
            outputs[module] = names
    if not outputs:
        raise CannotRun("no cell models read")
    return outputs


def read_models(list_file):
    files = [line.strip() for line in Path(list_file).read_text().splitlines() if line.strip()]
    return pin_directions(files)


def drivers_and_loads(netlist, outputs):
    drivers = {}
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            raise CannotRun(f"no model for cell {cell} of {name}")
        for pin, expression in pins.items():
            for index, net in enumerate(nets_of(expression)):
                if pin in outputs[cell]:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def reference(net):
    """The net as a hierarchical reference below dut."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def find(netlist, pattern):
    """Instances of a name, else of a pattern with * (brackets are taken as they stand)."""
    if pattern in netlist.instances:
        return [pattern]
    expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    return [name for name in netlist.instances if expression.match(name)]


# EDITS
# A case file line is 'connect INSTANCE PIN NET', where INSTANCE may hold * and must match one
# instance, and NET is a net name, a constant such as 1'bx, or INSTANCE/PIN for the net on that pin;
# or 'scan_bypass CHAIN POSITION', which takes flop POSITION (from 1) of a traced chain out of it.
def edit(netlist_path, edits_path, out_path, models=None):
    netlist = Netlist(netlist_path)
    text = netlist.text
    for number, line in enumerate(Path(edits_path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "scan_bypass" and len(words) == 3:
            outputs = read_models(models)
            chains = trace_chains(netlist, outputs)
            chain = chains[int(words[1])]["flops"]
            position = int(words[2])
            if not 1 <= position < len(chain):
                raise CannotRun(f"{edits_path}:{number}: chain {words[1]} has {len(chain)} flops")
            words = ["connect", chain[position], "SI", f"{chain[position - 1]}/SI"]
        if words[0] != "connect" or len(words) != 4:
            raise CannotRun(f"{edits_path}:{number}: unparsed edit: {line}")
        _, pattern, pin, net = words
        found = find(netlist, pattern)
        if len(found) != 1:
            raise CannotRun(f"{edits_path}:{number}: {pattern} matches {len(found)} instances")
        if "/" in net:
            other, other_pin = net.rsplit("/", 1)
            matches = find(netlist, other)
            if len(matches) != 1 or other_pin not in netlist.instances[matches[0]][1]:
                raise CannotRun(f"{edits_path}:{number}: no single pin {net}")
            net = netlist.instances[matches[0]][1][other_pin].strip()
        elif not re.fullmatch(r"\d+'b[01xz]", net):
            net = reference(net)[len("dut."):]
        name = found[0]
        escaped = re.escape(name)
        block = re.search(r"(\\" + escaped + r"\s|\b" + escaped + r"\s)\s*\((.*?)\)\s*;", text, re.S)
        if not block:
            raise CannotRun(f"{edits_path}:{number}: instance {name} not found in the text")
        connections = block.group(2)
        changed, count = re.subn(r"\." + pin + r"\s*\(([^()]*)\)", lambda m: f".{pin}({net} )", connections, count=1)
        if count != 1:
            raise CannotRun(f"{edits_path}:{number}: {name} has no pin {pin}")
        text = text[:block.start(2)] + changed + text[block.end(2):]
        print(f"edit: {name}/{pin} now on {net.strip()}")
    Path(out_path).write_text(text)


# DOMAINS
def def_supplies(def_path):
    """Instance name to its power net, from the NETS and SPECIALNETS sections of a DEF."""
    supplies = {}
    current = None
    for line in Path(def_path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            current = current if current in ("VDD_SW", "VDD_AON") else None
        if current:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if instance != "PIN" and pin == "VDD":
                    supplies[instance.replace("\\", "")] = current
        if stripped.endswith(";"):
            current = None
    if not supplies:
        raise CannotRun(f"{def_path} connects no instance to VDD_SW or VDD_AON")
    return supplies


def clock_nets(netlist, outputs, drivers):
    """Nets that reach a clock pin through buffers, inverters and clock gates."""
    found = set()
    queue = []
    for name, (cell, pins) in netlist.instances.items():
        for pin, expression in pins.items():
            if pin in CLOCK_PINS:
                queue.extend(nets_of(expression))
    while queue:
        net = queue.pop()
        if net in found:
            continue
        found.add(net)
        driver = drivers.get(net)
        if driver:
            cell, pins = netlist.instances[driver[0]]
            if BUFFER.match(cell) or INVERTER.match(cell) or cell.startswith("ICG"):
                for pin in ("A", "CLK"):
                    if pin in pins:
                        queue.extend(nets_of(pins[pin]))
    return found


def sleep(netlist_path, def_path, models, out_path):
    netlist = Netlist(netlist_path)
    outputs = read_models(models)
    drivers, loads = drivers_and_loads(netlist, outputs)
    if def_path == "hierarchy":
        # Before layout the domain follows the hierarchy: vld_core is switched, the rest always on.
        supplies = {name: "VDD_SW" if name.startswith("u_core.") else "VDD_AON" for name in netlist.instances}
    else:
        supplies = def_supplies(def_path)
    switched = set()
    missing = []
    for name, (cell, pins) in netlist.instances.items():
        supply = supplies.get(name)
        if supply is None:
            if not any(pin in outputs[cell] for pin in pins):
                continue
            missing.append(name)
        elif supply == "VDD_SW":
            switched.add(name)
    if missing:
        raise CannotRun(f"{len(missing)} netlist cells have no supply in the DEF, such as {missing[:3]}")
    crossed = sorted(name for name in switched if name.startswith("u_aon."))
    if crossed:
        print(f"sleep: note: {len(crossed)} always-on cells on VDD_SW, such as {crossed[:5]}")
    kept = sorted(name for name in supplies if name.startswith("u_core.") and name not in switched)
    if kept:
        print(f"sleep: note: {len(kept)} switched cells on VDD_AON, such as {kept[:5]}")

    # Switched nets that reach always-on cells other than the clamps, which the simulation then judges
    unclamped = sorted({f"{driver} -> {name}" for net, (driver, _) in drivers.items() if driver in switched
                        for name, _ in loads.get(net, []) if name not in switched and "clamp" not in name})
    if unclamped:
        print(f"sleep: note: {len(unclamped)} switched outputs reach always-on cells without a clamp, such as "
              f"{unclamped[:5]}")
    clocks = clock_nets(netlist, outputs, drivers)
    data_nets = []
    clock_forced = []
    for net, (name, pin) in drivers.items():
        if name not in switched or re.fullmatch(r"\d+'b[01]", net):
            continue
        (clock_forced if net in clocks else data_nets).append(net)
    macros = sorted(name for name in switched if netlist.master(name) in MACROS)
    flops = sorted(name for name in netlist.instances if name not in switched and
                   re.match(r"(DFF|SDF|ICG|DHL|DLL)", netlist.master(name)))
    state = []
    for name in flops:
        cell, pins = netlist.instances[name]
        for pin in pins:
            if pin in outputs[cell] and pin != "GCLK":
                state.append((name, nets_of(pins[pin])[0]))
    lines = ["// generated by scripts/netlist.py sleep from the netlist and the DEF's supplies", ""]
    lines.append(f"localparam int SWITCHED_DATA_NETS = {len(data_nets)};")
    lines.append(f"localparam int SWITCHED_CLOCK_NETS = {len(clock_forced)};")
    lines.append(f"localparam int SWITCHED_MACROS = {len(macros)};")
    lines.append(f"localparam int AON_STATE_BITS = {len(state)};")
    lines.append("")
    lines.append("task automatic force_switched_data();")
    lines += [f"  force {reference(net)} = 1'bx;" for net in sorted(data_nets)]
    lines.append("endtask\n")
    lines.append("task automatic force_switched_clocks();")
    lines += [f"  force {reference(net)} = 1'bx;" for net in sorted(clock_forced)]
    lines.append("endtask\n")
    lines.append("task automatic release_switched();")
    lines += [f"  release {reference(net)};" for net in sorted(clock_forced) + sorted(data_nets)]
    lines.append("endtask\n")
    lines.append("// macro contents and read registers are lost with the supply")
    lines.append("task automatic clear_switched_macros();")
    for name in macros:
        cell, pins = netlist.instances[name]
        read = "rdata_out" if cell.startswith("fakeregfile") else "rd_out"
        lines.append(f"  foreach (dut.\\{name} .memory[i]) dut.\\{name} .memory[i] = 'x;")
        lines.append(f"  dut.\\{name} .{read} = 'x;")
    lines.append("endtask\n")
    lines.append("// known words left in the switched macros, to show that the clear took effect")
    lines.append("function automatic int switched_macro_words_known();")
    lines.append("  int count;")
    lines.append("  count = 0;")
    for name in macros:
        lines.append(f"  foreach (dut.\\{name} .memory[i]) if (!$isunknown(dut.\\{name} .memory[i])) count++;")
    lines.append("  return count;")
    lines.append("endfunction\n")
    switched_flops = sorted(name for name in switched if re.match(r"(DFF|SDF)", netlist.master(name)))
    switched_state = []
    for name in switched_flops:
        cell, pins = netlist.instances[name]
        switched_state += [nets_of(pins[pin])[0] for pin in pins if pin in outputs[cell]]
    lines.append(f"localparam int SWITCHED_STATE_BITS = {len(switched_state)};")
    lines.append("wire [SWITCHED_STATE_BITS-1:0] switched_state = {")
    lines.append(",\n".join(f"  {reference(net)}" for net in switched_state))
    lines.append("};\n")
    lines.append("wire [AON_STATE_BITS-1:0] aon_state = {")
    lines.append(",\n".join(f"  {reference(net)}" for _, net in reversed(state)))
    lines.append("};\n")
    lines.append("function automatic string aon_state_name(input int index);")
    lines.append("  case (index)")
    lines += [f"    {index}: return \"{name}\";" for index, (name, _) in enumerate(state)]
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    Path(out_path).write_text("\n".join(lines) + "\n")
    print(f"sleep: {len(switched)} switched cells, {len(data_nets)} data nets and {len(clock_forced)} clock nets "
          f"forced, {len(macros)} macros cleared, {len(state)} always-on state bits watched")


# ISOLATION
# Every switched output that reaches always-on logic or a port must pass a clamp that the UPF names with its
# clamp value, and every clamp that the UPF names must stand in the netlist.
CLAMP_CELLS = {"AND2x2": "0", "OR2x2": "1"}


def upf_clamps(upf_path):
    clamps = {}
    for match in re.finditer(r"set_isolation\s+\S+(.*?)-instance\s*\{(.*?)\n\s*\}", Path(upf_path).read_text(), re.S):
        options, body = match.groups()
        value = re.search(r"-clamp_value\s+(\S+)", options)
        if not value:
            raise CannotRun("a set_isolation without -clamp_value")
        for path in re.findall(r"\{(\S+)\s+\S+\}", body):
            clamps[path] = value.group(1)
    if not clamps:
        raise CannotRun(f"no isolation instances read from {upf_path}")
    return clamps


def isolation(netlist_path, models, upf_path, def_path="hierarchy"):
    netlist = Netlist(netlist_path)
    if def_path == "hierarchy":
        switched = {name for name in netlist.instances if name.startswith("u_core.")}
    else:
        switched = {name for name, supply in def_supplies(def_path).items() if supply == "VDD_SW"}
    outputs = read_models(models)
    drivers, loads = drivers_and_loads(netlist, outputs)
    named = upf_clamps(upf_path)
    cells = {}
    for name, (cell, _) in netlist.instances.items():
        kind = cell.split("_ASAP7")[0]
        if kind in CLAMP_CELLS and name.startswith("u_aon.") and name.endswith(".u_cell"):
            cells[name[: -len(".u_cell")].replace(".", "/")] = CLAMP_CELLS[kind]
    ports = {net for net, direction in netlist.ports.items() if direction == "output"}
    for left, right in netlist.assigns:
        if left in ports:
            loads.setdefault(right, []).append(("port " + left, ""))
    faults = []
    crossings = 0
    for net, (driver, _) in sorted(drivers.items()):
        if driver not in switched:
            continue
        readers = [name for name, _ in loads.get(net, []) if name not in switched]
        if net in ports:
            readers.append("port " + net)
        for reader in readers:
            crossings += 1
            path = reader[: -len(".u_cell")].replace(".", "/") if reader.endswith(".u_cell") else None
            if path not in cells:
                faults.append(f"{net} reaches {reader} without a clamp")
            elif path not in named:
                faults.append(f"{net} passes clamp {path}, which is not in the UPF")
            elif named[path] != cells[path]:
                faults.append(f"clamp {path} clamps to {cells[path]}, the UPF says {named[path]}")
    faults += [f"the UPF names {path}, which is not a clamp in the netlist" for path in sorted(set(named) - set(cells))]
    for fault in faults[:20]:
        print(f"isolation: {fault}")
    if crossings == 0:
        raise CannotRun("no switched output found")
    if faults:
        print(f"isolation FAIL: {len(faults)} faults over {crossings} crossings, {len(named)} clamps in the UPF")
        return 1
    print(f"isolation PASS: {crossings} crossings, each through one of the {len(named)} clamps that the UPF names")
    return 0


# SCAN
def trace_chains(netlist, outputs):
    """Each chain from scan_in[i] through SI and QN to scan_out[i], through buffers, inverters and clamps."""
    drivers, loads = drivers_and_loads(netlist, outputs)
    port_nets = {}
    for left, right in netlist.assigns:
        port_nets.setdefault(right, []).append(left)

    def next_stop(net, seen):
        """The flop SI pins and scan_out ports that net reaches, with the inversions on the way."""
        found = []
        queue = [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append((current, inverted))
            for other in port_nets.get(current, []):
                queue.append((other, inverted))
            for name, pin in loads.get(current, []):
                cell, pins = netlist.instances[name]
                if pin == "SI":
                    found.append((name, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    queue.append((nets_of(pins["Y"])[0], inverted))
                elif INVERTER.match(cell) and pin == "A":
                    queue.append((nets_of(pins["Y"])[0], inverted ^ 1))
                elif "clamp" in name and pin == "A":
                    queue.append((nets_of(pins["Y"])[0], inverted))
        return found

    chains = {}
    index = 0
    while f"scan_in[{index}]" in netlist.text or index == 0:
        port = f"scan_in[{index}]"
        if port not in netlist.text:
            raise CannotRun("no scan_in ports in the netlist")
        flops = []
        inversions = 0
        net = port
        ends = None
        while True:
            stops = next_stop(net, set())
            if len(stops) != 1:
                raise CannotRun(f"chain {index}: after {len(flops)} flops the path reaches {len(stops)} scan pins "
                                f"({[stop for stop, _ in stops[:4]]})")
            stop, inverted = stops[0]
            inversions += inverted
            if stop.startswith("scan_out["):
                ends = stop
                break
            if stop in flops:
                raise CannotRun(f"chain {index}: loops at {stop}")
            flops.append(stop)
            cell, pins = netlist.instances[stop]
            if "QN" in pins:
                inversions += 1
                net = nets_of(pins["QN"])[0]
            else:
                net = nets_of(pins["Q"])[0]
        if ends != f"scan_out[{index}]":
            raise CannotRun(f"chain {index} ends at {ends}")
        chains[index] = {"flops": flops, "inversions": inversions}
        index += 1
        if f"scan_in[{index}]" not in netlist.text:
            break
    return chains


def scan(netlist_path, models, report_path, out_path):
    netlist = Netlist(netlist_path)
    outputs = read_models(models)
    reported = {}
    for line in Path(report_path).read_text().splitlines():
        match = re.match(r"scan: chain (\d+) has (\d+) flops", line)
        if match:
            reported[int(match.group(1))] = int(match.group(2))
    if not reported:
        raise CannotRun(f"{report_path} reports no scan chain")
    status = 0
    try:
        chains = trace_chains(netlist, outputs)
    except CannotRun as error:
        # The simulation still runs, with the inversions that flops alone give, to show the fault.
        print(f"scan: trace failed: {error}")
        chains = {}
        status = 1
    lines = ["// generated by scripts/netlist.py scan from the netlist and the flow's scan report", ""]
    lines.append(f"localparam int CHAINS = {len(reported)};")
    lines.append("// length from the flow's report, inversion from the trace of the netlist")
    lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(reported[i]) for i in sorted(reported))}}};")
    inverted = [str((chains[i]["inversions"] if i in chains else reported[i]) % 2) for i in sorted(reported)]
    lines.append(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(inverted)}}};")
    Path(out_path).write_text("\n".join(lines) + "\n")
    for index in sorted(reported):
        traced = len(chains[index]["flops"]) if index in chains else None
        print(f"scan: chain {index}: {reported[index]} flops in the flow's report, {traced} traced, "
              f"{chains.get(index, {}).get('inversions', 0)} inversions")
        if chains and traced != reported[index]:
            print(f"scan: chain {index} traces to {traced} flops against {reported[index]} reported")
            status = 1
    if chains and len(chains) != len(reported):
        print(f"scan: {len(chains)} chains traced, {len(reported)} reported")
        status = 1
    return status


USAGE = """usage:
  netlist.py edit NETLIST EDITS OUT [MODELS]
  netlist.py sleep NETLIST DEF|hierarchy MODELS OUT
  netlist.py scan NETLIST MODELS REPORT OUT
  netlist.py isolation NETLIST MODELS UPF [DEF]"""


def main(argv):
    try:
        if argv[:1] == ["edit"] and len(argv) in (4, 5):
            edit(*argv[1:])
            return 0
        if argv[:1] == ["sleep"] and len(argv) == 5:
            sleep(*argv[1:])
            return 0
        if argv[:1] == ["scan"] and len(argv) == 5:
            return scan(*argv[1:])
        if argv[:1] == ["isolation"] and len(argv) in (4, 5):
            return isolation(*argv[1:])
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
