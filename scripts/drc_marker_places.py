"""Sort the markers of sign-off's drc windows by rule and by place.

Usage: $PYTHON_EXE scripts/drc_marker_places.py DRC_FOLDER DEF LEF [LEF ...] [--edge UM]

DRC_FOLDER is a sign-off run's drc/ folder, with a windowN.gds and a
windowN.lyrdb for each window of the deck. DEF is the level's routed DEF, and
the LEFs give the sizes of its macros (partitions, sensor, memories).

Each window's GDS holds the wires and cells that touch the window, whole, and
the vias inside it, so that shapes near its sides lack their neighbours. The
window is taken as the median box of its via layers. A marker more than --edge
um (0.3 by default) outside that box counts as outside the window, and one
that reaches within --edge um of its sides as at the window's edge. Every other marker
is placed by its centre: inside a macro instance (by master), or in the
level's own area.

sign-off's violations.txt in the same folder lists the markers it counted.
Each window marker is matched to it by its box. The script prints, for each
rule, the markers in all, those counted, and those not counted by the place
of their centre (inside each macro master, or in the level's own area), with
how many of the latter lie at or beyond their window's side.
A window without its GDS, a missing or unreadable violations.txt, a counted
marker that matches no window marker, a report that cannot be parsed, a marker whose
coordinates cannot be read, or a folder without reports fails the script.
"""
import glob
import os
import re
import statistics
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit's via layers from V1 up. A window's GDS holds whole wires and cells that touch the window, but only the
# vias inside it, so the vias give the window's box.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{path}: no vias")
    return tuple(statistics.median(box[i] for box in boxes) for i in range(4))


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    for item in items.findall("item"):
        category = item.findtext("category")
        value = item.find("values/value")
        if category is None or value is None or ":" not in (value.text or ""):
            raise ValueError(f"{path}: an item without a category or a value")
        # The deck names some rules with their description appended; keep the name.
        rule = category.strip().strip("'").strip()
        rule = re.split(r"\s|(?<=\d)(?=[A-Z]{2,}\.)", rule, maxsplit=1)[0] or "(no name)"
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text.split(":", 1)[1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise ValueError(f"{path}: cannot read the marker '{value.text}'")
        xs, ys = numbers[0::2], numbers[1::2]
        yield rule, (min(xs), min(ys), max(xs), max(ys))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_macros(def_path, sizes):
    """Instances of the listed masters, as (master, x0, y0, x1, y1) in um."""
    macros = []
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        in_components = False
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match and match.group(2) in sizes:
                    master = match.group(2)
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    width, height = sizes[master]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((master, x, y, x + width, y + height))
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    return macros


def read_counted(path):
    """sign-off's violations.txt: the markers it counted, as a multiset of boxes."""
    counted = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            key = tuple(round(float(word), 4) for word in words[1:])
            counted[key] = counted.get(key, 0) + 1
    return counted


def main(argv):
    edge = 0.3
    if "--edge" in argv:
        at = argv.index("--edge")
        edge = float(argv[at + 1])
        argv = argv[:at] + argv[at + 2:]
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    folder, def_path, lefs = argv[1], argv[2], argv[3:]
    macros = read_macros(def_path, read_lef_sizes(lefs))
    counted = read_counted(os.path.join(folder, "violations.txt"))
    in_violations = sum(counted.values())
    reports = sorted(glob.glob(os.path.join(folder, "window*.lyrdb")),
                     key=lambda path: int(re.search(r"window(\d+)\.lyrdb$", path).group(1)))
    if not reports:
        raise ValueError(f"{folder}: no window reports")
    masters = sorted({macro[0] for macro in macros})
    places = ["counted", "beside"] + masters + ["own area"]
    table = {}
    for report in reports:
        gds = report[:-len(".lyrdb")] + ".gds"
        if not os.path.exists(gds):
            raise ValueError(f"{gds}: missing")
        left, bottom, right, top = window_box(gds)
        for rule, box in read_markers(report):
            row = table.setdefault(rule, dict.fromkeys(places, 0))
            key = tuple(round(value, 4) for value in box)
            if counted.get(key):
                counted[key] -= 1
                row["counted"] += 1
                continue
            x0, y0, x1, y1 = box
            if x1 < left + edge or y1 < bottom + edge or x0 > right - edge or y0 > top - edge:
                row["beside"] += 1
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            place = next((m[0] for m in macros if m[1] <= cx <= m[3] and m[2] <= cy <= m[4]), "own area")
            row[place] += 1
    unmatched = sum(counted.values())
    print(f"windows: {len(reports)}; markers in violations.txt: {in_violations:,}, of which {unmatched:,} "
          f"match no window marker; macros: " + ", ".join(f"{sum(m[0] == n for m in macros)} {n}" for n in masters))
    print("Markers that sign-off did not count, by the place of their centre; 'beside' counts those of them that lie")
    print(f"within {edge} um of their window's via box or beyond it.")
    widths = [max(10, len(place) + 2) for place in places]
    print("rule".ljust(18) + "all".rjust(10) + "".join(place.rjust(w) for place, w in zip(places, widths)))
    totals = dict.fromkeys(places, 0)
    for rule in sorted(table, key=lambda r: -table[r]["counted"] - sum(table[r][m] for m in masters + ["own area"])):
        row = table[rule]
        for place in places:
            totals[place] += row[place]
        every = row["counted"] + sum(row[m] for m in masters + ["own area"])
        print(rule.ljust(18) + f"{every:>10,}" + "".join(f"{row[place]:>{w},}" for place, w in zip(places, widths)))
    every = totals["counted"] + sum(totals[m] for m in masters + ["own area"])
    print("total".ljust(18) + f"{every:>10,}" + "".join(f"{totals[place]:>{w},}" for place, w in zip(places, widths)))
    if unmatched:
        raise ValueError(f"{unmatched} markers of violations.txt match no window marker")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (ValueError, OSError, ElementTree.ParseError) as error:
        print(f"DRC MARKER PLACES FAIL: {error}")
        sys.exit(1)
