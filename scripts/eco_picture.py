"""Draw where an ECO's cells stand in a routed partition.

Usage: $PYTHON_EXE scripts/eco_picture.py DEF START_DEF OUT.png LEF [LEF ...]

Every placed cell of DEF is drawn grey, macros dark, and the cells that
START_DEF (the ECO's start) does not have red (fill aside, which the ECO
inserts again under new names), each at its LEF size, with the
die's outline; the picture is 900 pixels wide. The script prints how many
cells it drew of each kind and how many of the start's cells are gone, and
fails when a DEF has no die area, a cell's master is missing from the LEFs,
or no cell was added.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    units, die, cells = None, None, []
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = place.match(line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                  match.group(5)))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, cells


def main(argv):
    if len(argv) < 5:
        print(__doc__.strip().splitlines()[2])
        return 2
    def_path, start_path, out, lefs = argv[1], argv[2], argv[3], argv[4:]
    sizes, classes = lef_sizes(lefs)
    units, die, cells = read_def(def_path)
    # Fill is inserted again after the ECO's routing, under new names, so it is left out of both counts.
    start = {cell[0] for cell in read_def(start_path)[2] if not cell[1].startswith("FILLER")}
    removed = len(start - {cell[0] for cell in cells})
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("outline", "cell", "macro", "eco"), 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))
    counts = {"cell": 0, "macro": 0, "eco": 0}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise ValueError(f"{master} of {name} is in no LEF")
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "eco" if name not in start and not master.startswith("FILLER") else "macro" if classes.get(master) == "BLOCK" else "cell"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
    if counts["eco"] == 0:
        raise ValueError(f"{def_path} has no cell that {start_path} lacks")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = {"outline": ("#000000", 0, 2), "cell": ("#c8c8c8", 0, 0), "macro": ("#505050", 0, 0),
              "eco": ("#e00000", 0, 0)}
    for kind in ("outline", "cell", "macro", "eco"):
        props = lay.LayerPropertiesNode()
        props.source = f"{list(layers).index(kind) + 1}/0@1"
        color, _, width = styles[kind]
        props.fill_color = props.frame_color = int(color[1:], 16)
        props.dither_pattern = 1 if kind == "outline" else 0
        props.width = width if width else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    left, bottom, right, top_y = die
    height = int(900 * (top_y - bottom) / (right - left))
    view.save_image(out, 900, height)
    print(f"ECO PICTURE: {counts['eco']} cells added, {removed} removed, {counts['cell']} other cells, "
          f"{counts['macro']} macros, in {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (ValueError, OSError) as error:
        print(f"ECO PICTURE FAIL: {error}")
        sys.exit(1)
