#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_slew_table.py  SRAM address and mask pin slew from Liberty
# ----------------------------------------------------------------------------
# Run as: python3 scripts/pin_slew_table.py [--rst]

import argparse
import itertools
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80")
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
LIMITED_PINS = ("addr0", "addr1", "wmask0")

LAST_STAGES = (
    "clkinv_8", "clkinv_16", "inv_8", "inv_12", "inv_16",
    "bufinv_8", "bufinv_16", "buf_8", "buf_12", "buf_16",
    "clkbuf_8", "clkbuf_16", "bufbuf_8", "bufbuf_16",
)
EARLIER_STAGES = LAST_STAGES + ("clkinv_1", "clkinv_2", "clkinv_4", "inv_2", "inv_4", "inv_6",
                                "buf_2", "buf_4", "buf_6", "clkbuf_4")
FLOP = "sdfxtp_1"
FIRST_STAGE = "clkinv_4"

# The pin driver is two inverters behind the wrapper flop, so the flow can
# resize only these cells.
FLOPS = ("sdfxtp_1", "sdfxtp_2", "sdfxtp_4")
INVERTERS = ("clkinv_1", "clkinv_2", "clkinv_4", "clkinv_8", "clkinv_16",
             "inv_2", "inv_4", "inv_6", "inv_8", "inv_12", "inv_16")

# Pin to last stage: the 5 um halo and half a cell, or a cell further out
WIRE_LENGTHS_UM = (0.0, 6.0, 12.0)
WIRE_LAYER = "met1"

# Hops between the flop and the stages in front of the pin
FLOP_WIRE_UM = 10.0
STAGE_WIRE_UM = 3.0

# The flop's clock edge, at the 150 ps clock-pin limit at typical
CLOCK_SLEW_NS = 0.15

# The tables' first input slew, an edge no stage delivers
IDEAL_SLEW_NS = 0.01


def fail(message):
    print(f"pin_slew_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces")


def groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        yield match.group(1), group_body(text, match.start())


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([-+0-9.eE]+)", text)
    if not match:
        fail(f"no {name}")
    return float(match.group(1))


def table(body, kind):
    match = re.search(rf"\b{kind}\s*\(\s*\"?[^)]*\)\s*\{{", body)
    if not match:
        fail(f"no {kind} table")
    inner = group_body(body, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", inner).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", inner).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", inner, flags=re.S).group(1)
    values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", rows)]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        fail(f"{kind}: table shape does not match its indices")
    return index_1, index_2, values


def slew_span(text):
    """Threshold span that a library's transition values are measured over."""
    header = text[:text.index("cell (") if "cell (" in text else len(text)]
    spans = {}
    for edge in ("rise", "fall"):
        lower = attribute(header, f"slew_lower_threshold_pct_{edge}")
        upper = attribute(header, f"slew_upper_threshold_pct_{edge}")
        spans[edge] = (upper - lower) / 100.0
    derate = re.search(r"slew_derate_from_library\s*:\s*([0-9.eE+-]+)", header)
    return spans, float(derate.group(1)) if derate else 1.0


def read_arc(text, cell, input_pin, output_pin):
    match = re.search(rf"\bcell\s*\(\s*\"{re.escape(cell)}\"\s*\)\s*\{{", text)
    if not match:
        fail(f"cell {cell} not found")
    body = group_body(text, match.start())

    # A flop's test_cell repeats its pins, so the first of each name is kept.
    pins = {}
    for name, pin_body in groups(body, "pin"):
        pins.setdefault(name, pin_body)
    if input_pin not in pins or output_pin not in pins:
        fail(f"{cell}: pin {input_pin} or {output_pin} missing")

    for _, timing in groups(pins[output_pin], "timing"):
        if re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing).group(1) != input_pin:
            continue
        sense = re.search(r"timing_sense\s*:\s*\"?(\w+)", timing)
        return {
            "cap": attribute(pins[input_pin], "capacitance"),
            "sense": sense.group(1) if sense else "non_unate",
            "rise": table(timing, "rise_transition"),
            "fall": table(timing, "fall_transition"),
        }
    fail(f"{cell}: no arc from {input_pin} to {output_pin}")


