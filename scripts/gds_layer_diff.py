#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py  Layer by layer XOR of two GDS files
# ----------------------------------------------------------------------------
# Run as: $PYTHON_EXE scripts/gds_layer_diff.py [--threads N] BASE.gds NEW.gds
#     or: $PYTHON_EXE scripts/gds_layer_diff.py --move-cell IN.gds OUT.gds
# The first form fails when any layer below mcon differs. The second writes a
# copy of IN with one logic cell moved by a site, a bad input for the first.

import argparse
import sys

import klayout.db as db

# mcon and everything on the metal layers above it (sky130 GDS numbers)
MCON = (67, 44)
METAL_LAYERS = range(68, 73)

NAMES = {
    (64, 20): "nwell", (64, 5): "nwell.label", (64, 16): "nwell.pin",
    (65, 20): "diff", (65, 44): "tap",
    (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1", (67, 16): "li1.pin",
    (67, 5): "li1.label", (67, 44): "mcon", (68, 20): "met1", (68, 16): "met1.pin",
    (68, 5): "met1.label", (68, 44): "via", (69, 20): "met2", (69, 16): "met2.pin",
    (69, 5): "met2.label", (69, 44): "via2", (70, 20): "met3", (70, 16): "met3.pin",
    (70, 5): "met3.label", (70, 44): "via3", (71, 20): "met4", (71, 16): "met4.pin",
    (71, 5): "met4.label", (71, 44): "via4", (72, 20): "met5", (72, 16): "met5.pin",
    (72, 5): "met5.label", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
    (78, 44): "hvtp", (81, 4): "areaid.sc", (235, 4): "prBoundary",
}

TILE_UM = 400.0


def is_upper(key):
    return key == MCON or key[0] in METAL_LAYERS


def layer_name(key):
    return f"{key[0]}/{key[1]} {NAMES.get(key, '')}".strip()


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_layer_diff: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layer_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def texts(layout, cell, index):
    found = set()
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(base_path, new_path, threads):
    base, base_top = read(base_path)
    new, new_top = read(new_path)
    if base.dbu != new.dbu:
        sys.exit(f"gds_layer_diff: database units differ ({base.dbu} and {new.dbu})")
    base_layers = layer_index(base)
    new_layers = layer_index(new)
    keys = sorted(set(base_layers) | set(new_layers))
    if not keys:
        sys.exit("gds_layer_diff: no layers")

    # XOR of every layer in tiles
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    for number, key in enumerate(keys):
        for side, layout, top, layers in (("a", base, base_top, base_layers),
                                          ("b", new, new_top, new_layers)):
            if key in layers:
                processor.input(f"{side}{number}", layout, top.cell_index(), layers[key])
            else:
                processor.input(f"{side}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
    processor.queue("".join(f"_output(x{n}, a{n} ^ b{n});" for n in range(len(keys))))
    processor.execute("layer XOR")

    print(f"gds_layer_diff: {base_path} against {new_path}")
    print(f"{'layer':<20} {'kind':<10} {'xor polygons':>13} {'xor area um2':>13} {'texts':>8}  result")
    failed = []
    for key in keys:
        xor = results[key]
        xor.merge()
        base_texts = texts(base, base_top, base_layers.get(key))
        new_texts = texts(new, new_top, new_layers.get(key))
        text_changes = len(base_texts ^ new_texts)
        area = xor.area() * base.dbu * base.dbu
        upper = is_upper(key)
        same = xor.is_empty() and text_changes == 0
        result = "same" if same else ("differs" if upper else "DIFFERS")
        if not same and not upper:
            failed.append(layer_name(key))
        print(f"{layer_name(key):<20} {'mcon up' if upper else 'below':<10} {xor.count():>13} "
              f"{area:>13.3f} {text_changes:>8}  {result}")

    if failed:
        print(f"gds_layer_diff: FAIL, layers below mcon differ: {', '.join(failed)}")
        return 1
    print("gds_layer_diff: PASS, every layer below mcon is the same")
    return 0


def move_cell(in_path, out_path):
    layout, top = read(in_path)
    site = int(round(0.46 / layout.dbu))
    chosen = None
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("sky130_fd_sc_hd__nand2_"):
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"gds_layer_diff: no nand2 cell in {in_path}")
    name = layout.cell(chosen.cell_index).name
    before = chosen.trans
    chosen.transform(db.Trans(site, 0))
    layout.update()
    layout.write(out_path)
    print(f"gds_layer_diff: moved one {name} from {before} to {chosen.trans} in {out_path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--move-cell", action="store_true")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    if arguments.move_cell:
        return move_cell(arguments.first, arguments.second)
    return compare(arguments.first, arguments.second, arguments.threads)


if __name__ == "__main__":
    sys.exit(main())
