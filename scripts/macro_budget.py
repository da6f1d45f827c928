#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# macro_budget.py  Macro timing from the kit's Liberty, and the clock lead
# ---------------------------------------------------------------------------
# Reads both macros' Liberty at the slow and fast corners and prints, for each
# pin group, the setup and hold requirement against the macro clock and the
# clock-to-DOUT delay, at the slews and load given below. From those and a
# clk period it derives the window of the macro clock lead: how far ahead of
# the registers the macros may be clocked. The Design Specification's timing
# budgets (Section 3.1) quote this script's output. With --window it prints
# only the window at one period, which the clock tree stage holds each
# macro's lead to.
#
#   macro_budget.py PERIOD_NS [PERIOD_NS ...]
#   macro_budget.py --window PERIOD_NS

import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
MACROS = {"bank": "RM_IHPSG13_2P_512x32_c2_bm_bist", "list": "RM_IHPSG13_1P_256x64_c2_bm_bist"}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}

# Slews and load at which the tables are read: the macro clock tree's slew
# (about 0.1 ns), a data slew of 0.19 ns at the macro pins, and one capture
# register with its wire on DOUT (10 fF). Derates and uncertainties are the
# constraints' (5%, 0.25 ns setup and 0.05 ns hold).
CLOCK_SLEW = 0.1072
DATA_SLEW = 0.1920
DOUT_LOAD = 0.0100
DERATE_LATE = 1.05
DERATE_EARLY = 0.95
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05

# Capture register (scan flop) setup at the slow corner and hold at the fast
# corner, read from the flow's timing reports of the read capture paths, and
# the buffer and wire between DOUT and it
CAPTURE_SETUP = 0.35
CAPTURE_HOLD = 0.05
DOUT_WIRE = 0.15


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table_value(block, kind, row_value, column_value):
    """Value of a two-index table KIND in BLOCK at the nearest indices."""
    match = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return None
    body = match.group(1)
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    if len(values) != len(index_1) * len(index_2):
        raise SystemExit(f"macro_budget: a {kind} table of {len(values)} values for "
                         f"{len(index_1)} x {len(index_2)} indices")
    row = min(range(len(index_1)), key=lambda i: abs(index_1[i] - row_value))
    column = min(range(len(index_2)), key=lambda i: abs(index_2[i] - column_value))
    return values[row * len(index_2) + column]


def braced_groups(pattern, text, flags=0):
    """(match, body) of every group whose opening PATTERN ends at its brace."""
    groups = []
    for match in re.finditer(pattern, text, flags):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    groups.append((match, text[match.end():position]))
                    break
    return groups


def pin_blocks(text):
    """(name, body) of every pin or bus group of the macro cell."""
    pattern = r"^\s*(pin|bus)\s*\(\s*\"?([A-Za-z_]+)(?:\[[^\]]*\])?\"?\s*\)\s*\{"
    return [(match.group(2), body) for match, body in braced_groups(pattern, text, re.M)]


def timing_groups(body):
    return [group for match, group in braced_groups(r"timing\s*\(\s*\)\s*\{", body)]


def read_macro(path):
    with open(path) as source:
        text = source.read()
    found = {}
    for name, body in pin_blocks(text):
        for group in timing_groups(body):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            if not kind:
                continue
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [table_value(group, edge, CLOCK_SLEW, DATA_SLEW)
                          for edge in ("rise_constraint", "fall_constraint")]
                values = [value for value in values if value is not None]
                key = (name, kind.split("_")[0])
                found[key] = max(values + [found.get(key, -1e9)])
            elif kind == "rising_edge":
                values = [table_value(group, edge, CLOCK_SLEW, DOUT_LOAD) for edge in ("cell_rise", "cell_fall")]
                values = [value for value in values if value is not None]
                found[(name, "delay_max")] = max(values)
                found[(name, "delay_min")] = min(values)
    if not found:
        raise SystemExit(f"macro_budget: no timing read from {path}")
    return found


def lead_window(tables, kind, corner, period):
    """Least and greatest lead of a macro kind's clock at one corner.

    The read capture's setup sets the least lead and its hold the greatest.
    The capture register's setup and hold and the wire to it are the figures
    of the corner that binds (setup slow, hold fast) and are used at both.
    """
    timing = tables[kind, corner]
    outputs = [name for name, what in timing if what == "delay_max"]
    dout_late = max(timing[name, "delay_max"] for name in outputs)
    dout_early = min(timing[name, "delay_min"] for name in outputs)
    least = dout_late * DERATE_LATE + DOUT_WIRE + CAPTURE_SETUP + SETUP_UNCERTAINTY - period
    greatest = dout_early * DERATE_EARLY - CAPTURE_HOLD - HOLD_UNCERTAINTY
    return least, greatest


