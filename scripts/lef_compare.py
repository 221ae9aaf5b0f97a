"""Compare the hand-off LEF abstract with the routed top's DEF.

Usage: python3 scripts/lef_compare.py ABSTRACT.lef ROUTED.def CLOSED_LAYERS STRAP_LAYERS

CLOSED_LAYERS and STRAP_LAYERS are comma-separated. The outline must equal the
die, and every pin of the DEF must stand in the LEF with the same direction,
layers and rectangles, and no other. Each supply pin's rectangles must lie on
an M9 strap of its own net. A closed layer must be obstructed over the whole
die but for the columns above the pins on that layer, and never over a pin. A
strap layer must be obstructed exactly where the supply straps run, less the
bumps. A line that cannot be read, or a missing section, fails the check.
"""
import re
import sys

import klayout.db as db

SUPPLY_USES = ("POWER", "GROUND")
PIN_CLEARANCE = 0.1  # um a hole may reach beyond its pin on either side


class ParseError(Exception):
    pass


# LEF
def parse_lef(path):
    macro = {"pins": {}, "obs": {}}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    pin = None
    port = None
    obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        if pin is not None:
            if key == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                port = True
            elif key == "END" and len(words) == 1 and port:
                port = None
            elif key == "LAYER" and port:
                layer = words[1]
            elif key == "RECT" and port and layer:
                pin["rects"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            else:
                raise ParseError(f"{where}: unexpected line in PIN {pin['name']}: {line}")
        elif obs:
            if key == "END" and len(words) == 1:
                obs = False
            elif key == "LAYER":
                layer = words[1]
                macro["obs"].setdefault(layer, [])
            elif key == "RECT" and layer:
                macro["obs"][layer].append(tuple(round(float(value), 3) for value in words[1:5]))
            else:
                raise ParseError(f"{where}: unexpected line in OBS: {line}")
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        elif key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS":
            macro["class"] = words[1]
        elif key == "FOREIGN":
            macro["foreign"] = words[1:]
        elif key == "ORIGIN":
            macro["origin"] = tuple(float(value) for value in words[1:3])
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (round(float(words[1]), 3), round(float(words[3]), 3))
        elif key == "PIN":
            if words[1] in macro["pins"]:
                raise ParseError(f"{where}: PIN {words[1]} is written twice")
            pin = {"name": words[1], "rects": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            obs = True
            layer = None
        elif key == "END" and words[1:] in ([macro.get("name")], ["LIBRARY"]):
            continue
        else:
            raise ParseError(f"{where}: unexpected line: {line}")
    for field in ("name", "class", "origin", "size"):
        if field not in macro:
            raise ParseError(f"{path}: no {field.upper()} in the macro")
    return macro


# DEF
def def_statements(lines, start, end_marker):
    """Join the section's lines into statements that end with ';'."""
    statement = []
    for line in lines[start:]:
        text = line.strip()
        if text.startswith(end_marker):
            if statement:
                raise ParseError(f"unterminated statement before {end_marker}: {' '.join(statement)[:80]}")
            return
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ParseError(f"no {end_marker}")


def section_start(lines, name):
    for index, line in enumerate(lines):
        if line.startswith(name + " "):
            return index + 1
    raise ParseError(f"no {name} section")


def parse_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"pins": {}, "straps": {}}
    for line in lines[:200]:
        if line.startswith("DESIGN "):
            design["name"] = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise ParseError(f"{path}: the die is not a rectangle: {line}")
            design["die_dbu"] = tuple(numbers)
    for field in ("name", "dbu", "die_dbu"):
        if field not in design:
            raise ParseError(f"{path}: no {field} in the header")
    scale = design["dbu"]
    design["die"] = tuple(round(value / scale, 3) for value in design["die_dbu"])

    # PINS
    rect_pattern = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place_pattern = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(lines, section_start(lines, "PINS"), "END PINS"):
        head = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not head:
            raise ParseError(f"{path}: unreadable pin: {statement[:80]}")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pin = {"name": name, "direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "rects": []}
        ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
        for port in ports:
            place = place_pattern.search(port)
            if not place:
                raise ParseError(f"{path}: pin {name} has a port that is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ParseError(f"{path}: pin {name} is placed in orientation {orient}, which this check does not read")
            for layer, x0, y0, x1, y1 in rect_pattern.findall(port):
                box = (x + int(x0), y + int(y0), x + int(x1), y + int(y1))
                pin["rects"].append((layer, tuple(round(value / scale, 3) for value in box)))
            if not rect_pattern.search(port):
                raise ParseError(f"{path}: pin {name} has a port without a rectangle")
        design["pins"][name] = pin

    # SUPPLY STRAPS
    wire_pattern = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for statement in def_statements(lines, section_start(lines, "SPECIALNETS"), "END SPECIALNETS"):
        head = re.match(r"- (\S+) ", statement)
        if not head:
            raise ParseError(f"{path}: unreadable special net: {statement[:80]}")
        net = head.group(1)
        for layer, width, x0, y0, x1, y1 in wire_pattern.findall(statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) // 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise ParseError(f"{path}: a diagonal wire on {net}")
            design["straps"].setdefault(net, {}).setdefault(layer, []).append(box)

    # SIGNAL WIRING
    design["signal_layers"] = set()
    for line in lines[section_start(lines, "NETS"):]:
        if line.startswith("END NETS"):
            break
        layer = re.search(r"(?:\+ ROUTED|NEW) (\S+) ", line)
        if layer:
            design["signal_layers"].add(layer.group(1))
    return design


# GEOMETRY
def region(boxes, scale):
    result = db.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    result.merge()
    return result


def region_dbu(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*box))
    result.merge()
    return result


def first_box(area, scale):
    box = area.bbox()
    return f"({box.left / scale:.3f} {box.bottom / scale:.3f}) to ({box.right / scale:.3f} {box.top / scale:.3f})"


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    lef_path, def_path = argv[0], argv[1]
    closed_layers = [layer for layer in argv[2].split(",") if layer]
    strap_layers = [layer for layer in argv[3].split(",") if layer]
    try:
        macro = parse_lef(lef_path)
        design = parse_def(def_path)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"LEF COMPARE FAIL: {error}")
        return 1
    faults = []
    scale = design["dbu"]

    # OUTLINE
    die = design["die"]
    if macro["name"] != design["name"]:
        faults.append(f"macro {macro['name']} against design {design['name']}")
    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")
    if macro["origin"] != (0.0, 0.0) or die[0:2] != (0.0, 0.0):
        faults.append(f"origin {macro['origin']} with the die at {die[0:2]}")
    if macro["size"] != (round(die[2] - die[0], 3), round(die[3] - die[1], 3)):
        faults.append(f"size {macro['size'][0]} by {macro['size'][1]}, die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f}")

    # PINS
    lef_names = set(macro["pins"])
    def_names = set(design["pins"])
    for name in sorted(def_names - lef_names):
        faults.append(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(lef_names - def_names):
        faults.append(f"pin {name} is in the LEF and not in the DEF")
    supply = 0
    for name in sorted(def_names & lef_names):
        lef_pin, def_pin = macro["pins"][name], design["pins"][name]
        if lef_pin.get("direction") != def_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin.get('direction')} against {def_pin['direction']}")
        is_supply = def_pin["use"] in SUPPLY_USES
        if is_supply and lef_pin.get("use") != def_pin["use"]:
            faults.append(f"pin {name}: use {lef_pin.get('use')} against {def_pin['use']}")
        if not is_supply and lef_pin.get("use") not in ("SIGNAL", "CLOCK"):
            faults.append(f"pin {name}: use {lef_pin.get('use')} on a signal pin")
        if sorted(lef_pin["rects"]) != sorted(def_pin["rects"]):
            only_lef = sorted(set(lef_pin["rects"]) - set(def_pin["rects"]))
            only_def = sorted(set(def_pin["rects"]) - set(lef_pin["rects"]))
            faults.append(f"pin {name}: rectangles differ, LEF only {only_lef[:2]}, DEF only {only_def[:2]}")
        if is_supply:
            supply += 1
            straps = region_dbu(design["straps"].get(name, {}).get("M9", []))
            for layer, box in lef_pin["rects"]:
                bump = region([box], scale)
                if layer != "M9" or not (bump - straps).is_empty():
                    faults.append(f"supply pin {name}: {layer} {box} is not on an M9 strap of {name}")
            if not lef_pin["rects"]:
                faults.append(f"supply pin {name} has no bump")
    if supply == 0:
        faults.append("no supply pin")

    # OBSTRUCTIONS
    die_region = region([die], scale)
    for layer in closed_layers + strap_layers:
        if layer not in macro["obs"] or not macro["obs"][layer]:
            faults.append(f"no obstruction on {layer}")
    for layer in sorted(set(macro["obs"]) - set(closed_layers) - set(strap_layers)):
        faults.append(f"obstruction on {layer}, which is neither closed nor a strap layer")
    for layer in closed_layers:
        if layer not in macro["obs"]:
            continue
        obstruction = region(macro["obs"][layer], scale)
        pins = region([box for pin in design["pins"].values() for pin_layer, box in pin["rects"] if pin_layer == layer],
                      scale)
        columns = region([(box[0] - PIN_CLEARANCE, box[1], box[2] + PIN_CLEARANCE, die[3])
                          for pin in design["pins"].values() for pin_layer, box in pin["rects"] if pin_layer == layer],
                         scale)
        outside = obstruction - die_region
        over_pins = obstruction & pins
        open_area = die_region - obstruction - columns
        if not outside.is_empty():
            faults.append(f"obstruction on {layer} outside the die at {first_box(outside, scale)}")
        if not over_pins.is_empty():
            faults.append(f"obstruction on {layer} over a pin at {first_box(over_pins, scale)}")
        if not open_area.is_empty():
            faults.append(f"{layer} is open at {first_box(open_area, scale)}, away from every pin")
    bumps = {}
    for pin in design["pins"].values():
        if pin["use"] in SUPPLY_USES:
            for layer, box in pin["rects"]:
                bumps.setdefault(layer, []).append(box)
    for layer in strap_layers:
        if layer not in macro["obs"]:
            continue
        obstruction = region(macro["obs"][layer], scale)
        straps = region_dbu([box for layers in design["straps"].values() for box in layers.get(layer, [])])
        if straps.is_empty():
            faults.append(f"no supply straps on {layer} in the DEF")
        if layer in design["signal_layers"]:
            faults.append(f"signal wiring on {layer}, which the abstract obstructs only at the straps")
        expected = (straps & die_region) - region(bumps.get(layer, []), scale)
        missing = expected - obstruction
        extra = obstruction - expected
        if not missing.is_empty():
            faults.append(f"strap on {layer} not obstructed at {first_box(missing, scale)}")
        if not extra.is_empty():
            faults.append(f"obstruction on {layer} off the straps or over a bump at {first_box(extra, scale)}")

    pins_checked = len(def_names & lef_names)
    print(f"{macro['name']}: {macro['size'][0]} x {macro['size'][1]} um, {pins_checked} pins ({supply} supply), "
          f"obstructions on {', '.join(sorted(macro['obs']))}")
    for fault in faults:
        print(f"  fail {fault}")
    if faults:
        print(f"LEF COMPARE FAIL: {len(faults)} differences")
        return 1
    print("LEF COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
