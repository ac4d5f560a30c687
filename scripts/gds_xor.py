#!/usr/bin/env python3
# =============================================================================
# gds_xor.py
# XOR of two GDS files below Metal1
# =============================================================================

import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/nonexistent")
LAYER_TABLE = os.environ.get(
    "XOR_LAYER_TABLE", f"{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# The kit's table lists the back end as one block from Metal1 to TopMetal2.
# Every layer outside that block is compared, markers included.
FIRST_METAL = "Metal1"
LAST_METAL = "TopMetal2"


def fail(message):
    print(f"gds_xor: FAIL, {message}")
    sys.exit(1)


def table_layers(path):
    entries = re.findall(r"<name>([^<.]+)[^<]*</name>\s*<source>(\d+)/(\d+)", open(path).read())
    names = [name for name, _, _ in entries]
    if FIRST_METAL not in names or LAST_METAL not in names:
        fail(f"{path} has no {FIRST_METAL} to {LAST_METAL} block")
    first = names.index(FIRST_METAL)
    last = len(names) - 1 - names[::-1].index(LAST_METAL)
    metal_numbers = {int(layer) for _, layer, _ in entries[first:last + 1]}
    below = {}
    for name, layer, datatype in entries[:first] + entries[last + 1:]:
        if int(layer) not in metal_numbers:
            below.setdefault(int(layer), name)
    return below, metal_numbers


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_xor.py A.gds B.gds")
    try:
        import klayout.db as db
    except ImportError:
        fail("this Python has no klayout module")
    for path in [LAYER_TABLE] + sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    below, metal_numbers = table_layers(LAYER_TABLE)
    if not below:
        fail(f"{LAYER_TABLE} gives no layer below {FIRST_METAL}")

    # Both files
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    first, second = layouts
    if first.dbu != second.dbu:
        fail(f"database units differ ({first.dbu} and {second.dbu})")

    # Every layer and datatype that either file holds below Metal1. A layer
    # that the table does not name is compared too, and reported by number.
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in metal_numbers:
                pairs.add((info.layer, info.datatype))

    # Hierarchical regions, so that equal cells cancel without flattening
    # the SRAM arrays
    store = db.DeepShapeStore()
    differences = 0
    for layer, datatype in sorted(pairs):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        count = (regions[0] ^ regions[1]).count()
        name = below.get(layer, "not in the table")
        print(f"{name:<16} {layer:>3}/{datatype:<3} {count:>8}", flush=True)
        differences += count

    print(f"{len(pairs)} layers compared, {differences} differences")
    if differences:
        fail(f"{differences} differences below {FIRST_METAL}")
    print("gds_xor: PASS")


if __name__ == "__main__":
    main()
