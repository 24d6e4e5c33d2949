#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_stage_table.py  Clock trunk stage length and delay from Liberty
# ----------------------------------------------------------------------------
# Run as: python3 scripts/clock_stage_table.py [--detail] [--rst]

import argparse
import math
import os
import re
import sys

SLOW = "ss_100C_1v60"
TYPICAL = "tt_025C_1v80"
SLEW_LIMIT_NS = 0.150

CELLS = ("clkinv_8", "clkinv_16", "inv_12", "inv_16", "bufinv_16",
         "clkbuf_8", "clkbuf_16", "buf_12", "buf_16", "bufbuf_16")
LAYERS = ("met3", "met4")
LENGTHS_UM = [float(length) for length in range(100, 1001, 50)]

# OpenRCX rule files name the routing layers by number, li1 being 1.
RULE_LAYER = {"met3": 4, "met4": 5}
RULE_ENVIRONMENT = {"met3": "OVER 3 UNDER 5", "met4": "OVER 4 UNDER 6"}
RULE_SPACING_UM = 0.3

# Step response of the wire, 10% to 90%, taken as a bound on the 20% to 80%
# slew that the library measures.
WIRE_SLEW_FACTOR = math.log(9.0)

# Trunk geometry of the core_clk tree, micrometres
CLOCK_PIN = (1897.27, 0.24)
ROOT = (1509.0, 1043.0)
DIE = (3007.785, 2154.175)
TRUNK_INPUT_WIRE_UM = 20.0


def fail(message):
    print(f"clock_stage_table: {message}", file=sys.stderr)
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
    match = re.search(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", body)
    if not match:
        fail(f"no {kind} table")
    inner = group_body(body, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", inner).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", inner).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", inner, flags=re.S).group(1)
    values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", rows)]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        fail(f"{kind}: table shape does not match its indices")
    return match.group(1), index_1, index_2, values


def check_header(text, corner):
    header = text[:text.index("cell (")]
    if not re.search(r"time_unit\s*:\s*\"1ns\"", header):
        fail(f"{corner}: time unit is not 1ns")
    if not re.search(r"capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*\"pf\"", header):
        fail(f"{corner}: load unit is not 1 pF")
    for edge in ("rise", "fall"):
        lower = attribute(header, f"slew_lower_threshold_pct_{edge}")
        upper = attribute(header, f"slew_upper_threshold_pct_{edge}")
        if (lower, upper) != (20.0, 80.0):
            fail(f"{corner}: {edge} slew measured from {lower}% to {upper}%")

    # Every delay table must index input slew first and load second.
    for name, body in groups(header, "lu_table_template"):
        if not name.startswith("del_"):
            continue
        variables = re.findall(r"variable_\d\s*:\s*\"?(\w+)", body)
        if variables[:2] != ["input_net_transition", "total_output_net_capacitance"]:
            fail(f"{corner}: template {name} indexes {variables}")


def read_cell(text, cell):
    match = re.search(rf"\bcell\s*\(\s*\"sky130_fd_sc_hd__{re.escape(cell)}\"\s*\)\s*\{{", text)
    if not match:
        fail(f"cell {cell} not found")
    body = group_body(text, match.start())
    pins = dict(groups(body, "pin"))
    output = "Y" if "Y" in pins else "X"
    if "A" not in pins or output not in pins:
        fail(f"{cell}: pins A and {output} expected")
    input_cap = max(attribute(pins["A"], kind)
                    for kind in ("capacitance", "rise_capacitance", "fall_capacitance"))
    for _, timing in groups(pins[output], "timing"):
        if re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing).group(1) != "A":
            continue
        sense = re.search(r"timing_sense\s*:\s*\"?(\w+)", timing).group(1)
        if sense not in ("negative_unate", "positive_unate"):
            fail(f"{cell}: arc is {sense}")
        arc = {kind: table(timing, kind)[1:]
               for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        return {
            "name": cell,
            "input_cap": input_cap,
            "max_cap": attribute(pins[output], "max_capacitance"),
            "inverting": sense == "negative_unate",
            "arc": arc,
        }
    fail(f"{cell}: no arc from A to {output}")


def read_corner(pdk, corner):
    text = read_text(os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                                  f"sky130_fd_sc_hd__{corner}.lib"))
    check_header(text, corner)
    return {cell: read_cell(text, cell) for cell in CELLS}


