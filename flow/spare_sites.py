#!/usr/bin/env python3
"""Spare island centres from the globally placed logic.

Reads a table that flow/spares.tcl writes, with one line per logic cell (x
and y of its centre in um, the unit and register of a flop, such as
u_command.reply_value, or '-', and the clock of a flop or '-') and one line
per bank macro. Writes one line per island: its name, centre (x y in um) and
why it stands there.

Islands are chosen in three steps:

1. Islands where late changes are likely, each at the register centroid of a
   unit (sequencer, command decoder, readout, the two merges) or of the reply
   register, which ends the register read path, one where the lanes'
   registers meet each bank's pin edge, and one at the rd_clk registers,
   which gets the spare flop of that clock. A unit that placement has split
   into two groups far apart gets an island at each.
2. Islands where the logic is dense: enough free islands that no island
   serves more than CELLS_PER_ISLAND logic cells, moved by a few rounds of
   k-medians (Manhattan distance) with the islands of step 1 held.
3. Reach: while a logic cell is farther than REACH_UM (straight line) from
   every island, an island is added at the median of the uncovered cells near it.

Each centre is moved to the logic cell nearest it before step 3, and each
island that step 3 adds is too, so that no island stands in a macro, its
halo or an empty channel.
"""

import math
import sys

import numpy as np

REACH_UM = 150.0
CELLS_PER_ISLAND = 700
ROUNDS = 12

LATE_UNITS = [
    ("sequencer", "u_sequencer"),
    ("command", "u_command"),
    ("read_path", "u_command.reply_value"),
    ("readout", "u_readout"),
    ("merge_0", "u_merge_0"),
    ("merge_1", "u_merge_1"),
]
# a unit whose registers form two groups this far apart gets an island at each
SPLIT_UM = 300.0
# a lane register this close to a bank's box belongs to that bank's edge
BANK_EDGE_UM = 60.0


def read_table(path):
    cells, banks = [], []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell":
                cells.append((float(fields[1]), float(fields[2]), fields[3], fields[4]))
            elif fields[0] == "bank":
                banks.append((fields[1], *map(float, fields[2:6])))
            else:
                raise SystemExit(f"spare_sites: unread line '{line.strip()}'")
    if not cells or not banks:
        raise SystemExit("spare_sites: no logic cell or no bank in the table")
    return cells, banks


def manhattan(points, centres):
    """Manhattan distance of each point to each centre, points x centres."""
    return (np.abs(points[:, None, 0] - centres[None, :, 0])
            + np.abs(points[:, None, 1] - centres[None, :, 1]))


def euclid(points, centres):
    """Straight distance of each point to each centre, points x centres."""
    return np.hypot(points[:, None, 0] - centres[None, :, 0],
                    points[:, None, 1] - centres[None, :, 1])


def split_unit(points):
    """One centre for a unit's registers, or two where placement has split
    the unit into groups more than SPLIT_UM apart (ROUNDS rounds of
    2-medians from its two farthest registers)."""
    centre = np.median(points, axis=0)
    first = points[np.argmax(np.abs(points - centre).sum(axis=1))]
    second = points[np.argmax(np.abs(points - first).sum(axis=1))]
    pair = np.array([first, second])
    for _ in range(ROUNDS):
        nearest = manhattan(points, pair).argmin(axis=1)
        if not (nearest == 0).any() or not (nearest == 1).any():
            return [centre]
        pair = np.array([np.median(points[nearest == k], axis=0) for k in (0, 1)])
    if np.abs(pair[0] - pair[1]).sum() <= SPLIT_UM:
        return [centre]
    return list(pair)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: spare_sites.py TABLE ISLANDS")
    cells, banks = read_table(sys.argv[1])
    xy = np.array([(x, y) for x, y, _, _ in cells])
    units = np.array([unit for _, _, unit, _ in cells])
    clocks = np.array([clock for _, _, _, clock in cells])

    fixed = []   # (name, x, y, reason)

    # Step 1: where late changes are likely
    for name, unit in LATE_UNITS:
        mask = (units == unit) | np.char.startswith(units.astype(str), unit + ".")
        if not mask.any():
            raise SystemExit(f"spare_sites: no register of {unit}")
        centres = split_unit(xy[mask])
        for index, centre in enumerate(centres):
            label = name if len(centres) == 1 else f"{name}_{index}"
            fixed.append((label, *centre, f"registers of {unit}"))
    lanes = np.char.startswith(units.astype(str), "u_lane_")
    for bank, x0, y0, x1, y1 in banks:
        dx = np.maximum(np.maximum(x0 - xy[:, 0], xy[:, 0] - x1), 0)
        dy = np.maximum(np.maximum(y0 - xy[:, 1], xy[:, 1] - y1), 0)
        mask = lanes & (dx + dy <= BANK_EDGE_UM)
        if mask.any():
            centre = np.median(xy[mask], axis=0)
            fixed.append((f"lane_{bank}", *centre, f"lane registers at {bank}"))
    rd_mask = clocks == "rd_clk"
    if not rd_mask.any():
        raise SystemExit("spare_sites: no rd_clk register")
    fixed.append(("rd_clk", *np.median(xy[rd_mask], axis=0), "rd_clk registers"))

    # Step 2: density, k-medians with the fixed islands held
    total = max(len(fixed), math.ceil(len(xy) / CELLS_PER_ISLAND))
    centres = np.array([(x, y) for _, x, y, _ in fixed])
    while len(centres) < total:
        # farthest cell from the islands so far starts the next free island
        far = int(np.argmax(manhattan(xy, centres).min(axis=1)))
        centres = np.vstack([centres, xy[far]])
    held = len(fixed)
    for _ in range(ROUNDS):
        nearest = manhattan(xy, centres).argmin(axis=1)
        for index in range(held, len(centres)):
            mine = xy[nearest == index]
            if len(mine):
                centres[index] = np.median(mine, axis=0)
    names = [f[0] for f in fixed] + [f"dense_{i}" for i in range(len(centres) - held)]
    reasons = [f[3] for f in fixed] + ["logic density"] * (len(centres) - held)

    # every centre onto the logic cell nearest it
    centres = xy[manhattan(centres, xy).argmin(axis=1)]

    # Step 3: reach
    added = 0
    while True:
        distance = euclid(xy, centres).min(axis=1)
        far = int(np.argmax(distance))
        if distance[far] <= REACH_UM:
            break
        uncovered = xy[(distance > REACH_UM)
                       & (np.hypot(xy[:, 0] - xy[far, 0], xy[:, 1] - xy[far, 1]) <= REACH_UM)]
        centre = np.median(uncovered, axis=0)
        centre = xy[manhattan(centre[None, :], xy).argmin(axis=1)]
        centres = np.vstack([centres, centre])
        names.append(f"reach_{added}")
        reasons.append("cells out of reach")
        added += 1

    distance = euclid(xy, centres).min(axis=1)

    with open(sys.argv[2], "w") as out:
        out.write("# island x_um y_um reason, written by flow/spare_sites.py\n")
        for name, (x, y), reason in zip(names, centres, reasons):
            out.write(f"{name} {x:.2f} {y:.2f} {reason}\n")
    print(f"spare_sites: {len(centres)} islands ({held} where changes are likely, "
          f"{total - held} for density, {added} for reach) over {len(xy)} logic cells, "
          f"largest distance to an island {distance.max():.1f} um")


if __name__ == "__main__":
    main()