def main():
    arguments = sys.argv[1:]
    window_only = arguments[:1] == ["--window"]
    if window_only:
        arguments = arguments[1:]
    if not arguments or (window_only and len(arguments) != 1):
        raise SystemExit("usage: macro_budget.py PERIOD_NS [PERIOD_NS ...] | --window PERIOD_NS")
    try:
        periods = [float(argument) for argument in arguments]
    except ValueError:
        raise SystemExit(f"macro_budget: a period of '{' '.join(arguments)}' is not a number of ns")
    tables = {}
    for kind, macro in MACROS.items():
        for corner, suffix in CORNERS.items():
            path = os.path.join(KIT, f"{macro}_{suffix}.lib")
            if not os.path.exists(path):
                raise SystemExit(f"macro_budget: cannot read {path}")
            tables[kind, corner] = read_macro(path)

    # Window of each macro master at each corner, read by the clock tree stage
    if window_only:
        period = periods[0]
        print(f"# macro clock lead window at clk {period:.3f} ns, written by scripts/macro_budget.py")
        print(f"# {'master':33} {'corner':6} {'least ns':>8} {'most ns':>8}")
        for kind, macro in MACROS.items():
            for corner in CORNERS:
                least, greatest = lead_window(tables, kind, corner, period)
                print(f"{macro:35} {corner:6} {least:8.3f} {greatest:8.3f}")
        return

    print(f"# clock slew {CLOCK_SLEW} ns, data slew {DATA_SLEW} ns, DOUT load {DOUT_LOAD * 1000:.0f} fF")
    print(f"{'macro':5} {'pin':9} {'setup slow':>10} {'hold slow':>10} {'setup fast':>10} {'hold fast':>10}")
    for kind in MACROS:
        slow, fast = tables[kind, "slow"], tables[kind, "fast"]
        pins = sorted({name for name, what in slow if what in ("setup", "hold")})
        for pin in pins:
            print(f"{kind:5} {pin:9} {slow.get((pin, 'setup'), float('nan')):10.3f} "
                  f"{slow.get((pin, 'hold'), float('nan')):10.3f} {fast.get((pin, 'setup'), float('nan')):10.3f} "
                  f"{fast.get((pin, 'hold'), float('nan')):10.3f}")
    print()
    print(f"{'macro':5} {'output':9} {'slow max':>10} {'slow min':>10} {'fast max':>10} {'fast min':>10}")
    for kind in MACROS:
        slow, fast = tables[kind, "slow"], tables[kind, "fast"]
        for pin in sorted({name for name, what in slow if what == "delay_max"}):
            print(f"{kind:5} {pin:9} {slow[pin, 'delay_max']:10.3f} {slow[pin, 'delay_min']:10.3f} "
                  f"{fast[pin, 'delay_max']:10.3f} {fast[pin, 'delay_min']:10.3f}")
    print()

    # Lead window: the read capture needs the lead at least
    #   DOUT x 1.05 + wire + capture setup + uncertainty - period
    # and keeps hold at the fast corner while the lead is at most
    #   DOUT(fast, min) x 0.95 - capture hold - hold uncertainty.
    # An input path of delay D keeps setup with a lead up to
    #   period - uncertainty - pin setup - D x 1.05,
    # and keeps hold, unpadded, with a lead of at least pin hold + hold uncertainty.
    print(f"{'period':>6} {'macro':5} {'lead min':>9} {'lead max':>9} {'input room':>10} "
          f"{'hold slow':>9} {'hold fast':>9}")
    for period in periods:
        for kind in MACROS:
            slow, fast = tables[kind, "slow"], tables[kind, "fast"]
            lead_min = lead_window(tables, kind, "slow", period)[0]
            lead_max = lead_window(tables, kind, "fast", period)[1]
            setups = [value for (name, what), value in slow.items() if what == "setup"]
            room = period - SETUP_UNCERTAINTY - max(setups)
            hold_slow = max(value for (name, what), value in slow.items() if what == "hold") + HOLD_UNCERTAINTY
            hold_fast = max(value for (name, what), value in fast.items() if what == "hold") + HOLD_UNCERTAINTY
            print(f"{period:6.3f} {kind:5} {lead_min:9.3f} {lead_max:9.3f} {room:10.3f} "
                  f"{hold_slow:9.3f} {hold_fast:9.3f}")


if __name__ == "__main__":
    main()
