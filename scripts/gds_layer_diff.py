#!/usr/bin/env python3
"""Count the shapes and instances that differ between two GDS files, layer by layer."""

import argparse
import collections
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--map", help="LEF/DEF layer map whose names label the GDS layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        print(f"gds-diff: reading {path}")
        layout.read(path)
        layouts.append(layout)

    # Name each layer from the layer map where one is given
    names = {}
    if args.map:
        for line in open(args.map):
            fields = line.split()
            if len(fields) == 4 and not fields[0].startswith("#") and fields[0] != "NAME":
                names.setdefault(f"{fields[2]}/{fields[3]}", fields[0])

    # Count the differences by layer and by cell
    shapes = collections.Counter()
    cells = collections.Counter()
    other = collections.Counter()
    state = {"layer": None, "cell": None}
    diff = db.LayoutDiff()
    diff.on_begin_cell = lambda a, b: state.update(cell=(a or b).name)
    diff.on_begin_layer = lambda info, index_a, index_b: state.update(layer=f"{info.layer}/{info.datatype}")

    def count(kind):
        def handler(*_):
            shapes[(state["layer"], kind)] += 1
            cells[state["cell"]] += 1
        return handler

    for kind in ("polygon", "path", "box", "text"):
        for side in ("a", "b"):
            setattr(diff, f"on_{kind}_in_{side}_only", count(f"{kind} in {'before' if side == 'a' else 'after'}"))
    # An instance is a cell or a via; count vias by the layer of their cut
    def instance(side, layout):
        def handler(array, *_):
            cell = layout.cell(array.cell_index)
            if cell.name.startswith("sg13g2_") or cell.name.startswith("RM_IHPSG13"):
                other.update([f"{cell.name} instance only {side}"])
                return
            cuts = [f"{info.layer}/{info.datatype}" for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                    if not cell.bbox_per_layer(index).empty() and names.get(f"{info.layer}/{info.datatype}", "").startswith(("Via", "TopVia", "Cont"))]
            layer = cuts[0] if cuts else "unknown"
            key = "removed" if side == "before" else "added"
            vias[(layer, key)] += array.size()
        return handler

    vias = collections.Counter()
    diff.on_instance_in_a_only = instance("before", layouts[0])
    diff.on_instance_in_b_only = instance("after", layouts[1])
    diff.on_cell_in_a_only = lambda *_: other.update(["cell only before"])
    diff.on_cell_in_b_only = lambda *_: other.update(["cell only after"])
    diff.on_layer_in_a_only = lambda info: other.update([f"layer {info.layer}/{info.datatype} only before"])
    diff.on_layer_in_b_only = lambda info: other.update([f"layer {info.layer}/{info.datatype} only after"])
    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose)

    # Write the table: layer, its name, shapes removed and added, vias removed and added
    layers = {layer for layer, _ in shapes} | {layer for layer, _ in vias}
    layers = sorted(layers, key=lambda text: tuple(int(part) if part.isdigit() else 999 for part in text.split("/")))
    lines = ["layer name shapes_removed shapes_added vias_removed vias_added"]
    for layer in layers:
        removed = sum(n for (name, kind), n in shapes.items() if name == layer and "before" in kind)
        added = sum(n for (name, kind), n in shapes.items() if name == layer and "after" in kind)
        lines.append(f"{layer} {names.get(layer, '-')} {removed} {added} {vias[(layer, 'removed')]} {vias[(layer, 'added')]}")
    for item, n in sorted(other.items()):
        lines.append(f"# {item}: {n}")
    for cell, n in cells.most_common(5):
        lines.append(f"# cell {cell}: {n} shapes differ")
    lines.append(f"# identical: {same}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"gds-diff: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
