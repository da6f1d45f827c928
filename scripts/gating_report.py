#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gating_report.py  Clock gating from a routed layout and its activity
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from collections import defaultdict

from def_sections import DefError, section

CLOCK_PORTS = ("clk", "rd_clk")
FREQUENCY_TOLERANCE = 0.01

BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]")
MACRO = re.compile(r"RM_IHPSG13_")
OUTPUT_PIN = {"buffer": "X", "inverter": "Y", "gate": "GCLK"}

ACTIVITY_LINE = re.compile(
    r'set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}\s*$')


class ReportError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    return name.split(".", 1)[0] if "." in name else "top"


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
def read_def(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()

    # Components
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise ReportError(f"{path}: bad component '{statement[:80]}'")
        cells[unescape(tokens[1])] = tokens[2]

    # Nets
    # Only the connection list ahead of the first '+' is read. Routing and
    # supply wiring play no part in the tree.
    net_pins = {}
    pin_net = {}
    port_net = {}
    for statement in section(text, "NETS", path):
        tokens = statement.split(" + ", 1)[0].split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise ReportError(f"{path}: bad net '{statement[:80]}'")
        net = unescape(tokens[1])
        pins = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise ReportError(f"{path}: bad connection in net {net}")
            instance, pin = unescape(tokens[index + 1]), tokens[index + 2]
            if instance == "PIN":
                port_net[pin] = net
            else:
                pins.append((instance, pin))
                pin_net[(instance, pin)] = net
            index += 4
        net_pins[net] = pins
    return cells, net_pins, pin_net, port_net


def macro_clock_pins(cells, lef_dir):
    pins = {}
    for cell in sorted({c for c in cells.values() if MACRO.match(c)}):
        path = os.path.join(lef_dir, cell + ".lef")
        if not os.path.isfile(path):
            raise ReportError(f"no LEF for macro {cell} in {lef_dir}")
        with open(path, encoding="utf-8") as handle:
            names = re.findall(r"^\s*PIN (\S*CLK)\s*$", handle.read(), re.M)
        if not names:
            raise ReportError(f"{path}: no clock pin in macro {cell}")
        pins[cell] = set(names)
    return pins


# ---------------------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------------------
def read_activity(path):
    activity = {}
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()

    # The annotation loop at the end of the file is Tcl, not data.
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(stripped)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{stripped[:100]}'")
        name = unescape(match.group("name"))
        try:
            rate = float(match.group("rate"))
            duty = float(match.group("duty"))
        except ValueError:
            raise ReportError(f"{path}:{number}: bad number in '{stripped[:100]}'") from None
        if rate < 0 or not 0 <= duty <= 1:
            raise ReportError(f"{path}:{number}: value out of range in '{stripped[:100]}'")
        if name in activity:
            raise ReportError(f"{path}:{number}: {name} given twice")
        activity[name] = (rate, duty)
    if not activity:
        raise ReportError(f"{path}: no activity lines")
    return activity


def read_power(path):
    power = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise ReportError(f"{path}: no instance or total_w column")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[name_column]] = float(fields[total_column])
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'") from None
    return power


# ---------------------------------------------------------------------------
# Clock trace
# ---------------------------------------------------------------------------
class Node:
    def __init__(self, name, kind, gate):
        self.name = name
        self.kind = kind
        self.gate = gate
        self.children = []
        self.registers = []
        self.macro_pins = []