# ----------------------------------------------------------------------------
# Wire resistance and capacitance
# ----------------------------------------------------------------------------
# Ohm and fF per micrometre for each layer, by source
def estimate_rc(flow_home):
    text = read_text(os.path.join(flow_home, "platforms", "sky130hd", "setRC.tcl"))
    rc = {}
    for layer in LAYERS:
        match = re.search(rf"-layer\s+{layer}\s+-capacitance\s+([0-9.eE+-]+)\s+-resistance\s+"
                          r"([0-9.eE+-]+)", text)
        if not match:
            fail(f"no {layer} line in setRC.tcl")
        rc[layer] = (float(match.group(2)) * 1e3, float(match.group(1)) * 1e3)
    return rc


def rule_rows(text, heading):
    match = re.search(rf"^{heading}\s*\nDIST count (\d+) width ([0-9.]+)\n(.*?)^END DIST",
                      text, flags=re.M | re.S)
    if not match or int(match.group(1)) == 0:
        fail(f"no rows under '{heading}'")
    return [numbers(line) for line in match.group(3).strip().splitlines()]


def extraction_rc(path):
    """Worst case of a minimum-width wire between its neighbours at minimum spacing."""
    text = read_text(path)
    rc = {}
    for layer in LAYERS:
        number = RULE_LAYER[layer]
        resistance = rule_rows(text, f"Metal {number} RESOVER 0")[0][3]
        rows = rule_rows(text, f"Metal {number} {RULE_ENVIRONMENT[layer]}")
        near = [row for row in rows if abs(row[0] - RULE_SPACING_UM) < 1e-6]
        if not near:
            fail(f"{os.path.basename(path)}: no {layer} row at {RULE_SPACING_UM} um spacing")
        coupling, ground = near[0][1], near[0][2]
        rc[layer] = (resistance * 1e3, (2.0 * coupling + ground) * 1e3)
    return rc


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
    u = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def beyond_table(cell, load):
    return load > cell["arc"]["cell_rise"][1][-1]


# ----------------------------------------------------------------------------
# Stage model
# ----------------------------------------------------------------------------
# One stage: the cell drives length_um of wire with the input pins of its
# loads at the far end. The cell sees the whole wire and pin load (no
# resistive shielding, so the near-end figures are bounds).
def stage(cell, load_caps, length_um, rc, slew_in):
    resistance, capacitance = rc
    wire_cap = capacitance * length_um * 1e-3
    pin_cap = sum(load_caps)
    load = wire_cap + pin_cap
    elmore = resistance * length_um * (wire_cap / 2.0 + pin_cap) * 1e-3
    result = {"load": load, "elmore": elmore}
    for edge in ("rise", "fall"):
        if cell["inverting"]:
            in_edge = "fall" if edge == "rise" else "rise"
        else:
            in_edge = edge
        delay = lookup(cell["arc"][f"cell_{edge}"], slew_in[in_edge], load)
        near = lookup(cell["arc"][f"{edge}_transition"], slew_in[in_edge], load)
        result[edge] = {
            "delay": delay + elmore,
            "slew": math.sqrt(near * near + (WIRE_SLEW_FACTOR * elmore) ** 2),
        }
    return result


def steady_stage(cell, loads, length_um, rc):
    """A stage fed by the far end of an identical stage."""
    slew = {"rise": 0.1, "fall": 0.1}
    for _ in range(100):
        result = stage(cell, [cell["input_cap"]] * loads, length_um, rc, slew)
        following = {edge: result[edge]["slew"] for edge in ("rise", "fall")}
        if max(abs(following[edge] - slew[edge]) for edge in slew) < 1e-6:
            break
        slew = following
    else:
        fail(f"{cell['name']}: input slew does not settle at {length_um} um")
    result["input_slew"] = slew
    result["delay"] = (result["rise"]["delay"] + result["fall"]["delay"]) / 2.0
    result["slew"] = max(result["rise"]["slew"], result["fall"]["slew"])
    result["per_mm"] = result["delay"] / length_um * 1e3
    result["over_max_cap"] = result["load"] > cell["max_cap"]
    result["beyond_table"] = beyond_table(cell, result["load"])
    return result


def sweep(cells, typical_cells, layer_rc):
    rows = []
    for name in CELLS:
        for loads in (1, 2):
            for length in LENGTHS_UM:
                slow = steady_stage(cells[name], loads, length, layer_rc)
                typical = steady_stage(typical_cells[name], loads, length, layer_rc)
                rows.append({"cell": name, "pin": cells[name]["input_cap"] * 1e3,
                             "loads": loads, "length": length,
                             "slow": slow, "typical": typical})
    return rows


def summary(rows, name, loads):
    own = [row for row in rows if row["cell"] == name and row["loads"] == loads]
    within = [row for row in own if row["slow"]["slew"] <= SLEW_LIMIT_NS
              and not row["slow"]["over_max_cap"]]
    fastest = min(own, key=lambda row: row["slow"]["per_mm"])
    longest = max(within, key=lambda row: row["length"]) if within else None
    best_within = min(within, key=lambda row: row["slow"]["per_mm"]) if within else None
    return longest, fastest, best_within


