#!/usr/bin/env python3
"""Compare two GDS files on every layer below Metal1: compare_layers.py A.gds B.gds"""

import sys

import klayout.db as db

# Metal1 to TopMetal2 and the vias between them, by GDS layer number. Every other layer,
# the cells' front-end layers and the boundaries, must be the same in both files.
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    kept = []
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS:
            layout.delete_layer(index)
        else:
            kept.append(f"{info.layer}/{info.datatype}")

    # The router's vias are cells of their own, with nothing left on them, and they go
    # with their instances.
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()]
    layout.delete_cells(empty)
    return layout, kept


def main():
    path_a, path_b = sys.argv[1:3]
    layout_a, kept_a = load(path_a)
    layout_b, kept_b = load(path_b)
    top_a = layout_a.top_cell()
    top_b = layout_b.top_cell()
    if top_a is None or top_b is None:
        print("FAIL: a file has no single top cell")
        return 1

    # Differences are counted by kind and cell. The events are connected with +=, since
    # an event that is assigned stays silent.
    differences = []
    current = ["-"]

    def begin_cell(cell_a, cell_b):
        current[0] = cell_a.name if cell_a is not None else cell_b.name

    def note(kind):
        def record(*args):
            differences.append(f"{kind} in {current[0]}")
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    for event in ("cell_in_a_only", "cell_in_b_only", "begin_inst_differences", "begin_polygon_differences",
                  "begin_box_differences", "begin_path_differences", "begin_text_differences",
                  "begin_edge_differences", "layer_in_a_only", "layer_in_b_only", "cell_name_differs",
                  "dbu_differs", "bbox_differs", "per_layer_bbox_differs"):
        getattr(diff, f"on_{event}").__iadd__(note(event.replace("begin_", "")))
    same = diff.compare(layout_a, layout_b, 0)

    cells = top_a.called_cells().__len__()
    instances = top_a.child_instances()
    print(f"compared {len(kept_a)} layers below Metal1 ({', '.join(sorted(kept_a))})")
    print(f"top cell {top_a.name}: {cells} cells below it, {instances} instances")
    if not same or differences:
        counts = {}
        for kind in differences:
            counts[kind] = counts.get(kind, 0) + 1
        for kind, count in sorted(counts.items()):
            print(f"difference: {kind}: {count}")
        print("FAIL: the layers below Metal1 differ")
        return 1
    print("PASS: every layer below Metal1 is the same in both files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