def trace(port, cells, net_pins, pin_net, port_net, macro_pins):
    root = Node(port, "port", None)
    nodes = {}
    order = [root]
    others = []
    queue = [(root, port_net[port], None)]
    while queue:
        parent, net, driver = queue.pop()
        for instance, pin in net_pins.get(net, []):
            if (instance, pin) == driver:
                continue
            cell = cells.get(instance)
            if cell is None:
                raise ReportError(f"net {net} reaches {instance}, which is not a component")
            if BUFFER.match(cell) and pin == "A":
                kind = "buffer"
            elif INVERTER.match(cell) and pin == "A":
                kind = "inverter"
            elif GATE.match(cell) and pin == "CLK":
                kind = "gate"
            elif GATE.match(cell):
                others.append(f"{instance}/{pin}")
                continue
            elif cell in macro_pins:
                if pin in macro_pins[cell]:
                    parent.macro_pins.append(f"{instance}/{pin}")
                else:
                    others.append(f"{instance}/{pin}")
                continue
            elif pin == "CLK" or (LATCH.match(cell) and pin in ("GATE", "GATE_N")):
                parent.registers.append(instance)
                continue
            else:
                others.append(f"{instance}/{pin}")
                continue

            if instance in nodes:
                raise ReportError(f"{instance} is reached twice from clock {port}")
            gate = parent if parent.kind == "gate" else parent.gate
            node = Node(instance, kind, gate)
            nodes[instance] = node
            parent.children.append(node)
            order.append(node)
            output = (instance, OUTPUT_PIN[kind])
            if output in pin_net:
                queue.append((node, pin_net[output], output))

    # Sums below each node
    for node in reversed(order):
        node.all_registers = list(node.registers)
        node.all_macro_pins = list(node.macro_pins)
        node.tree_below = 0
        for child in node.children:
            node.all_registers += child.all_registers
            node.all_macro_pins += child.all_macro_pins
            node.tree_below += child.tree_below + (child.kind != "gate")
        node.units = {unit_of(r) for r in node.all_registers}
        node.units |= {unit_of(p.split("/")[0]) for p in node.all_macro_pins}
    return root, order[1:], others


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header, ["-" * w for w in widths]] + rows:
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]))
        lines.append("  ".join(cells).rstrip())
    return lines


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def read_clocks(path):
    """Frequency in Hz of each clock port, from the level's design file."""
    try:
        with open(path, encoding="utf-8") as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read the design file {path}: {error}") from None
    periods = {}
    for clock in design.get("clocks", []):
        if isinstance(clock, dict) and "port" in clock and "period_ns" in clock:
            periods[clock["port"]] = clock["period_ns"]
    clocks = {}
    for port in CLOCK_PORTS:
        period = periods.get(port)
        if not isinstance(period, (int, float)) or isinstance(period, bool) or period <= 0:
            raise ReportError(f"{path}: no period for clock port {port}")
        clocks[port] = 1e9 / period
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Clock gating from a routed layout and its activity.")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout (DEF)")
    parser.add_argument("--activity", required=True, help="activity of the workload run (Tcl)")
    parser.add_argument("--design", required=True, help="the level's design file, for its clock periods")
    parser.add_argument("--power", help="power by instance (TSV)")
    parser.add_argument("--out", help="also write the report to this file")
    default_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    parser.add_argument("--sram-lef", default=default_lef, help="folder of the SRAM LEF files")
    args = parser.parse_args()

    clocks = read_clocks(args.design)
    cells, net_pins, pin_net, port_net = read_def(args.layout)
    macro_pins = macro_clock_pins(cells, args.sram_lef)
    activity = read_activity(args.activity)
    power = read_power(args.power) if args.power else None

    # Clock ports
    errors = []
    for port in clocks:
        if port not in port_net:
            errors.append(f"clock port {port} is not in the layout")
        if port not in activity:
            errors.append(f"clock port {port} has no activity")
    if errors:
        raise ReportError("\n".join(errors))

    # The simulated frequency is used for rates per cycle, once it agrees
    # with the nominal one.
    frequency = {}
    for port, nominal in clocks.items():
        frequency[port] = activity[port][0] / 2
        if abs(frequency[port] / nominal - 1) > FREQUENCY_TOLERANCE:
            errors.append(f"clock port {port} toggles at {frequency[port] / 1e6:.3f} MHz in the "
                          f"activity, not {nominal / 1e6:.3f} MHz")
    if errors:
        raise ReportError("\n".join(errors))

    # Trace each clock
    traces = {}
    clock_of = {}
    for port in clocks:
        root, nodes, others = trace(port, cells, net_pins, pin_net, port_net, macro_pins)
        if not root.all_registers:
            errors.append(f"clock {port} reaches no register")
        traces[port] = (root, nodes, others)
        for node in nodes:
            if node.name in clock_of:
                errors.append(f"{node.name} is on both {clock_of[node.name]} and {port}")
            clock_of[node.name] = port

    # Gates and their activity
    gates = []
    for port, (root, nodes, others) in traces.items():
        gates += [node for node in nodes if node.kind == "gate"]
    traced = {gate.name for gate in gates}
    for instance, cell in sorted(cells.items()):
        if GATE.match(cell) and instance not in traced:
            errors.append(f"gate {instance} is on no clock tree")
    for gate in gates:
        if not gate.all_registers and not gate.all_macro_pins:
            errors.append(f"gate {gate.name} drives no clock sink")
        for pin in ("GATE", "GCLK"):
            if f"{gate.name}.{pin}" not in activity:
                errors.append(f"gate {gate.name} has no activity on {pin}")
    if errors:
        raise ReportError("\n".join(errors))
    gates.sort(key=lambda node: (unit_of(node.name), natural_key(node.name)))

    # Power lookup
    if power is not None:
        needed = set()
        for root, nodes, others in traces.values():
            needed |= set(root.all_registers) | {node.name for node in nodes}
        missing = sorted((name for name in needed if name not in power), key=natural_key)
        if missing:
            raise ReportError("\n".join([f"{name} is not in the power file" for name in missing[:20]]
                                        + ([f"and {len(missing) - 20} more"] if len(missing) > 20 else [])))

    def total_power(instances):
        return sum(power[name] for name in instances)

    lines = [f"Clock gating of {args.layout}", f"Activity from {args.activity}", ""]

    # Per-clock summary
    header = ["clock", "MHz", "buffers", "gates", "registers", "spare", "gated", "macro pins", "other"]
    if power is not None:
        header.append("tree mW")
    rows = []
    for port, (root, nodes, others) in traces.items():
        registers = root.all_registers
        row = [port, f"{frequency[port] / 1e6:.3f}",
               sum(node.kind != "gate" for node in nodes),
               sum(node.kind == "gate" for node in nodes),
               len(registers),
               sum(name.startswith("spare_") for name in registers),
               sum(len(node.all_registers) for node in nodes
                   if node.kind == "gate" and node.gate is None),
               len(root.all_macro_pins), len(others)]
        if power is not None:
            row.append(milliwatts(total_power([node.name for node in nodes])))
        rows.append(row)
    lines += ["Clocks"] + table(header, rows)
    lines += ["Registers include spare cells. Gated registers sit behind at least one gate.", ""]

    # Per-unit summary
    units = defaultdict(lambda: {"gates": 0, "gated": 0, "free": 0, "fanout": 0, "weighted": 0.0,
                                 "registers": [], "tree": [], "clocks": set()})
    for port, (root, nodes, others) in traces.items():
        for node in [root] + nodes:
            for register in node.registers:
                entry = units[unit_of(register)]
                entry["registers"].append(register)
                entry["clocks"].add(port)
                entry["gated" if node.gate or node.kind == "gate" else "free"] += 1
            if node is not root and len(node.units) == 1:
                units[next(iter(node.units))]["tree"].append(node.name)
    for gate in gates:
        entry = units[unit_of(gate.name)]
        entry["gates"] += 1
        entry["fanout"] += len(gate.all_registers)
        entry["weighted"] += activity[f"{gate.name}.GATE"][1] * len(gate.all_registers)

    header = ["unit", "clocks", "gates", "gated", "free", "enable duty"]
    if power is not None:
        header += ["registers mW", "tree mW"]
    rows = []
    for unit in sorted(units, key=natural_key):
        entry = units[unit]
        duty = f"{entry['weighted'] / entry['fanout']:.4f}" if entry["fanout"] else "-"
        row = [unit, ",".join(sorted(entry["clocks"])) or "-", entry["gates"],
               entry["gated"], entry["free"], duty]
        if power is not None:
            row += [milliwatts(total_power(entry["registers"])),
                    milliwatts(total_power(entry["tree"])) if entry["tree"] else "-"]
        rows.append(row)
    if power is not None:
        attributed = {name for entry in units.values() for name in entry["tree"]}
        shared = total_power([node.name for root, nodes, others in traces.values()
                              for node in nodes if node.name not in attributed])
        rows.append(["shared tree", "", "", "", "", "", "", milliwatts(shared)])
    lines += ["Units"] + table(header, rows)
    lines += ["Enable duty is weighted by the register fan-out of each gate.",
              "A tree cell counts for a unit when every sink below it is in that unit.", ""]

    # Per-gate table
    header = ["gate", "clock", "registers", "buffers", "enable duty", "enable/cycle", "GCLK/cycle"]
    rows = []
    for gate in gates:
        port = clock_of[gate.name]
        enable_rate, enable_duty = activity[f"{gate.name}.GATE"]
        gclk_rate = activity[f"{gate.name}.GCLK"][0]
        rows.append([gate.name, port, len(gate.all_registers), gate.tree_below,
                     f"{enable_duty:.4f}", f"{enable_rate / frequency[port]:.4f}",
                     f"{gclk_rate / frequency[port]:.4f}"])
    lines += ["Gates"] + (table(header, rows) if rows else ["none"])
    lines += ["Rates are toggles per cycle of the gate's clock."]

    # Loads that are neither tree cells nor clock pins
    for port, (root, nodes, others) in traces.items():
        if others:
            lines += ["", f"Other loads on {port}"] + [f"  {name}" for name in sorted(others)]

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(report)


if __name__ == "__main__":
    try:
        main()
    except (ReportError, DefError, OSError) as error:
        for line in str(error).splitlines():
            print(f"gating_report: error: {line}", file=sys.stderr)
        sys.exit(1)