# ----------------------------------------------------------------------------
# Longest trunk path
# ----------------------------------------------------------------------------
def wire_segments(total_um, stage_um, branch_um, end_loads):
    """Segments of one cts_cells.tcl clock_wire: even stages, then the branch stage."""
    rest = max(0.0, total_um - branch_um)
    count = math.ceil(rest / stage_um) if rest > 0 else 0
    segments = [(rest / count, 1)] * count if count else []
    segments.append((total_um - rest, end_loads))
    return segments


def path_delay(cells, name, segments, rc, end_cell):
    """Insertion delay through a chain of stages, the last one loaded by end_cell."""
    trunk = cells[name]
    clkbuf = cells["clkbuf_16"]
    slew = {"rise": 0.1, "fall": 0.1}
    total = {"rise": 0.0, "fall": 0.0}
    worst_slew = 0.0
    chain = [(clkbuf, TRUNK_INPUT_WIRE_UM, [trunk["input_cap"]])]
    for position, (length, loads) in enumerate(segments):
        last = position == len(segments) - 1
        load_cell = cells[end_cell] if last else trunk
        chain.append((trunk, length, [load_cell["input_cap"]] * loads))
    for cell, length, caps in chain:
        result = stage(cell, caps, length, rc, slew)

        # An inverting stage turns each edge over.
        if cell["inverting"]:
            total = {"rise": total["fall"] + result["rise"]["delay"],
                     "fall": total["rise"] + result["fall"]["delay"]}
        else:
            total = {edge: total[edge] + result[edge]["delay"] for edge in total}
        slew = {edge: result[edge]["slew"] for edge in slew}
        worst_slew = max(worst_slew, *slew.values())
    return max(total.values()), len(chain), worst_slew


def tree_levels(width, height):
    """Root-to-tap wire of four median splits over an evenly filled core."""
    levels = []
    for _ in range(4):
        if width >= height:
            width /= 2.0
            levels.append(width / 2.0)
        else:
            height /= 2.0
            levels.append(height / 2.0)
    return levels


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def flags(result):
    marks = ""
    if result["over_max_cap"]:
        marks += " C"
    if result["beyond_table"]:
        marks += " X"
    return marks


def print_detail(source, layer, rows):
    print(f"\n{source} {layer}: stage delay at {SLOW}, far-end slew at {SLOW} and {TYPICAL}")
    print(f"{'cell':<10} {'loads':>5} {'L um':>6} {'C fF':>7} {'wire ps':>8} {'delay ps':>9}"
          f" {'ps/mm':>7} {'ss ps':>6} {'tt ps':>6}")
    for row in rows:
        slow = row["slow"]
        print(f"{row['cell']:<10} {row['loads']:>5} {row['length']:>6.0f} {slow['load'] * 1e3:>7.1f}"
              f" {slow['elmore'] * 1e3:>8.1f} {slow['delay'] * 1e3:>9.1f} {slow['per_mm'] * 1e3:>7.1f}"
              f" {slow['slew'] * 1e3:>6.1f} {row['typical']['slew'] * 1e3:>6.1f}{flags(slow)}")


def describe(row):
    if row is None:
        return "none", "", "", ""
    return (f"{row['length']:.0f}", f"{row['slow']['per_mm'] * 1e3:.0f}",
            f"{row['slow']['slew'] * 1e3:.0f}", f"{row['typical']['slew'] * 1e3:.0f}")


def print_rst(results):
    """The specification's table: met3, where every cell's stage is shortest."""
    header = ("Cell", "Input pin (fF)", "Plain, estimate", "Plain, max RC", "Branch, max RC")
    print(".. list-table::\n   :header-rows: 1\n")
    lines = [header]
    for name in CELLS:
        estimate, _, _ = summary(results[("estimate", "met3")], name, 1)
        plain, _, _ = summary(results[("max", "met3")], name, 1)
        branch, _, _ = summary(results[("max", "met3")], name, 2)
        cells = [f"``{name}``",
                 f"{[row for row in results[('max', 'met3')] if row['cell'] == name][0]['pin']:.1f}"]
        for row in (estimate, plain, branch):
            cells.append("none" if row is None else
                         f"{row['length']:.0f} um, {row['slow']['per_mm'] * 1e3:,.0f} ps/mm")
        lines.append(cells)
    for line in lines:
        print("\n".join(("   * - " if k == 0 else "     - ") + value for k, value in enumerate(line)))


