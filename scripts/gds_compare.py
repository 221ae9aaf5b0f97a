"""Compare the hand-off GDS with the GDS that sign-off reads, cell by cell.

Usage: python3 scripts/gds_compare.py SIGNED_OFF.gds HANDOFF.gds TOP STAND_IN [STAND_IN ...]

Both files are streamed from the same routed DEF with the same cell and
partition layouts. They may differ only inside the stand-in cells (the
memories and the sensor, which have no layout of their own): the hand-off
file draws their outline and pins, the other leaves them empty. The check
empties each stand-in cell in both, then compares the two layouts cell by
cell (shapes on every layer that is not empty then, texts, instances and their placements). It
passes only if both have the top cell and every stand-in cell, and nothing
else differs. Any difference, missing cell or unreadable file fails.
"""
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    signed_off, handoff, top = argv[0], argv[1], argv[2]
    stand_ins = argv[3:]
    layouts = {}
    for name, path in (("signed-off", signed_off), ("hand-off", handoff)):
        try:
            layouts[name] = load(path)
        except Exception as error:  # a file that cannot be read fails the check
            print(f"GDS COMPARE FAIL: cannot read the {name} GDS {path}: {error}")
            return 1
    failed = False
    for name, layout in layouts.items():
        if not layout.has_cell(top):
            print(f"GDS COMPARE FAIL: the {name} GDS has no cell {top}")
            failed = True
        for cell_name in stand_ins:
            if not layout.has_cell(cell_name):
                print(f"GDS COMPARE FAIL: the {name} GDS has no stand-in cell {cell_name}")
                failed = True
            else:
                layout.cell(cell_name).clear()
        # A layer that only the stand-ins drew is empty now, and is dropped.
        for index in list(layout.layer_indexes()):
            if all(cell.shapes(index).is_empty() for cell in layout.each_cell()):
                layout.delete_layer(index)
        print(f"{name}: {layout.cells()} cells, {layout.layers()} layers")
    if failed:
        return 1
    differences = []
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell only in the signed-off GDS: {cell.name}")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell only in the hand-off GDS: {cell.name}")
    diff.on_polygon_in_a_only = lambda polygon, prop_id: differences.append(f"polygon only in the signed-off GDS: {polygon}")
    diff.on_polygon_in_b_only = lambda polygon, prop_id: differences.append(f"polygon only in the hand-off GDS: {polygon}")
    diff.on_box_in_a_only = lambda box, prop_id: differences.append(f"box only in the signed-off GDS: {box}")
    diff.on_box_in_b_only = lambda box, prop_id: differences.append(f"box only in the hand-off GDS: {box}")
    diff.on_path_in_a_only = lambda path, prop_id: differences.append(f"path only in the signed-off GDS: {path}")
    diff.on_path_in_b_only = lambda path, prop_id: differences.append(f"path only in the hand-off GDS: {path}")
    diff.on_text_in_a_only = lambda text, prop_id: differences.append(f"text only in the signed-off GDS: {text}")
    diff.on_text_in_b_only = lambda text, prop_id: differences.append(f"text only in the hand-off GDS: {text}")
    diff.on_instance_in_a_only = lambda inst, prop_id: differences.append(f"instance only in the signed-off GDS: {inst}")
    diff.on_instance_in_b_only = lambda inst, prop_id: differences.append(f"instance only in the hand-off GDS: {inst}")
    diff.on_layer_in_a_only = lambda layer: differences.append(f"layer only in the signed-off GDS: {layer}")
    diff.on_layer_in_b_only = lambda layer: differences.append(f"layer only in the hand-off GDS: {layer}")
    diff.on_bbox_differs = lambda a, b: differences.append(f"bounding box differs: {a} against {b}")
    same = diff.compare(layouts["signed-off"], layouts["hand-off"],
                        db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose)
    if not same or differences:
        shown = differences[:20]
        for line in shown:
            print(f"  {line}")
        if len(differences) > len(shown):
            print(f"  ... and {len(differences) - len(shown)} more")
        print(f"GDS COMPARE FAIL: {len(differences) or 'some'} differences outside the stand-in cells "
              f"{', '.join(stand_ins)}")
        return 1
    print(f"GDS COMPARE PASS: {top} equal in both files outside the stand-in cells {', '.join(stand_ins)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
