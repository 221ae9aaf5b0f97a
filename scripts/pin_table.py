import argparse
import csv
import sys


class DefError(Exception):
    pass


# FABRIC ORDER
def read_order(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("order,") or not line.strip():
                continue
            order, pin, group, layer = line.strip().split(",")
            rows.append({"order": int(order), "pin": pin, "group": group, "layer": layer})
    if not rows:
        raise DefError(f"{path} lists no pins")
    return rows


# DEF PINS
# Only the header and the PINS section are read. Every statement of a pin must be understood, since a shape left
# out would move the pin or drop it from the table.
def statements(handle):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END PINS"):
            if text:
                raise DefError("PINS ends inside a statement")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise DefError("no END PINS")


def parse_pin(statement, units):
    tokens = statement.rstrip(";").split()
    if tokens[0] != "-":
        raise DefError(f"unread pin statement: {statement[:80]}")
    pin = {"name": tokens[1], "direction": "", "use": "", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"unread token {tokens[index]} in pin {pin['name']}")
        keyword = tokens[index + 1]
        if keyword == "NET":
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index + 2]
            index += 3
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
            index += 2
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[index + 2]
            points = tokens[index + 3:index + 11]
            if points[0] != "(" or points[3] != ")" or points[4] != "(" or points[7] != ")":
                raise DefError(f"unread shape of pin {pin['name']}: {' '.join(points)}")
            x0, y0, x1, y1 = (int(points[i]) for i in (1, 2, 5, 6))
            port["shapes"].append((layer, x0, y0, x1, y1))
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise DefError(f"pin {pin['name']} is placed before any shape")
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise DefError(f"unread placement of pin {pin['name']}")
            orient = tokens[index + 6]
            if orient != "N":
                raise DefError(f"pin {pin['name']} has orientation {orient}, which this table does not turn")
            port["origin"] = (int(tokens[index + 3]), int(tokens[index + 4]))
            index += 7
        else:
            raise DefError(f"unread keyword {keyword} in pin {pin['name']}")
    shapes = []
    for item in pin["ports"]:
        if item["origin"] is None:
            raise DefError(f"pin {pin['name']} has an unplaced port")
        ox, oy = item["origin"]
        for layer, x0, y0, x1, y1 in item["shapes"]:
            shapes.append((layer, (ox + x0) / units, (oy + y0) / units, (ox + x1) / units, (oy + y1) / units))
    if not shapes:
        raise DefError(f"pin {pin['name']} has no shape")
    pin["shapes"] = shapes
    return pin


def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise DefError(f"unread DIEAREA: {line.strip()}")
                die = numbers
            elif words[:1] == ["PINS"]:
                if units is None or die is None:
                    raise DefError("PINS before UNITS or DIEAREA")
                count = int(words[1])
                pins = [parse_pin(statement, units) for statement in statements(handle)]
                if len(pins) != count:
                    raise DefError(f"PINS announces {count} pins and holds {len(pins)}")
                break
    if not pins:
        raise DefError(f"no PINS section in {path}")
    return [value / units for value in die], pins


# COMPARISON
def compare(order, table, die_top):
    faults = []
    expected = [row["pin"] for row in order]
    placed = [row["pin"] for row in table]
    missing = sorted(set(expected) - set(placed))
    extra = sorted(set(placed) - set(expected))
    if missing:
        faults.append(f"{len(missing)} pins of the fabric's order are not in the DEF, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} DEF pins are not in the fabric's order, first {extra[0]}")
    for row in table:
        if abs(row["top"] - die_top) > 1e-6:
            faults.append(f"{row['pin']} is not on the north edge (top at {row['top']:.3f}, die at {die_top:.3f})")
    for left, right in zip(table, table[1:]):
        if abs(left["x"] - right["x"]) < 1e-6:
            faults.append(f"{left['pin']} and {right['pin']} share x = {left['x']:.3f}, so their order is undecided")
    common = [pin for pin in placed if pin in set(expected)]
    wanted = [pin for pin in expected if pin in set(placed)]
    swapped = [(index, want, got) for index, (want, got) in enumerate(zip(wanted, common)) if want != got]
    for index, want, got in swapped[:10]:
        faults.append(f"position {index} from the west: {got}, where the fabric's order has {want}")
    if len(swapped) > 10:
        faults.append(f"{len(swapped) - 10} more positions out of order")
    layers = {row["pin"]: row["layer"] for row in order}
    for row in table:
        if row["pin"] in layers and row["layer"] != layers[row["pin"]]:
            faults.append(f"{row['pin']} is on {row['layer']}, where the fabric's order has {layers[row['pin']]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block from its DEF, held to the fabric's order.")
    parser.add_argument("def_file")
    parser.add_argument("order_file")
    parser.add_argument("--table", required=True, help="signal pins, west to east")
    parser.add_argument("--bumps", required=True, help="supply bumps")
    arguments = parser.parse_args()

    try:
        order = read_order(arguments.order_file)
        die, pins = read_def(arguments.def_file)
    except (DefError, OSError, ValueError) as error:
        print(f"PIN TABLE FAIL: {error}")
        return 1

    groups = {row["pin"]: row["group"] for row in order}
    table = []
    bumps = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                bumps.append({"net": pin["name"], "layer": layer, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
                              "width": x1 - x0, "height": y1 - y0})
            continue
        if len(pin["shapes"]) != 1:
            print(f"PIN TABLE FAIL: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
            return 1
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        table.append({"pin": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
                      "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "top": y1,
                      "interface": groups.get(pin["name"], "")})
    table.sort(key=lambda row: row["x"])
    bumps.sort(key=lambda row: (row["net"], row["x"], row["y"]))

    with open(arguments.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "layer", "x", "y", "interface"])
        for row in table:
            writer.writerow([row["pin"], row["direction"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                             row["interface"]])
    with open(arguments.bumps, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "layer", "x", "y", "width", "height"])
        for row in bumps:
            writer.writerow([row["net"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['width']:.3f}",
                             f"{row['height']:.3f}"])

    faults = compare(order, table, die[3])
    for fault in faults:
        print(f"FAIL: {fault}")
    counts = {}
    for row in bumps:
        counts[row["net"]] = counts.get(row["net"], 0) + 1
    print("bumps: " + ", ".join(f"{net} {count}" for net, count in sorted(counts.items())))
    if faults:
        print(f"PIN TABLE FAIL: {len(faults)} differences from the fabric's order in {arguments.def_file}")
        return 1
    print(f"PIN TABLE PASS: {len(table)} signal pins on the north edge in the fabric's order and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
