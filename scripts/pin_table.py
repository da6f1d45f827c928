#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_table.py  Pin order table for the hand-off documents
# ---------------------------------------------------------------------------
import csv
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_table.py PIN_ORDER_CSV OUTPUT_RST")

with open(sys.argv[1]) as table:
    pins = list(csv.DictReader(table))
if not pins:
    sys.exit("pin_table.py: no pins in " + sys.argv[1])

# Order along each edge
# South and north run west to east, west and east run south to north.
edges = ["south", "north", "west", "east"]
along = {"south": "x_um", "north": "x_um", "west": "y_um", "east": "y_um"}

lines = [
    ".. ---------------------------------------------------------------------------",
    ".. pin_order.rst  Pin order of stonechat_hpu, generated",
    ".. ---------------------------------------------------------------------------",
    "",
    ".. This file is written by scripts/pin_table.py from the placed design.",
    "",
    "============================",
    "STONECHAT-HPU Pin Order",
    "============================",
    "",
    "The pins of stonechat_hpu are listed below by edge, in order along it.",
    "South and north pins run from west to east, west and east pins from",
    "south to north. Positions are pin centres in um from the die's lower left",
    "corner. Both revisions keep this order.",
    "",
]
for number, edge in enumerate(edges, start=1):
    rows = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: float(pin[along[edge]]))
    if not rows:
        continue
    title = f"{number}. {edge.capitalize()} Edge"
    lines += [title, "=" * len(title), "", f"The {edge} edge holds {len(rows)} pins.", ""]
    width = max(len(pin["port"]) for pin in rows)
    rule = f"{'=' * 5}  {'=' * width}  {'=' * 7}  {'=' * 9}  {'=' * 9}"
    lines += [rule, f"{'Order':5}  {'Port':{width}}  {'Layer':7}  {'x um':>9}  {'y um':>9}", rule]
    for order, pin in enumerate(rows, start=1):
        lines.append(f"{order:<5}  {pin['port']:{width}}  {pin['layer']:7}  {float(pin['x_um']):9.3f}  {float(pin['y_um']):9.3f}")
    lines += [rule, ""]

with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines))
