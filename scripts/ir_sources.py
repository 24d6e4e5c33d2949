#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sources.py  IR feed points at the met5 strap ends
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/ir_sources.py DATABASE.odb
# Prints the [power] sources lines of signoff/smg.toml.

import sys

import odb

EDGE_UM = 1.0
MIN_LENGTH_FRACTION = 0.9


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ir_sources.py DATABASE.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    west = die.xMin() / dbu
    east = die.xMax() / dbu
    width = east - west

    # Straps that reach the west edge are fed there, and at the east edge too
    # where they reach it; the keep-out's band ends short of the east edge.
    points = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"no net {name}")
        points[name] = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "met5":
                    continue
                x0 = box.xMin() / dbu
                x1 = box.xMax() / dbu
                y = (box.yMin() + box.yMax()) / 2 / dbu
                if x0 > west + EDGE_UM or x1 - x0 < MIN_LENGTH_FRACTION * width:
                    continue
                points[name].append((round(west + EDGE_UM, 3), round(y, 3)))
                if x1 >= east - EDGE_UM:
                    points[name].append((round(east - EDGE_UM, 3), round(y, 3)))
        if not points[name]:
            sys.exit(f"no met5 strap of {name} reaches the west edge")

    print(f"# written by scripts/ir_sources.py from {sys.argv[1].split('/')[-2]}")
    for name, found in points.items():
        entries = ", ".join(f'["met5", {x}, {y}]' for x, y in sorted(found, key=lambda p: (p[1], p[0])))
        print(f"sources.{name} = [{entries}]")


main()
