#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_scope.py  Test scope of a level's netlist for the chip's DFT
# ---------------------------------------------------------------------------
# Reads a level's hand-off netlist, with the kit's Liberty views for pin
# directions and for which cells hold state, and lists from the netlist
# alone:
#   - each register's capture clock, traced through the clock tree and the
#     clock gates to a clock port;
#   - the scan chains, traced from each scan input through the SCD pins to
#     a scan output, and the registers on no chain;
#   - what drives the scan enable of every scan flop and clock gate, and
#     what drives every register's asynchronous reset;
#   - what each input pin of the SRAM macros is tied to or driven by, what
#     DOUT loads, and which macro input pins are seen by no register or
#     output port.
# It judges nothing but its own reading: an unparsed statement, a cell or
# pin without a Liberty view, a chain that does not close or a clock that
# reaches no port ends it with exit 1 and no report.
#
# usage: test_scope.py LEVEL NETLIST LIBERTY... > REPORT
import re
import sys
from collections import Counter, defaultdict, deque


def fail(message):
    sys.stderr.write("test_scope: FAIL, " + message + "\n")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\{|\}'
    r'|([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cells):
    """Adds each cell's pins (direction, bus bits, output function) and its
    kind of state (ff, latch, clock_gate) to cells."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    types = {}
    cell = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, key, value = match.groups()
        token = match.group(0)
        if group:
            stack.append((group, name))
            if group == "type":
                types[name] = {}
            elif group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "state": None})
                found += 1
            elif cell is not None and len(stack) == 3 and group in ("pin", "bus"):
                cell["pins"][name] = {"kind": group, "direction": None, "bus_type": None, "function": None}
            elif cell is not None and len(stack) == 3 and group in ("ff", "latch"):
                cell["state"] = group
            continue
        if token == "{":
            stack.append(("", ""))
            continue
        if token == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            continue
        if stack and stack[-1][0] == "type":
            types[stack[-1][1]][key] = value
        elif cell is not None and len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
            pin = cell["pins"][stack[-1][1]]
            if key in ("direction", "bus_type", "function"):
                pin[key] = value
        elif cell is not None and len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell["state"] = "clock_gate"
    if stack:
        fail(f"{path}: unbalanced braces")
    if found == 0:
        fail(f"{path}: no cell read")
    for cell_name, cell in cells.items():
        for pin_name, pin in cell["pins"].items():
            if pin["kind"] == "bus" and "bits" not in pin:
                bus = types.get(pin["bus_type"])
                if not bus or "bit_from" not in bus or "bit_to" not in bus:
                    fail(f"{path}: bus {pin_name} of {cell_name} has no usable type")
                first, last = int(bus["bit_from"]), int(bus["bit_to"])
                step = -1 if first > last else 1
                # first bit as written first in a Verilog concatenation
                pin["bits"] = list(range(first, last + step, step))


# ---------------------------------------------------------------------------
# Netlist: one flat module of cell instances
# ---------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-F_xXzZ]+|\d+|[\[\](){},;.:])")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    position = 0
    while True:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                fail(f"{path}: unparsed text near {rest[:60]!r}")
            break
        tokens.append(match.group(1))
        position = match.end()
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take(expected=None):
        nonlocal at
        if at >= len(tokens):
            fail(f"{path}: the netlist ends early")
        token = tokens[at]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', found '{token}' at token {at}")
        at += 1
        return token

    def net_ref():
        token = take()
        if re.match(r"\d+'", token):
            return "const:" + token
        if token in ("(", ")", "{", "}", ",", ";", ".", "[", "]", ":"):
            fail(f"{path}: expected a net, found '{token}' at token {at}")
        name = plain(token)
        if peek() == "[" and not token.startswith("\\"):
            take("[")
            bit = take()
            take("]")
            return f"{name}[{bit}]"
        return name

    take("module")
    top = plain(take())
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")
    ports = {}
    instances = {}
    while peek() != "endmodule":
        if peek() is None:
            fail(f"{path}: no endmodule")
        word = take()
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            names = [plain(take())]
            while peek() == ",":
                take(",")
                names.append(plain(take()))
            take(";")
            if word != "wire":
                for name in names:
                    if width:
                        step = -1 if width[0] > width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            ports[f"{name}[{bit}]"] = word
                    else:
                        ports[name] = word
            continue
        if word in ("assign", "module", "endmodule", "reg", "always", "generate"):
            fail(f"{path}: '{word}' statements are not read")
        master = word
        name = plain(take())
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        take("(")
        connections = []
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            bits = []
            if peek() == "{":
                take("{")
                bits.append(net_ref())
                while peek() == ",":
                    take(",")
                    bits.append(net_ref())
                take("}")
            elif peek() != ")":
                bits.append(net_ref())
            take(")")
            connections.append((pin, bits))
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances[name] = (master, connections)
    take("endmodule")
    if peek() is not None:
        fail(f"{path}: text after endmodule")
    return top, ports, instances


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, cells, ports, instances):
        self.cells = cells
        self.ports = ports
        self.master = {}
        self.pins = {}                      # instance -> {pin bit: net}
        self.driver = {}                    # net -> (instance or None, pin or port)
        self.loads = defaultdict(list)      # net -> [(instance or None, pin or port)]
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no Liberty view of {master} ({name})")
            self.master[name] = master
            pins = {}
            for pin, bits in connections:
                info = cell["pins"].get(pin)
                if info is None or info["direction"] is None:
                    fail(f"{master} has no pin {pin} with a direction ({name})")
                if info["kind"] == "bus":
                    if len(bits) != len(info["bits"]):
                        fail(f"{name}.{pin} connects {len(bits)} bits, its bus has {len(info['bits'])}")
                    names = [f"{pin}[{bit}]" for bit in info["bits"]]
                else:
                    if len(bits) > 1:
                        fail(f"{name}.{pin} connects {len(bits)} bits to a one-bit pin")
                    names = [pin] if bits else []
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = net
                    if info["direction"] == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers ({name}.{pin_bit})")
                        self.driver[net] = (name, pin_bit)
                    elif info["direction"] == "input":
                        self.loads[net].append((name, pin_bit))
                    else:
                        fail(f"{master}.{pin} is {info['direction']}")
            self.pins[name] = pins

    def cell(self, name):
        return self.cells[self.master[name]]

    def direction(self, name, pin_bit):
        return self.cell(name)["pins"][pin_bit.split("[")[0]]["direction"]

    def inputs(self, name):
        return [pin for pin in self.pins[name] if self.direction(name, pin) == "input"]

    def outputs(self, name):
        return [pin for pin in self.pins[name] if self.direction(name, pin) == "output"]

    def is_macro(self, name):
        return self.master[name].startswith("RM_IHPSG13")

    def state(self, name):
        return self.cell(name)["state"]

    def tie_value(self, name):
        master = self.master[name]
        if not self.cell(name)["pins"] or self.state(name) or self.is_macro(name):
            return None
        if any(pin["direction"] == "input" for pin in self.cell(name)["pins"].values()):
            return None
        functions = [pin["function"] for pin in self.cell(name)["pins"].values() if pin["direction"] == "output"]
        if len(functions) != 1 or functions[0] not in ("0", "1"):
            fail(f"{master} has no input and no constant output")
        return functions[0]

    def pass_through(self, name):
        """A buffer, inverter or delay cell: (input pin, output pin, inverts)."""
        if self.state(name) or self.is_macro(name):
            return None
        cell = self.cell(name)
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], outputs[0], False
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return inputs[0], outputs[0], True
        return None

    def source(self, net, through_gates=False, visited=None):
        """Follows a net back through buffers and inverters (and through clock
        gates if asked) to what drives it: (kind, name, inversions, gates).
        Adds each net passed to visited if given."""
        inversions = 0
        gates = 0
        seen = set()
        while True:
            if visited is not None:
                visited.add(net)
            if net.startswith("const:"):
                return "tie", net.split("'")[1][1:], inversions, gates
            if net in seen:
                fail(f"net {net} lies on a loop of buffers")
            seen.add(net)
            if net not in self.driver:
                return "undriven", net, inversions, gates
            name, pin = self.driver[net]
            if name is None:
                return "port", pin, inversions, gates
            tie = self.tie_value(name)
            if tie is not None:
                return "tie", tie, inversions, gates
            passing = self.pass_through(name)
            if passing:
                inversions += passing[2]
                net = self.pins[name].get(passing[0])
                if net is None:
                    return "undriven", f"{name}.{passing[0]}", inversions, gates
                continue
            if through_gates and self.state(name) == "clock_gate":
                gates += 1
                net = self.pins[name].get("CLK")
                if net is None:
                    fail(f"clock gate {name} has no CLK net")
                continue
            if self.is_macro(name):
                return "macro", f"{name}.{pin}", inversions, gates
            if self.state(name) in ("ff", "latch"):
                return "register", name, inversions, gates
            if self.state(name) == "clock_gate":
                return "clock gate", name, inversions, gates
            return "logic", self.master[name], inversions, gates

    def reach(self, net):
        """Loads reached from a net through buffers and inverters:
        [(instance or None, pin or port, inversions)]."""
        found = []
        queue = deque([(net, 0)])
        seen = set()
        while queue:
            current, inversions = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if name is not None:
                    passing = self.pass_through(name)
                    if passing:
                        out = self.pins[name].get(passing[1])
                        if out is not None:
                            queue.append((out, inversions + passing[2]))
                        continue
                found.append((name, pin, inversions))
        return found


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def register_name(instance):
    """RTL register of a flop: the instance name without synthesis' suffix."""
    return instance.split("$")[0]


