#!/usr/bin/env python3

import re
import sys

FLIP_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$ff"}


# A flip-flop is named by its output wire where it has a plain one, else by its cell.
def register_name(cell_name, q_signal):
    match = re.match(r"^\\(gold|gate)\.(\S+)( \[\d+(:\d+)?\])?$", q_signal)
    if match:
        return match.group(1), match.group(2) + (match.group(3) or "")
    match = re.match(r"^\$flatten\\(gold|gate)\.(.*)$", cell_name)
    if match:
        return match.group(1), re.sub(r"\$\d+$", "", match.group(2))
    return None, None


def read_differing(path):
    differing = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            differing[words[0]] = words[1] if len(words) > 1 else None
    return differing


def listed(name, differing):
    if "*" in differing:
        return "*"
    for entry in differing:
        if name == entry or name[len(entry):len(entry) + 1] in (" ", "[", ".") and name.startswith(entry):
            return entry
    return None


def main(source, target, reset, differing):
    lines = open(source).read().split("\n")

    # REGISTERS OF THE MITER
    found = {"gold": {}, "gate": {}}
    repeated = set()
    wires = set()
    cell = None
    inside = False
    module_start = module_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if line == "module \\miter":
            inside = True
            module_start = number + 1
        elif inside and line == "end":
            module_end = number
            inside = False
        if not inside:
            continue
        if line.startswith("  wire "):
            wires.add(words[-1])
        elif line.startswith("  cell ") and words[1] in FLIP_FLOPS:
            cell = {"name": words[2], "type": words[1], "width": None, "q": None, "d": None}
        elif cell and words[:2] == ["parameter", "\\WIDTH"]:
            cell["width"] = int(words[2])
        elif cell and words[:2] == ["connect", "\\Q"]:
            cell["q"] = line.split("\\Q", 1)[1].strip()
        elif cell and words[:2] == ["connect", "\\D"]:
            cell["d"] = line.split("\\D", 1)[1].strip()
        elif cell and line == "  end":
            side, name = register_name(cell["name"], cell["q"])
            if side:
                if name in found[side]:
                    repeated.add(name)
                found[side][name] = cell
            cell = None

    for name in repeated:
        for side in found:
            found[side].pop(name, None)
    unpaired = sorted(set(found["gold"]) ^ set(found["gate"]) | repeated)
    pairs = []
    for name in sorted(set(found["gold"]) & set(found["gate"])):
        if {found["gold"][name]["type"], found["gate"][name]["type"]} != {"$dff"}:
            sys.exit(f"couple: {name} is not a plain flip-flop; map enables and resets first")
        if found["gold"][name]["width"] == found["gate"][name]["width"]:
            pairs.append((name, found["gold"][name], found["gate"][name]))
        else:
            unpaired.append(name)

    unknown = [entry for entry in differing
               if entry != "*" and not any(listed(name, {entry: None}) for name, _, _ in pairs)]
    if unknown:
        sys.exit("couple: no register pair for " + ", ".join(unknown))

    # FIRST CYCLE
    # The reset is held in the first cycle only, so later cycles cover resets at any time.
    added_wires = ["  wire $couple$init", "  wire $couple$later", "  wire $couple$reset_low"]
    added_cells = ["  cell $initstate $couple$initstate",
                   "    connect \\Y $couple$init",
                   "  end"]
    added_cells += not_cell("$couple$not_init", "$couple$init", "$couple$later")
    added_cells += not_cell("$couple$reset_invert", "\\" + reset, "$couple$reset_low")
    added_cells += ["  cell $assume $couple$reset_assume",
                    "    connect \\A $couple$reset_low",
                    "    connect \\EN $couple$init",
                    "  end"]

    # PAIRS
    # A register not listed as apart is merged: the mutated side reads the original's register, and its own
    # next value is asserted equal to the original's at every edge. The assertion is proved with the ports,
    # so the merge does not weaken the proof, and the solver sees the two sides' shared logic as one.
    # A register kept apart reads the original's value in the first cycle only.
    renamed = {}
    removed = set()
    names = []
    merged_bits = free_bits = 0
    for index, (name, gold, gate) in enumerate(pairs):
        width = gold["width"]
        entry = listed(name, differing)
        if entry is None:
            merged_bits += width
            names.append(f"merged{index} {name}")
            removed.add(gate["name"])
            added_cells += [f"  connect {gate['q']} {gold['q']}"]
            added_cells += equal_check(f"$couple$merged{index}", gate["d"], gold["d"], width, "1'1", added_wires)
            continue
        free_bits += width
        raw = f"$couple$raw{index}"
        renamed[gate["name"]] = raw
        added_wires.append(f"  wire width {width} {raw}")
        added_cells += [f"  cell $mux $couple$start{index}",
                        f"    parameter \\WIDTH {width}",
                        f"    connect \\A {raw}",
                        f"    connect \\B {gold['q']}",
                        "    connect \\S $couple$init",
                        f"    connect \\Y {gate['q']}",
                        "  end"]
        condition = differing[entry]
        if condition:
            if "\\gold." + condition not in wires:
                sys.exit(f"couple: no signal gold.{condition} for the lemma on {name}")
            names.append(f"lemma{index} {name}")
            enable = f"$couple$when{index}"
            added_wires.append(f"  wire {enable}")
            added_cells += ["  cell $and $couple$when_cell" + str(index),
                            "    parameter \\A_SIGNED 0",
                            "    parameter \\B_SIGNED 0",
                            "    parameter \\A_WIDTH 1",
                            "    parameter \\B_WIDTH 1",
                            "    parameter \\Y_WIDTH 1",
                            "    connect \\A $couple$later",
                            f"    connect \\B \\gold.{condition}",
                            f"    connect \\Y {enable}",
                            "  end"]
            added_cells += equal_check(f"$couple$lemma{index}", gate["q"], gold["q"], width, enable, added_wires)

    kept = []
    cell_name = None
    for line in lines:
        if line.startswith("  cell "):
            cell_name = line.split()[2]
            if cell_name in removed:
                while kept and kept[-1].startswith("  attribute "):
                    kept.pop()
        if cell_name in removed:
            if line == "  end":
                cell_name = None
            continue
        if cell_name in renamed and line.startswith("    connect \\Q "):
            line = f"    connect \\Q {renamed[cell_name]}"
        elif line == "  end":
            cell_name = None
        kept.append(line)
    lines = kept
    module_start = lines.index("module \\miter") + 1
    module_end = next(number for number in range(module_start, len(lines)) if lines[number] == "end")

    lines[module_end:module_end] = added_cells
    lines[module_start:module_start] = added_wires
    open(target, "w").write("\n".join(lines))
    print(f"registers paired: {len(pairs)}, merged {merged_bits} bits, kept apart {free_bits} bits; "
          f"unpaired: {len(unpaired)}" + (" (" + ", ".join(unpaired) + ")" if unpaired else ""))
    print("\n".join(names))


def not_cell(name, source, target):
    return [f"  cell $not {name}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {source}",
            f"    connect \\Y {target}",
            "  end"]


def equal_check(name, first, second, width, enable, wires):
    wires.append(f"  wire {name}$equal")
    return [f"  cell $eq {name}$compare",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {first}",
            f"    connect \\B {second}",
            f"    connect \\Y {name}$equal",
            "  end",
            f"  cell $assert {name}$check",
            f"    connect \\A {name}$equal",
            f"    connect \\EN {enable}",
            "  end"]


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: couple.py MITER.il OUTPUT.il RESET APART")
    main(sys.argv[1], sys.argv[2], sys.argv[3], read_differing(sys.argv[4]))