def read_macro_pins(pdk):
    """Largest pin capacitance, the common limit and the slew span of the macro pins."""
    capacitance = 0.0
    limits = set()
    spans = set()
    for macro in MACROS:
        text = read_text(os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros", "lib",
                                      f"{macro}_TT_1p8V_25C.lib"))
        span, derate = slew_span(text)
        spans.add((span["rise"] * derate, span["fall"] * derate))
        for pin in LIMITED_PINS:
            bus = re.search(rf"bus\s*\(\s*{pin}\s*\)\s*\{{", text)
            if not bus:
                fail(f"{macro}: bus {pin} not found")
            body = group_body(text, bus.start())
            limits.add(attribute(body, "max_transition"))
            capacitance = max(capacitance, attribute(body, "capacitance"))
    if len(limits) != 1 or len(spans) != 1:
        fail(f"macro pins differ: limits {sorted(limits)}, slew spans {sorted(spans)}")
    rise, fall = spans.pop()
    return capacitance, limits.pop(), {"rise": rise, "fall": fall}


def wire_capacitance_per_um(flow_home):
    text = read_text(os.path.join(flow_home, "platforms", "sky130hd", "setRC.tcl"))
    match = re.search(rf"-layer\s+{WIRE_LAYER}\s+-capacitance\s+([0-9.eE+-]+)", text)
    if not match:
        fail(f"no {WIRE_LAYER} capacitance in setRC.tcl")
    return float(match.group(1))


def read_corner(pdk, corner):
    text = read_text(os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                                  f"sky130_fd_sc_hd__{corner}.lib"))
    arcs = {flop: read_arc(text, f"sky130_fd_sc_hd__{flop}", "CLK", "Q") for flop in FLOPS}
    for cell in EARLIER_STAGES:
        output = "Y" if "inv" in cell else "X"
        arcs[cell] = read_arc(text, f"sky130_fd_sc_hd__{cell}", "A", output)
    span, derate = slew_span(text)
    return arcs, {edge: span[edge] * derate for edge in span}


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
def segment(index, value):
    # Outside the axis the end pair extrapolates, as in OpenSTA.
    for low in range(len(index) - 2):
        if value < index[low + 1]:
            return low
    return len(index) - 2


def lookup(grid, slew, load):
    index_1, index_2, values = grid
    i = segment(index_1, slew)
    j = segment(index_2, load)
    x = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    y = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - x) * (1 - y) * values[i][j] + x * (1 - y) * values[i + 1][j]
            + (1 - x) * y * values[i][j + 1] + x * y * values[i + 1][j + 1])


def stage(arc, slews, load):
    if arc["sense"] == "negative_unate":
        rise_in, fall_in = slews["fall"], slews["rise"]
    elif arc["sense"] == "positive_unate":
        rise_in, fall_in = slews["rise"], slews["fall"]
    else:
        rise_in = fall_in = max(slews.values())
    return {"rise": lookup(arc["rise"], rise_in, load), "fall": lookup(arc["fall"], fall_in, load)}


# ----------------------------------------------------------------------------
# Chains in front of the pin
# ----------------------------------------------------------------------------
def run_chain(arcs, cells, last_load, wire, flop=FLOP):
    """Slews out of the last cell of flop, cells..., with the short hops between them."""
    slews = {"rise": CLOCK_SLEW_NS, "fall": CLOCK_SLEW_NS}
    driver = arcs[flop]
    hop = FLOP_WIRE_UM
    for cell in cells:
        slews = stage(driver, slews, arcs[cell]["cap"] + hop * wire)
        driver = arcs[cell]
        hop = STAGE_WIRE_UM
    return stage(driver, slews, last_load), slews


def at_pin(slews, scale):
    # The macro measures slew over 10 to 90%, the cells over 20 to 80%.
    return max(slews[edge] * scale[edge] for edge in slews)