def group_of(instance, master):
    """Spare island (spare_ISLAND_CELL_CLOCK) or RTL register of a flop."""
    name = register_name(instance)
    cell = "_" + master.replace("sg13g2_", "") + "_"
    if name.startswith("spare_") and cell in name:
        return name[:name.rindex(cell)]
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: test_scope.py LEVEL NETLIST LIBERTY... > REPORT")
    level, netlist_path, liberty_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    top, ports, instances = read_netlist(netlist_path)
    design = Design(cells, ports, instances)
    out = []

    def say(line=""):
        out.append(line)

    registers = sorted(name for name in design.master if design.state(name) in ("ff", "latch"))
    gates = sorted(name for name in design.master if design.state(name) == "clock_gate")
    macros = sorted(name for name in design.master if design.is_macro(name))
    if not registers:
        fail("the netlist has no register")
    if not macros:
        fail("the netlist has no SRAM macro")

    say(f"# Written by scripts/test_scope.py (make LEVEL={level} test-scope) from the level's")
    say("# hand-off netlist and the kit's typical Liberty views. Do not edit.")
    say(f"test_scope: level {level}, netlist {netlist_path}, module {top}")
    say(f"test_scope: {len(design.master)} instances, {len(registers)} registers, "
        f"{len(gates)} clock gates, {len(macros)} macros")
    say()

    # -----------------------------------------------------------------------
    # Capture clocks
    # -----------------------------------------------------------------------
    clock_of = {}
    clock_nets = set()
    by_clock = Counter()
    for name in registers + gates + macros:
        clock_pins = [pin for pin in design.pins[name] if pin in ("CLK", "A_CLK", "B_CLK")]
        if not clock_pins:
            fail(f"{name} ({design.master[name]}) has no clock pin connected")
        roots = set()
        for pin in clock_pins:
            kind, root, inversions, through = design.source(design.pins[name][pin], through_gates=True,
                                                            visited=clock_nets)
            if kind != "port" or root not in ("clk", "rd_clk"):
                fail(f"{name}.{pin} is clocked from {kind} {root}, not from clk or rd_clk")
            if inversions % 2:
                fail(f"{name}.{pin} takes an inverted {root}")
            roots.add((root, through))
        if len(roots) != 1:
            fail(f"{name} takes more than one clock: {sorted(roots)}")
        root, through = roots.pop()
        clock_of[name] = root
        if name in registers:
            spare = register_name(name).startswith("spare_")
            by_clock[(root, "spare" if spare else ("gated" if through else "free"), design.master[name])] += 1
    say("[capture clocks] registers by clock port, traced through buffers and clock gates")
    for (root, kind, master), count in sorted(by_clock.items()):
        say(f"  {root:7} {kind:6} {master:22} {count}")
    rd_groups = Counter(group_of(name, design.master[name]) for name in registers if clock_of[name] == "rd_clk")
    say("  rd_clk registers by RTL register: "
        + ", ".join(f"{group} {count}" for group, count in sorted(rd_groups.items())))
    for root in ("clk", "rd_clk"):
        say(f"  {root}: {sum(c for (r, k, m), c in by_clock.items() if r == root)} registers, "
            f"{sum(1 for g in gates if clock_of[g] == root)} clock gates, "
            f"{sum(1 for m in macros if clock_of[m] == root)} macros")
    say()

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------
    scan_ins = sorted((p for p in ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    if not scan_ins:
        fail("the netlist has no scan_in port")
    on_chain = {}
    say("[scan chains] traced from each scan input through SCD pins to a scan output")
    for port in scan_ins:
        chain = int(port[8:-1])
        members = []
        net = port
        inversions = 0
        end = None
        while True:
            targets = [(n, p, i) for n, p, i in design.reach(net)
                       if (n is None and p.startswith("scan_out[")) or (n is not None and p == "SCD")]
            if len(targets) != 1:
                where = members[-1] if members else port
                fail(f"chain {chain}: after {where} the scan path reaches {len(targets)} SCD pins or scan outputs")
            name, pin, inv = targets[0]
            inversions += inv
            if name is None:
                end = pin
                break
            if name in on_chain:
                fail(f"chain {chain}: {name} is already on chain {on_chain[name]}")
            on_chain[name] = chain
            members.append(name)
            net = design.pins[name].get("Q")
            if net is None:
                fail(f"chain {chain}: {name} has no Q net")
        clocks = Counter(clock_of[m] for m in members)
        say(f"  chain {chain}: {port} -> {end}, {len(members)} registers, clocks "
            + ", ".join(f"{c} {n}" for c, n in sorted(clocks.items()))
            + f", {inversions} inversions on the path")
    off_chain = [name for name in registers if name not in on_chain]
    say(f"  on a chain: {len(on_chain)} registers; on no chain: {len(off_chain)}")
    off_groups = Counter(group_of(name, design.master[name]) for name in off_chain)
    spare_groups = [g for g in off_groups if g.startswith("spare_")]
    say(f"  on no chain, spare flops: {len(spare_groups)} spare islands, "
        f"{sum(off_groups[g] for g in spare_groups)} registers")
    for group, count in sorted(off_groups.items()):
        if not group.startswith("spare_"):
            say(f"  on no chain, not a spare: {group} {count}")
    say()

    # -----------------------------------------------------------------------
    # Scan enable and asynchronous reset
    # -----------------------------------------------------------------------
    say("[scan enable] source of each SCE pin, through buffers")
    sce = Counter()
    for name in registers + gates:
        net = design.pins[name].get("SCE")
        if net is None:
            sce[("no SCE pin", "register" if name in registers else "clock gate")] += 1
            continue
        kind, root, inversions, _ = design.source(net)
        where = "clock gate" if name in gates else ("chain" if name in on_chain else "no chain")
        sce[(f"{kind} {root}" + (" inverted" if inversions % 2 else ""), where)] += 1
    for (source, where), count in sorted(sce.items()):
        say(f"  {where:10} {source:24} {count}")
    say()
    say("[asynchronous reset] source of each RESET_B pin, through buffers")
    resets = defaultdict(list)
    for name in registers:
        net = design.pins[name].get("RESET_B")
        if net is None:
            resets["no RESET_B pin"].append(name)
            continue
        kind, root, inversions, _ = design.source(net)
        resets[f"{kind} {root}" + (" inverted" if inversions % 2 else "")].append(name)
    for source, names in sorted(resets.items()):
        listed = ", ".join(register_name(n) for n in names) if len(names) <= 4 else ""
        say(f"  {source:24} {len(names):5}  {listed}".rstrip())
    say()
    say("[clock gate enables] source of each GATE pin")
    gate_sources = Counter()
    for name in gates:
        kind, root, _, _ = design.source(design.pins[name]["GATE"])
        gate_sources[kind] += 1
    for kind, count in sorted(gate_sources.items()):
        say(f"  {kind:24} {count}")
    say()

    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------
    # Nets seen by a register, a clock gate or an output port, through any
    # logic: a macro input pin is not an observation point.
    observed = set()
    queue = deque()
    for net, loads in design.loads.items():
        for name, pin in loads:
            if name is None or design.state(name) in ("ff", "latch", "clock_gate"):
                queue.append(net)
                break
    while queue:
        net = queue.popleft()
        if net in observed:
            continue
        observed.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] is None:
            continue
        name = driver[0]
        if design.state(name) or design.is_macro(name):
            continue
        for pin in design.inputs(name):
            queue.append(design.pins[name][pin])

    by_master = defaultdict(list)
    for m in macros:
        by_master[design.master[m]].append(m)

    def nets_of(members, pin):
        """The net on every bit of pin, over the macros in members."""
        return [net for m in members for pin_bit, net in design.pins[m].items()
                if pin_bit.split("[")[0] == pin]

    say("[macro inputs] each input pin of every macro of a master, by its source through buffers")
    for master, members in sorted(by_master.items()):
        say(f"  {master}: {len(members)} instances, " + ", ".join(members))
        pin_names = sorted(set(p.split("[")[0] for m in members for p in design.pins[m]
                               if design.direction(m, p) == "input"))
        declared = sorted(p for p, info in design.cells[master]["pins"].items() if info["direction"] == "input")
        for pin in declared:
            if pin not in pin_names:
                say(f"    {pin:12} left open")
        for pin in pin_names:
            sources = Counter()
            unseen = 0
            nets = nets_of(members, pin)
            for net in nets:
                kind, root, inversions, _ = design.source(net)
                if kind == "tie":
                    value = int(root) ^ (inversions % 2)
                    sources[f"tied {value}"] += 1
                elif kind == "port":
                    sources[f"port {root}"] += 1
                else:
                    sources[kind] += 1
                if kind != "tie" and not pin.endswith("CLK") and net not in observed:
                    unseen += 1
            text = ", ".join(f"{source} {count}" for source, count in sorted(sources.items()))
            note = f"; {unseen} of {len(nets)} bits seen by no register or port" if unseen else ""
            say(f"    {pin:12} {text}{note}")
    say()
    say("[macro outputs] loads of each output pin, through buffers")
    capture = set()
    for master, members in sorted(by_master.items()):
        outputs = sorted(set(p.split("[")[0] for p, info in design.cells[master]["pins"].items()
                             if info["direction"] == "output"))
        for pin in outputs:
            loads = Counter()
            nets = nets_of(members, pin)
            for net in nets:
                reached = design.reach(net)
                if not reached:
                    loads["no load"] += 1
                for name, load_pin, _ in reached:
                    if name is not None and load_pin == "D":
                        capture.add(register_name(name).rsplit("[", 1)[0])
                    if name is None:
                        loads[f"port {load_pin}"] += 1
                    elif design.state(name) in ("ff", "latch"):
                        loads[f"register {load_pin}"] += 1
                    elif not design.outputs(name):
                        loads[f"{design.master[name]}"] += 1
                    else:
                        loads[f"{'macro' if design.is_macro(name) else 'logic'}"] += 1
            text = ", ".join(f"{kind} {count}" for kind, count in sorted(loads.items()))
            say(f"  {master} {pin}: {len(nets)} bits; {text}")
    say("  registers whose D takes DOUT: " + ", ".join(sorted(capture)))
    # Logic cells seen by no register, clock gate or output port: their
    # outputs reach macro input pins or nothing.
    logic = [name for name in design.master
             if not design.state(name) and not design.is_macro(name) and design.outputs(name)
             and design.tie_value(name) is None
             and not any(design.pins[name][p] in clock_nets for p in design.outputs(name))]
    unseen = [name for name in logic if all(design.pins[name][p] not in observed for p in design.outputs(name))]
    unloaded = [name for name in unseen if not any(design.loads.get(design.pins[name][p]) for p in design.outputs(name))]
    say(f"  logic cells off the clock tree: {len(logic)}; seen by no register, clock gate or port: "
        f"{len(unseen)}, of which {len(unloaded)} drive no pin")
    say()
    say("test_scope: done")
    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
