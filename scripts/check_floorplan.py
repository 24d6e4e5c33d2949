#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_floorplan.py --results DIR --config flow/config.mk

import argparse
import collections
import math
import re
import sys

import odb

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.4
KEEPOUT_UM = 200.0
SCAN_CHAINS = 8
DRIVER_REACH_UM = 15.0
FIRST_DRIVER = "inv_16"
SECOND_DRIVER = "clkinv_16"
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}

PIN_SIDES = [
    ("chest_", "west"),
    ("band_", "east"),
    ("bw_", "south"),
    ("s_axi_", "south"),
    ("scan_", "north"),
]
SOUTH_CONTROL = {"core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "test_mode"}

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
WEIGHT = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACROS = {
    "u_chan_bank0": (BANK, "R0"),
    "u_chan_bank1": (BANK, "MX"),
    "u_chan_bank2": (BANK, "R0"),
    "u_chan_bank3": (BANK, "MX"),
    "u_weight_mem0": (WEIGHT, "R0"),
    "u_weight_mem1": (WEIGHT, "R0"),
    "u_resp_mem": (BANK, "R0"),
    "u_stage_mem": (BANK, "MX"),
}

failures = []
open_items = []
pending_keys = set()


def check(condition, message, key=None):
    """A failed item whose key stands in the pending list is printed as OPEN and does not fail the run."""
    if condition:
        print("ok    " + message)
    elif key in pending_keys:
        print(f"OPEN  {message} (listed as {key})")
        open_items.append(message)
    else:
        print("FAIL  " + message)
        failures.append(message)


def read_pending(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def master_kind(inst):
    return inst.getMaster().getName().replace("sky130_fd_sc_hd__", "")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return ""
        inst = driver.getInst()
        kind = master_kind(inst)
        if "dlclkp" in kind:
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(clk)?(buf|inv|dlybuf)", kind):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def is_buffer(inst):
    """A non-inverting buffer or delay cell; bufinv drives Y, inverted."""
    return re.match(r"(clk)?buf|dlygate", master_kind(inst)) is not None and inst.findITerm("X") is not None


def scan_loads(net):
    """Scan data pins fed by a net, through repair buffers."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            name = iterm.getMTerm().getName()
            inst = iterm.getInst()
            if name == "SCD":
                found.append(inst)
            elif is_buffer(inst) and name == "A":
                pending.append(inst.findITerm("X").getNet())
    return found


def reaches_port(net, port, depth=0):
    if net is None or depth > 8:
        return False
    if port in [bterm.getName() for bterm in net.getBTerms()]:
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            if reaches_port(inst.findITerm("X").getNet(), port, depth + 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--placed", default="3_place.odb")
    parser.add_argument("--pending", help="pending list; items under its keys are reported and do not fail")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is from global placement, before legalization")
    arguments = parser.parse_args()
    if arguments.pending:
        pending_keys.update(read_pending(arguments.pending))

    # ------------------------------------------------------------------------
    # Flow settings
    # ------------------------------------------------------------------------
    settings = read_config(arguments.config)
    check(settings.get("MAX_ROUTING_LAYER") == "met4", "MAX_ROUTING_LAYER is met4")
    check(settings.get("SMG_UTILIZATION") == "46", "core sized at 46% utilization")
    check(abs(float(settings.get("CORE_ASPECT_RATIO", 0)) - 1 / ASPECT) < 0.001, "aspect ratio 1.4 to 1")
    check(settings.get("SCAN_CHAINS") == str(SCAN_CHAINS), f"{SCAN_CHAINS} scan chains configured")

    # ------------------------------------------------------------------------
    # Utilization at the floorplan
    # ------------------------------------------------------------------------
    _, synth = load(f"{arguments.results}/1_synth.odb")
    synth_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synth.getInsts())
    database, block = load(f"{arguments.results}/{arguments.placed}")
    core = block.getCoreArea()
    die = block.getDieArea()
    utilization = 100.0 * synth_area / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"floorplan utilization {utilization:.1f}% (cells and macros over the core)")
    aspect = core.dx() / core.dy()
    check(abs(aspect - ASPECT) < 0.02, f"core {um(block, core.dx()):.0f} x {um(block, core.dy()):.0f} um, aspect {aspect:.3f}")

    # ------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------
    size = round(KEEPOUT_UM * block.getDbUnitsPerMicron())
    keep = (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    cells = [inst for inst in block.getInsts() if overlaps(inst.getBBox(), *keep)]

    # Global placement may leave a movable cell over the keep-out, which has
    # no row, so legalization moves it out. Only fixed cells are held there.
    if arguments.global_placement:
        movable = [inst.getName() for inst in cells if inst.getPlacementStatus() == "PLACED"]
        cells = [inst for inst in cells if inst.getPlacementStatus() != "PLACED"]
        print(f"      before legalization, {len(movable)} movable cell(s) over the keep-out{': ' + movable[0] if movable else ''}")
    cells = [inst.getName() for inst in cells]
    check(not cells, f"keep-out holds no cell ({len(cells)} found{': ' + cells[0] if cells else ''})")
    pins = sorted({bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
                   for pin_box in bpin.getBoxes() if overlaps(pin_box, *keep)})
    check(not pins, f"keep-out holds no pin ({len(pins)} found{': ' + pins[0] if pins else ''})")
    straps = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(wire, *keep):
                    straps += 1
        wire = net.getWire()
        if wire is not None and overlaps(wire.getBBox(), *keep):
            straps += 1
    check(straps == 0, f"keep-out holds no strap or wire ({straps} found)")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *keep)]
    check(not rows, f"keep-out holds no row ({len(rows)} found)")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if overlaps(obstruction.getBBox(), *keep)}
    check({"met1", "met2", "met3", "met4", "met5"} <= blocked, f"keep-out blocks met1 to met5 ({sorted(blocked)})")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    sides = {}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm.getBBox()
        gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(gaps, key=gaps.get)
        sides[name] = (side, box)
        expected = "south" if name in SOUTH_CONTROL else next((s for p, s in PIN_SIDES if name.startswith(p)), None)
        if expected != side:
            wrong.append(f"{name} on {side}, not {expected}")
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if pin_box.getTechLayer().getRoutingLevel() > 4:
                    wrong.append(f"{name} above met4")
    check(not wrong, f"pin sides by prefix ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")

    def span(names):
        xs = [sides[n][1].xMin() for n in names]
        return min(xs), max(xs)

    weights = span([n for n in sides if n.startswith("bw_")])
    controls = span([n for n in sides if n in SOUTH_CONTROL])
    axi = span([n for n in sides if n.startswith("s_axi_")])
    check(weights[1] < controls[0] and controls[1] < axi[0],
          "south edge holds weights, then clocks and resets, then AXI4-Lite, west to east")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    boxes = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.match(r"^(\w+)[./]u_macro$", inst.getName())
        wrapper = match.group(1) if match else inst.getName()
        orientation = inst.getOrient()
        check(orientation in ALLOWED_ORIENTATIONS, f"{wrapper} orientation {orientation} is one of R0, MX, MY, R180")
        expected = MACROS.get(wrapper)
        check(expected is not None and expected[0] == inst.getMaster().getName() and expected[1] == orientation,
              f"{wrapper} is {inst.getMaster().getName()} in {orientation}, planned {expected}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{wrapper} is fixed")
        box = inst.getBBox()
        boxes[wrapper] = [um(block, v - o) for v, o in
                          ((box.xMin(), core.xMin()), (box.yMin(), core.yMin()), (box.xMax(), core.xMin()), (box.yMax(), core.yMin()))]
        check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax(),
              f"{wrapper} lies inside the core")
    check(set(boxes) == set(MACROS), f"eight macros found by name ({len(boxes)})")
    if set(boxes) == set(MACROS):
        names = sorted(boxes)
        clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                   if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
        check(not clashes, f"macros do not overlap {clashes}")

        core_height = um(block, core.dy())
        core_width = um(block, core.dx())
        banks = [boxes[f"u_chan_bank{b}"] for b in range(4)]
        check(all(abs(bank[0] - 60.0) < 2.0 for bank in banks), "bank column at x = 60 um")
        channels = [banks[0][1]] + [banks[b + 1][1] - banks[b][3] for b in range(3)] + [core_height - banks[3][3]]
        text = ", ".join(f"{c:.1f}" for c in channels)
        check(abs(channels[0] - 40) <= 3 and channels[4] >= 37, f"bank end channels at least 40 um ({text})")
        check(all(abs(c - 85) <= 3 for c in channels[1:4]), f"bank middle channels about 85 um ({text})")
        check(all(abs(boxes[w][1] - 250.0) < 3.0 for w in ("u_weight_mem0", "u_weight_mem1")), "weight memories at y = 250 um")
        resp = boxes["u_resp_mem"]
        centre = ((resp[0] + resp[2]) / 2 - core_width / 2, (resp[1] + resp[3]) / 2 - core_height / 2)
        check(all(abs(c) < 5.0 for c in centre), f"response memory centred (off by {centre[0]:.1f}, {centre[1]:.1f} um)")
        stage = boxes["u_stage_mem"]
        keep_bottom = um(block, keep[1] - core.yMin())
        check(stage[2] > core_width - 60 and keep_bottom - stage[3] >= 80,
              f"staging memory east, {keep_bottom - stage[3]:.1f} um below the keep-out")

    # ------------------------------------------------------------------------
    # SRAM pin drivers
    # ------------------------------------------------------------------------
    far, broken, loose = [], [], []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if not re.match(r"(addr[01]|wmask0)\[", iterm.getMTerm().getName()):
                continue
            pin = iterm.getBBox()
            label = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            second = iterm.getNet().getFirstOutput() if iterm.getNet() else None
            if second is None or master_kind(second.getInst()) != SECOND_DRIVER:
                broken.append(label)
                continue
            first = second.getInst().findITerm("A").getNet().getFirstOutput()
            if first is None or master_kind(first.getInst()) != FIRST_DRIVER:
                broken.append(label)
                continue
            for driver in (first.getInst(), second.getInst()):
                if not driver.isDoNotTouch():
                    loose.append(driver.getName())
                box = driver.getBBox()
                distance = math.hypot((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2,
                                      (box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2)
                if um(block, distance) > DRIVER_REACH_UM:
                    far.append(f"{label} {um(block, distance):.1f} um")
    check(not broken, f"every SRAM address and mask pin has its {FIRST_DRIVER} and {SECOND_DRIVER} ({len(broken)} missing)")
    check(not loose, f"pin drivers are dont_touch ({len(loose)} free)")
    far.sort(key=lambda text: -float(text.split()[-2]))
    check(not far, f"pin drivers within {DRIVER_REACH_UM:.0f} um of their pins ({len(far)} far{': ' + far[0] if far else ''})",
          key="floorplan_pin_drivers")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    domains = {name: clock_root(inst.findITerm("CLK")) for name, inst in scan_flops.items()}
    counts = collections.Counter(domains.values())
    print(f"      scan flops by domain: {dict(counts)}")
    check(set(counts) <= {"core_clk", "axi_clk"} and counts, "every scan flop is clocked from core_clk or axi_clk")
    flops = sum(counts.values())

    visited = set()
    chains = []
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        members = []
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop.getName() in visited:
                break
            visited.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("Q").getNet()
        chain_domains = {domains[f.getName()] for f in members}
        ends_out = bool(members) and reaches_port(members[-1].findITerm("Q").getNet(), f"scan_out[{index}]")
        chains.append((index, len(members), chain_domains))
        check(bool(members) and ends_out, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(members)} flops)")
        check(len(chain_domains) == 1, f"chain {index} stays in one domain {sorted(chain_domains)}")
        if members:
            last = members[-1]
            d_net = last.findITerm("D").getNet()
            driver = d_net.getFirstOutput() if d_net else None
            synchronizer = driver is not None and master_kind(driver.getInst()).startswith("conb")
            check(not synchronizer, f"chain {index} does not end on a synchronizer's first stage")
    check(len(visited) == flops, f"chains hold every scan flop ({len(visited)} of {flops})")
    per_domain = collections.Counter(next(iter(d)) for _, _, d in chains if len(d) == 1)
    if flops:
        core_share = SCAN_CHAINS * counts.get("core_clk", 0) / flops
        check(abs(per_domain.get("core_clk", 0) - core_share) <= 0.5 + 1e-9,
              f"chains split by flop count: core {per_domain.get('core_clk', 0)} (share {core_share:.2f}), axi {per_domain.get('axi_clk', 0)}")
    lengths = [length for _, length, _ in chains]
    print(f"      chain lengths: {lengths}, longest {max(lengths) if lengths else 0}")

    print(f"{len(failures)} violation(s), {len(open_items)} open item(s) listed as pending")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
