#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chains traced back through a netlist
# ----------------------------------------------------------------------------
"""Trace each scan_out port back to its scan_in port through a flat netlist.

Usage: scan_chains.py NETLIST.v LENGTHS.svh

Writes one line per chain for the shift bench: its length in flops and
whether the path inverts. A chain that cannot be traced gets length 0, and
the reason is printed.
"""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM"}
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


def parse(path):
    """Map every net to its driver: ('cell', type, pins, pin) or ('assign', source)."""
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            drivers[match.group(1)] = ("assign", match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell = match.group(1)
        pins = {name: net for name, net in PIN.findall(match.group(3)) if net}
        for name, net in pins.items():
            if name in OUTPUT_PINS or re.fullmatch(r"dout\d", name):
                drivers[net] = ("cell", cell, pins, name)
    return drivers


def trace(drivers, chain):
    """Return (length, inverted) of one chain, or raise ValueError."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    length = 0
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        if net.startswith("scan_in["):
            raise ValueError(f"reaches {net} after {length} flops")
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver after {length} flops")
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, cell, pins, pin = driver
        if "SCD" in pins and pin in ("Q", "Q_N"):
            length += 1
            inverted ^= pin == "Q_N"
            net = pins["SCD"]
        elif BUFFER.search(cell) and "A" in pins:
            net = pins["A"]
        elif INVERTER.search(cell) and "A" in pins:
            inverted = not inverted
            net = pins["A"]
        else:
            raise ValueError(f"net {net} is driven by {cell} pin {pin} after {length} flops")
    return length, inverted


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    drivers = parse(sys.argv[1])
    chains = sorted(int(bit) for bit in re.findall(r"^scan_out\[(\d+)\]$", "\n".join(drivers), re.M))
    if not chains:
        sys.exit("no driven scan_out port in the netlist")
    lines = []
    for chain in range(max(chains) + 1):
        try:
            length, inverted = trace(drivers, chain)
            print(f"chain {chain}: {length} flops{', inverted' if inverted else ''}")
        except ValueError as error:
            length, inverted = 0, False
            print(f"chain {chain}: not traced, {error}")
        lines.append(f"length[{chain}] = {length}; inverted[{chain}] = {int(inverted)};")
    with open(sys.argv[2], "w") as handle:
        handle.write(f"chains = {len(lines)};\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
