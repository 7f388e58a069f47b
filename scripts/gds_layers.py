"""Layer-by-layer comparison of two GDS files of the same design, for the mask order of a metal-only change.

usage: gds_layers.py OLD.gds NEW.gds TECH.lyt

A layer differs when its wiring (the top cell's own shapes and its vias, flattened and merged) differs, or when a
standard cell or macro placed in the top cell is added, removed or placed differently and holds shapes on it.
Prints one line per layer that either file uses, named by the technology's layer map, and a last line that
counts the layers that differ. Exit 1 if a file has no single top cell.
"""
import re
import sys

import klayout.db as db


def layer_names(tech_file):
    names = {}
    # the layer map of the technology's reader options, NAME : LAYER/DATATYPE
    with open(tech_file) as handle:
        for name, layer, datatype in re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", handle.read()):
            names[(int(layer), int(datatype))] = name
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("%s: %d top cells" % (path, len(tops)))
    return layout, tops[0]


def placements(layout, top):
    placed = {}
    for instance in top.each_inst():
        key = (instance.cell.name, str(instance.dcplx_trans), instance.na, instance.nb)
        placed[key] = placed.get(key, 0) + 1
    return placed


def cell_layers(layout, name):
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.begin_shapes_rec(index).at_end():
            found.add((info.layer, info.datatype))
    return found


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    old_layout, old_top = read(argv[0])
    new_layout, new_top = read(argv[1])
    names = layer_names(argv[2])

    # the routing: the top cell's own shapes and its vias, flattened
    differs = {}
    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(key[0], key[1])
            region = db.Region()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_all_cells()
                shapes.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                          if cell.name.startswith("VIA")])
                region.insert(shapes)
            regions.append(region.merged())
        xor = regions[0] ^ regions[1]
        if not xor.is_empty():
            differs.setdefault(key, []).append("wiring and vias differ in %d places (%.3f um2)"
                                               % (xor.count(), xor.area() * old_layout.dbu ** 2))

    # placed cells: standard cells and macros
    old_placed = placements(old_layout, old_top)
    new_placed = placements(new_layout, new_top)
    changed_cells = {}
    for key in set(old_placed) | set(new_placed):
        if key[0].startswith("VIA"):
            continue
        if old_placed.get(key, 0) != new_placed.get(key, 0):
            changed_cells[key[0]] = changed_cells.get(key[0], 0) + abs(old_placed.get(key, 0) - new_placed.get(key, 0))
    for name, count in sorted(changed_cells.items()):
        layout = new_layout if new_layout.has_cell(name) else old_layout
        for key in cell_layers(layout, name):
            differs.setdefault(key, []).append("%d placements of %s" % (count, name))

    for key in sorted(keys):
        name = names.get(key, "%d/%d" % key)
        if key in differs:
            print("%-10s %3d/%-3d differs: %s" % (name, key[0], key[1], "; ".join(differs[key])))
        else:
            print("%-10s %3d/%-3d same" % (name, key[0], key[1]))
    print("layers that differ: %d of %d" % (len(differs), len(keys)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