def print_summary(results, rst):
    header = ("Cell", "Layer", "RC", "Plain L", "ps/mm", "ss ps", "tt ps",
              "Branch L", "ps/mm", "ss ps", "tt ps", "Fastest L", "ps/mm", "ss ps")
    lines = []
    for (source, layer), rows in results.items():
        for name in CELLS:
            plain, fastest, plain_best = summary(rows, name, 1)
            branch, _, branch_best = summary(rows, name, 2)

            # Delay per mm falls with length here, so the longest legal stage is also the fastest.
            if plain is not plain_best or branch is not branch_best:
                print(f"{name} {layer} {source}: a shorter stage is faster per mm", file=sys.stderr)
            lines.append((name, layer, source, *describe(plain), *describe(branch),
                          f"{fastest['length']:.0f}", f"{fastest['slow']['per_mm'] * 1e3:.0f}",
                          f"{fastest['slow']['slew'] * 1e3:.0f}"))
    if rst:
        print_rst(results)
        return
    print(f"\nLongest stage within {SLEW_LIMIT_NS * 1e3:.0f} ps far-end slew at {SLOW}"
          " (plain: one load, branch: two), and the length of least delay per mm")
    widths = [10, 5, 9, 8, 6, 6, 6, 9, 6, 6, 6, 10, 6, 6]
    print(" ".join(f"{value:>{width}}" for value, width in zip(header, widths)))
    for line in lines:
        print(" ".join(f"{value:>{width}}" for value, width in zip(line, widths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--detail", action="store_true", help="every stage length")
    parser.add_argument("--rst", action="store_true", help="summary as a list-table")
    parser.add_argument("--cell", default="clkinv_16", help="trunk cell for the insertion delay")
    parser.add_argument("--stage", type=float, default=350.0, help="plain stage, um")
    parser.add_argument("--branch", type=float, default=150.0, help="branch stage, um")
    parser.add_argument("--levels", help="root-to-tap legs in um, comma separated")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    slow = read_corner(pdk, SLOW)
    typical = read_corner(pdk, TYPICAL)

    sources = {
        "estimate": estimate_rc(flow_home),
        "max": extraction_rc(os.path.join(pdk, "sky130A", "libs.tech", "openlane",
                                          "rules.openrcx.sky130A.max.calibre")),
        "flow": extraction_rc(os.path.join(flow_home, "platforms", "sky130hd",
                                           "rcx_patterns.rules")),
    }
    if not arguments.rst:
        print("Wire per um (ohm, fF): " + ", ".join(
            f"{source} {layer} {rc[layer][0]:.3f} {rc[layer][1]:.3f}"
            for source, rc in sources.items() for layer in LAYERS))
        print("Input pin fF at ss: " + ", ".join(
            f"{name} {slow[name]['input_cap'] * 1e3:.2f}" for name in CELLS))

    results = {}
    for source, rc in sources.items():
        for layer in LAYERS:
            results[(source, layer)] = sweep(slow, typical, rc[layer])
            if arguments.detail:
                print_detail(source, layer, results[(source, layer)])
    print_summary(results, arguments.rst)
    if arguments.rst:
        return

    # Insertion delay of the longest path, pin to root to tap
    trunk_um = abs(CLOCK_PIN[0] - ROOT[0]) + abs(CLOCK_PIN[1] - ROOT[1])
    levels = tree_levels(*DIE)
    if arguments.levels:
        levels = [float(level) for level in arguments.levels.split(",")]
        if len(levels) != 4:
            fail("--levels takes four lengths")
    print(f"\nInsertion delay at {SLOW}, {arguments.cell} every {arguments.stage:.0f} um,"
          f" branch stage {arguments.branch:.0f} um, clkbuf_16 at the pin and at the tap")
    print(f"pin {CLOCK_PIN} to root {ROOT}: {trunk_um:.0f} um; root to tap"
          f" {'given' if arguments.levels else 'over an evenly filled die'}: {' + '.join(f'{level:.0f}' for level in levels)} um")
    for source, rc in sources.items():
        for layer in LAYERS:
            segments = wire_segments(trunk_um, arguments.stage, arguments.branch, 2)
            for position, level in enumerate(levels):
                end_loads = 2 if position < 3 else 1
                segments += wire_segments(level, arguments.stage, arguments.branch, end_loads)
            delay, count, worst = path_delay(slow, arguments.cell, segments, rc[layer],
                                             "clkbuf_16")
            print(f"  {source:<8} {layer}: {delay:.3f} ns to the tap input over {count} stages,"
                  f" worst slew {worst * 1e3:.0f} ps")


if __name__ == "__main__":
    main()
