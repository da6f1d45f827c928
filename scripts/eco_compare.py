#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_compare.py  Layout ECO changes against its patch list
# ---------------------------------------------------------------------------
import re
import sys
import time

from def_sections import DefError, section

PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()

    # Components
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"{path}: bad component '{statement[:80]}'")
        place = None
        for i in range(3, len(tokens)):
            if tokens[i - 1] == "+" and tokens[i] in PLACEMENTS:
                if tokens[i] == "UNPLACED":
                    place = ("UNPLACED",)
                elif i + 5 < len(tokens) and tokens[i + 1] == "(" and tokens[i + 4] == ")":
                    place = (tokens[i], tokens[i + 2], tokens[i + 3], tokens[i + 5])
                break
        if place is None:
            raise DefError(f"{path}: no placement for component {tokens[1]}")
        if tokens[1] in cells:
            raise DefError(f"{path}: component {tokens[1]} appears twice")
        cells[tokens[1]] = (tokens[2], place)

    # Nets
    # Statements are kept as text and taken apart only where the two layouts
    # differ, which keeps a 50 MB layout to a few seconds.
    # Supply nets are not read. They reach the cells by wildcard and their
    # wires are the power grid, which the ECO leaves alone.
    nets = {}
    for statement in section(text, "NETS", path):
        if not statement.startswith("- "):
            raise DefError(f"{path}: bad net '{statement[:80]}'")
        name = statement.split(None, 2)[1]
        if name in nets:
            raise DefError(f"{path}: net {name} appears twice")
        nets[name] = statement
    return cells, nets


def split_net(statement):
    tokens = statement.split()
    connections = []
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        if ")" not in tokens[i:]:
            raise DefError(f"unclosed connection in net {tokens[1]}")
        close = tokens.index(")", i)
        connections.append(" ".join(tokens[i + 1:close]))
        i = close + 1
    if i < len(tokens) and tokens[i] != "+":
        raise DefError(f"bad connection list in net {tokens[1]}")

    # Wires
    # Every wire and via is one piece, and pieces are compared as a sorted
    # list so that a change of order alone is not taken for a reroute.
    pieces = []
    piece = []
    for token in tokens[i:]:
        if token in ("+", "NEW") and piece:
            pieces.append(" ".join(piece))
            piece = []
        piece.append(token)
        if len(piece) == 2 and piece[0] == "+" and token in WIRINGS:
            pieces.append(" ".join(piece))
            piece = []
    if piece:
        pieces.append(" ".join(piece))
    return sorted(connections), sorted(pieces)


def read_patch(path):
    entries = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            sizes = {"added": 3, "removed": 3, "resized": 4, "net": 2, "pin": 3, "spare": 3}
            if sizes.get(fields[0]) != len(fields) or not all(fields):
                raise DefError(f"{path}:{number}: bad entry '{line}'")
            entries.append(fields)
    return entries


def master_of(cells, name):
    return cells[name][0] if name in cells else "absent"


def layers_of(pieces):
    """Routing and via layers of wire pieces, vias named by their cut."""
    layers = set()
    for piece in pieces:
        tokens = piece.split()
        for token in tokens:
            if re.match(r"^(Metal\d|TopMetal\d)$", token):
                layers.add(token)
            match = re.match(r"^(Via\d|TopVia\d)_", token)
            if match:
                layers.add(match.group(1))
    return layers


def connection_changes(before, after):
    """Instance pins whose net changed, as (instance, pin)."""
    changed = set(before or ()) ^ set(after or ())
    return {tuple(c.split()[:2]) for c in changed if len(c.split()) >= 2}


