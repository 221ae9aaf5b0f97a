"""Check that every shape of a block's GDS lies inside the outline of its LEF abstract.

Usage: python3 scripts/gds_outline.py BLOCK.gds ABSTRACT.lef

The outline is the abstract's SIZE, placed by its ORIGIN. The GDS cell of the
macro's name is read with everything below it, on every layer and datatype,
and a shape that reaches outside the outline by any amount fails the check. For
each layer that does, the check prints how far its shapes reach and how many
shapes cross each edge. A missing file, a missing cell or macro, a LEF without
SIZE, or a GDS with no shape at all fails too.
"""
import re
import sys

import klayout.db as db


class CheckError(Exception):
    pass


def read_outline(path):
    """The macro's name and outline (x0, y0, x1, y1) in um from a LEF abstract with one macro."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.strip().rstrip(";").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path}:{number}: a second MACRO {words[1]}; one is expected")
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None and size is None:
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)", " ".join(words))
                if not match:
                    raise CheckError(f"{path}:{number}: unreadable SIZE line: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "ORIGIN" and macro is not None:
                if len(words) != 3:
                    raise CheckError(f"{path}:{number}: unreadable ORIGIN line: {line.strip()}")
                origin = (float(words[1]), float(words[2]))
    if macro is None:
        raise CheckError(f"{path}: no MACRO")
    if size is None:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    x0, y0 = 0.0 - origin[0] + 0.0, 0.0 - origin[1] + 0.0
    return macro, (x0, y0, x0 + size[0], y0 + size[1])


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    gds_path, lef_path = argv[1], argv[2]
    macro, (x0, y0, x1, y1) = read_outline(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    if cell is None:
        raise CheckError(f"{gds_path}: no cell {macro}")
    dbu = layout.dbu
    outline = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
    far = 10 * max(outline.width(), outline.height())
    # The four regions beyond the outline's edges, each reaching far past the cell.
    beyond = {
        "south": db.Box(outline.left - far, outline.bottom - far, outline.right + far, outline.bottom),
        "north": db.Box(outline.left - far, outline.top, outline.right + far, outline.top + far),
        "west": db.Box(outline.left - far, outline.bottom - far, outline.left, outline.top + far),
        "east": db.Box(outline.right, outline.bottom - far, outline.right + far, outline.top + far),
    }
    print(f"outline of {macro} from {lef_path}: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    layers = 0
    failed = []
    for index in layout.layer_indexes():
        box = cell.bbox(index)
        if box.empty():
            continue
        layers += 1
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        if outline.contains(box.p1) and outline.contains(box.p2):
            continue
        crossings = []
        for edge, region in beyond.items():
            # Overlapping, not touching: a shape that ends on the edge stays inside.
            shapes = db.RecursiveShapeIterator(layout, cell, index, region, True)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                crossings.append(f"{count} across the {edge} edge")
        reach = box.to_dtype(dbu)
        failed.append(name)
        print(f"FAIL layer {name}: shapes from ({reach.left:.3f}, {reach.bottom:.3f}) to "
              f"({reach.right:.3f}, {reach.top:.3f}) um; {', '.join(crossings) or 'no shape counted'}")
    if layers == 0:
        raise CheckError(f"{gds_path}: cell {macro} has no shape on any layer")
    if failed:
        print(f"GDS OUTLINE FAIL: {len(failed)} of {layers} layers reach outside the outline")
        return 1
    print(f"GDS OUTLINE PASS: every shape of {layers} layers lies inside the outline")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (CheckError, OSError, RuntimeError) as error:
        print(f"GDS OUTLINE FAIL: {error}")
        sys.exit(1)