def corner_rows(arcs, cell_span, pin_pf, pin_span, wire):
    scale = {edge: pin_span[edge] / cell_span[edge] for edge in cell_span}
    rows = {}
    for cell in LAST_STAGES:
        row = {}
        for length in WIRE_LENGTHS_UM:
            load = pin_pf + length * wire
            ideal = {"rise": IDEAL_SLEW_NS, "fall": IDEAL_SLEW_NS}
            row[("ideal", length)] = at_pin(stage(arcs[cell], ideal, load), scale)
            out, into = run_chain(arcs, (FIRST_STAGE, cell), load, wire)
            row[("clkinv_4", length)] = at_pin(out, scale)
            row[("clkinv_4 input", length)] = max(into.values())

            # Up to two stages of any size between the flop and the last stage
            best = None
            for depth in (0, 1, 2):
                for earlier in itertools.product(EARLIER_STAGES, repeat=depth):
                    out, into = run_chain(arcs, earlier + (cell,), load, wire)
                    value = at_pin(out, scale)
                    if best is None or value < best[0]:
                        best = (value, earlier, max(into.values()))
            row[("best", length)] = best[0]
            row[("best chain", length)] = " ".join(best[1]) or "flop"
            row[("best input", length)] = best[2]
        rows[cell] = row

    pairs = {}
    for length in WIRE_LENGTHS_UM:
        load = pin_pf + length * wire
        ranked = []
        for flop, first, second in itertools.product(FLOPS, INVERTERS, INVERTERS):
            out, into = run_chain(arcs, (first, second), load, wire, flop)
            ranked.append((at_pin(out, scale), flop, first, second, max(into.values())))
        pairs[length] = sorted(ranked)
    return rows, scale, pairs


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def print_plain(results, pin_pf, limit, wire):
    print(f"# macro pin {pin_pf * 1e3:.2f} fF, limit {limit} ns (10 to 90%); "
          f"{WIRE_LAYER} {wire * 1e3:.4f} fF/um from the platform's setRC")
    print(f"# {FLOP} clocked by a {CLOCK_SLEW_NS} ns edge, {FLOP_WIRE_UM:.0f} um to the next stage, "
          f"{STAGE_WIRE_UM:.0f} um between stages; pin slews in ns at 10 to 90%")
    print("\t".join(["corner", "last", "wire_um", "load_fF", "ideal", "after_clkinv_4", "clkinv_4_out",
                     "best", "best_input", "best_chain"]))
    for corner, (rows, _, _) in results.items():
        for cell, row in rows.items():
            for length in WIRE_LENGTHS_UM:
                print("\t".join([
                    corner, cell, f"{length:.0f}", f"{(pin_pf + length * wire) * 1e3:.2f}",
                    f"{row[('ideal', length)]:.4f}", f"{row[('clkinv_4', length)]:.4f}",
                    f"{row[('clkinv_4 input', length)]:.4f}", f"{row[('best', length)]:.4f}",
                    f"{row[('best input', length)]:.4f}", row[("best chain", length)]]))
    print("")
    print("# two inverters behind the flop, five best and the present pair")
    print("\t".join(["corner", "wire_um", "flop", "first", "second", "second_input", "pin"]))
    for corner, (_, _, pairs) in results.items():
        for length, ranked in pairs.items():
            present = [entry for entry in ranked if entry[1:4] == (FLOP, FIRST_STAGE, "clkinv_8")]
            for value, flop, first, second, into in ranked[:5] + present:
                print("\t".join([corner, f"{length:.0f}", flop, first, second, f"{into:.4f}", f"{value:.4f}"]))


def print_rst(results):
    length = sorted(length for length in WIRE_LENGTHS_UM if length > 0)[0]
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 16 14 14 14 14 14 14")
    print("")
    print("   * - Last stage")
    for corner in results:
        label = corner.split("_")[0]
        print(f"     - {label}, ideal edge")
        print(f"     - {label}, after ``clkinv_4``")
        print(f"     - {label}, best chain")
    for cell in LAST_STAGES:
        print(f"   * - ``{cell}``")
        for rows, _, _ in results.values():
            row = rows[cell]
            for name in ("ideal", "clkinv_4", "best"):
                print(f"     - {row[(name, length)]:.3f}")

    lengths = [length for length in WIRE_LENGTHS_UM if length > 0]
    slow_pairs = results[CORNERS[0]][2][lengths[0]]
    chosen = [(FLOP, FIRST_STAGE, "clkinv_8"), slow_pairs[0][1:4]]
    print("")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 28 18 18 18 18")
    print("")
    print("   * - Flop, first, second")
    for corner in results:
        for length in lengths:
            print(f"     - {corner.split('_')[0]}, {length:.0f} um")
    for cells in chosen:
        print(f"   * - {', '.join(f'``{cell}``' for cell in cells)}")
        for _, _, pairs in results.values():
            for length in lengths:
                value = next(entry[0] for entry in pairs[length] if entry[1:4] == tuple(cells))
                print(f"     - {value:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rst", action="store_true")
    options = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    wire = wire_capacitance_per_um(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pin_pf, limit, pin_span = read_macro_pins(pdk)

    results = {}
    for corner in CORNERS:
        arcs, cell_span = read_corner(pdk, corner)
        results[corner] = corner_rows(arcs, cell_span, pin_pf, pin_span, wire)

    if options.rst:
        print_rst(results)
    else:
        print_plain(results, pin_pf, limit, wire)


if __name__ == "__main__":
    main()