def compare(start_path, eco_path, patch_path, metal_only=False):
    start_cells, start_nets = read_def(start_path)
    eco_cells, eco_nets = read_def(eco_path)
    entries = read_patch(patch_path)
    passed = 0
    failures = []

    # Patch list
    # Names are compared as written, escapes included, because the patch list
    # is written from the same database as the DEF.
    added = {e[1]: e[2] for e in entries if e[0] == "added"}
    removed = {e[1]: e[2] for e in entries if e[0] == "removed"}
    resized = {e[1]: e[2:] for e in entries if e[0] == "resized"}
    listed_nets = {e[1] for e in entries if e[0] == "net"}
    listed_pins = {(e[1], e[2]) for e in entries if e[0] == "pin"}
    listed_spares = {e[1]: e[2] for e in entries if e[0] == "spare"}
    spares_reconnected = set()
    seen = set()
    for kind, name, *_ in entries:
        if (kind, name) in seen or (kind in ("added", "removed") and name in resized):
            failures.append(f"{name} is listed more than once")
        seen.add((kind, name))

    # Cells
    # A name that is both removed and added is a cell replaced under the same
    # name, as the filler insertion can do.
    figures = {label: [0, 0] for label in ("cells added", "cells removed", "cells resized",
                                           "cells moved", "nets rerouted", "nets reconnected")}
    for name in sorted(start_cells.keys() | eco_cells.keys()):
        before = start_cells.get(name)
        after = eco_cells.get(name)
        if before == after:
            continue
        listed = name in added or name in removed or name in resized
        unlisted = int(not listed)
        if before is None:
            figures["cells added"][unlisted] += 1
        elif after is None:
            figures["cells removed"][unlisted] += 1
        elif name in added and name in removed:
            figures["cells added"][unlisted] += 1
            figures["cells removed"][unlisted] += 1
        else:
            if before[0] != after[0]:
                figures["cells resized"][unlisted] += 1
            if before[1] != after[1]:
                figures["cells moved"][unlisted] += 1

        if metal_only:
            failures.append(f"metal-only change, but cell {name} differs: "
                            f"{' '.join(map(str, before or ('absent',)))} -> {' '.join(map(str, after or ('absent',)))}")
            continue
        if listed:
            continue
        if before is None:
            failures.append(f"added {name} {after[0]} not listed")
        elif after is None:
            failures.append(f"removed {name} {before[0]} not listed")
        else:
            if before[0] != after[0]:
                failures.append(f"resized {name} {before[0]} -> {after[0]} not listed")
            if before[1] != after[1]:
                failures.append(f"moved {name} {' '.join(before[1])} -> {' '.join(after[1])} not listed")

    # Listed cells
    if metal_only and (added or removed or resized):
        failures.append("metal-only change, but the patch list adds, removes or resizes cells")
    for name, master in added.items():
        was, now = master_of(start_cells, name), master_of(eco_cells, name)
        if now == master and (was == "absent" or was == removed.get(name)):
            passed += 1
        else:
            failures.append(f"added {name} {master} does not match: start {was}, eco {now}")
    for name, master in removed.items():
        was, now = master_of(start_cells, name), master_of(eco_cells, name)
        if was == master and (now == "absent" or name in added):
            passed += 1
        else:
            failures.append(f"removed {name} {master} does not match: start {was}, eco {now}")
    for name, (old, new) in resized.items():
        was, now = master_of(start_cells, name), master_of(eco_cells, name)
        if was == old and now == new:
            passed += 1
        else:
            failures.append(f"resized {name} {old} -> {new} does not match: start {was}, eco {now}")

    # Nets
    # A metal-only change may reconnect spare cells' pins and the pins that
    # its patch list names, and reroute only listed nets.
    wires_only = []
    masks = set()
    for name in sorted(start_nets.keys() | eco_nets.keys()):
        before = start_nets.get(name)
        after = eco_nets.get(name)
        reconnected = rerouted = False
        if before != after:
            before_connections, before_wires = split_net(before) if before else (None, None)
            after_connections, after_wires = split_net(after) if after else (None, None)
            reconnected = before_connections != after_connections
            rerouted = reconnected or before_wires != after_wires
            if before_wires != after_wires:
                masks |= layers_of(set(before_wires or ()) ^ set(after_wires or ()))
            if metal_only and reconnected:
                for inst, pin in sorted(connection_changes(before_connections, after_connections)):
                    if inst.startswith("spare_"):
                        spares_reconnected.add(inst)
                    elif (inst, pin) not in listed_pins:
                        failures.append(f"pin {inst} {pin} of net {name} reconnected, "
                                        f"neither a spare's nor listed")

        listed = name in listed_nets
        if listed and reconnected:
            passed += 1
        elif listed:
            failures.append(f"net {name} does not match: connections unchanged")
        elif reconnected:
            failures.append(f"net {name} connections changed, not listed")
        elif rerouted:
            wires_only.append(name)
            if metal_only:
                failures.append(f"net {name} wires moved, not listed")
        if rerouted:
            figures["nets rerouted"][int(not listed)] += 1
        if reconnected:
            figures["nets reconnected"][int(not listed)] += 1
    for name in sorted(listed_nets - start_nets.keys() - eco_nets.keys()):
        failures.append(f"net {name} does not match: in neither layout")

    # Spares used
    # Each spare whose pins changed must be listed with its master, and each
    # listed one must have changed.
    if metal_only:
        for name in sorted(spares_reconnected | listed_spares.keys()):
            master = master_of(eco_cells, name)
            if name not in listed_spares:
                failures.append(f"spare {name} reconnected, not listed")
            elif name not in spares_reconnected:
                failures.append(f"spare {name} listed, but none of its pins changed")
            elif master != listed_spares[name]:
                failures.append(f"spare {name} is {master}, listed as {listed_spares[name]}")
            else:
                passed += 1
        figures["spares used"] = [len(listed_spares), len(spares_reconnected - listed_spares.keys())]

    # Report
    print(f"eco_compare: start {start_path}  {len(start_cells)} cells  {len(start_nets)} nets")
    print(f"eco_compare: eco   {eco_path}  {len(eco_cells)} cells  {len(eco_nets)} nets")
    print(f"eco_compare: {'':18}{'listed':>8}{'unlisted':>10}")
    for label, (listed, unlisted) in figures.items():
        print(f"eco_compare: {label:18}{listed:>8}{unlisted:>10}")
    for name in wires_only:
        print(f"eco_compare: wires moved, not listed  {name}")
    print(f"eco_compare: layers with changed wires or vias  {' '.join(sorted(masks)) or 'none'}")
    for line in failures:
        print(f"eco_compare: FAIL {line}")
    return passed, len(failures)


arguments = sys.argv[1:]
metal_only = "--metal-only" in arguments
if metal_only:
    arguments.remove("--metal-only")
if len(arguments) != 3:
    sys.exit("usage: eco_compare.py [--metal-only] START.def ECO.def PATCH_LIST")

began = time.time()
try:
    passed, failed = compare(*arguments, metal_only=metal_only)
except (OSError, UnicodeDecodeError, DefError) as error:
    print(f"eco_compare: ERROR {error}")
    sys.exit(2)
print(f"eco_compare: runtime {time.time() - began:.1f} s")
print(f"eco_compare: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
