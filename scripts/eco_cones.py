"""Derive a functional patch from two syntheses of the changed module.

Usage: python3 scripts/eco_cones.py ECO_FILE FROZEN.v PATCHED.v FLAT_REGISTERS.tsv OUT.tcl LIBERTY...

FROZEN.v and PATCHED.v are the changed module synthesized on its own from the
frozen and the patched RTL. The registers whose next state differs between the
two are found by simulating both netlists on the same random values of every
register output and input port (4,096 patterns). The logic cones of those
registers are taken from PATCHED.v and written to OUT.tcl as cells and
connections, for flow/eco_patch.tcl to build in the routed database.

ECO_FILE names the module's instance in the level (line "instance NAME") and,
for each input port of the module that a cone reads, the register of the level
that drives it (line "port NAME REGISTER", with the register's RTL name). The
register's instance and output pin come from FLAT_REGISTERS.tsv, the level's
register record; an output that holds the complement gets an inverter. A
register that stands in one netlist only, an unmapped port, a cell without a
function, or a line that cannot be read fails the script.
"""
import gzip
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


class PatchError(Exception):
    pass


# LIBERTY
def read_cells(paths):
    """Cell name to {pin: (direction, function or None)} for every cell of the given Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = cells.setdefault(match.group(1), {})
            groups = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M))
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                text_of_pin = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text_of_pin)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", text_of_pin, re.M)
                if direction:
                    pins[group.group(2)] = (direction.group(1), function.group(1) if function else None)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict of pin values."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda match: "MASK" if match.group(1) == "1" else "0", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# NETLIST
def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and the module's ports, from a flat gate-level netlist."""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
    if len(modules) != 1:
        raise PatchError(f"{path}: expected one module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    if re.search(r"^\s*assign\b", body, re.M):
        raise PatchError(f"{path}: assign statements are not read")
    ports = {}
    for kind, names in re.findall(r"^\s*(input|output|inout)\s+(.*?);", body, re.M | re.S):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", names, re.S)
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in re.split(r"\s*,\s*", rest.strip()):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
        else:
            for name in re.split(r"\s*,\s*", names.strip()):
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections.strip(), re.S):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin joined bit by bit, most significant bit first.
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit[1:].strip() if bit.startswith("\\") else bit
                continue
            pins[pin] = net[1:].strip() if net.startswith("\\") else net
        instances[name] = (cell, pins)
    return instances, ports


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise PatchError(f"{path}: no Liberty for cell {cell} of {name}")
            for pin, net in pins.items():
                if pin not in cells[cell]:
                    raise PatchError(f"{path}: cell {cell} has no pin {pin}")
                if cells[cell][pin][0] == "output" and net:
                    self.driver[net] = (name, pin)
        self.registers = sorted(name for name, (cell, pins) in self.instances.items() if "CLK" in cells[cell])

    def leaf(self, net):
        """A net's leaf (a register or memory output, an input port or a constant), or None for logic."""
        if re.fullmatch(r"1'b[01]", net):
            return ("const", net[-1])
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            raise PatchError(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if "CLK" in self.cells[cell]:
            return ("register", name, pin)
        function = self.cells[cell][pin][1]
        if function in ("0", "1"):
            return ("const", function)
        if function is None:
            raise PatchError(f"{self.path}: output {name}/{pin} of {cell} has no function")
        return None

    def value(self, net, leaves, memo):
        """The net's value on every pattern, given each leaf's random value."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = leaves(leaf)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {pin: value for pin, value in pins.items() if self.cells[cell][pin][0] == "input"}
            waiting = [value for value in inputs.values() if value not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = compile_function(self.cells[cell][out_pin][1])
            memo[current] = eval(function, {"MASK": MASK}, {"pins": {pin: memo[value] for pin, value in inputs.items()}})
            stack.pop()
        return memo[net]

    def cone(self, net, cells):
        """The combinational cells behind a net."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            cells.add(name)
            cell, pins = self.instances[name]
            stack.extend(value for pin, value in pins.items() if self.cells[cell][pin][0] == "input")


def read_eco_file(path):
    instance = None
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "instance" and len(words) == 2:
                instance = words[1]
            elif words[0] == "port" and len(words) == 3:
                ports[words[1]] = words[2]
            else:
                raise PatchError(f"{path}:{number}: unreadable line: {line.strip()}")
    if instance is None:
        raise PatchError(f"{path}: no instance line")
    return instance, ports


def read_register_record(path):
    """RTL register name to (instance, pin, inverted) from a register record of the synthesis."""
    record = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PatchError(f"{path}: unreadable line: {line.strip()}")
            source, fate, instance, pin, polarity, _ = fields
            if fate == "kept":
                record[source] = (instance, pin, polarity == "inverted")
    return record


def main(argv):
    if len(argv) < 7:
        print(__doc__.strip().splitlines()[2])
        return 2
    eco_path, frozen_path, patched_path, record_path, out_path = argv[1:6]
    instance, port_map = read_eco_file(eco_path)
    record = read_register_record(record_path)
    cells = read_cells(argv[6:])
    frozen = Design(frozen_path, cells)
    patched = Design(patched_path, cells)
    if frozen.registers != patched.registers:
        only = sorted(set(frozen.registers) ^ set(patched.registers))
        raise PatchError(f"{len(only)} registers stand in one netlist only, first {only[0]}")

    # CHANGED REGISTERS
    generator = random.Random(1)
    drawn = {}

    def leaves(leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        if leaf not in drawn:
            drawn[leaf] = generator.getrandbits(PATTERNS)
        return drawn[leaf]

    frozen_memo, patched_memo = {}, {}
    changed = [name for name in patched.registers
               if patched.value(patched.instances[name][1]["D"], leaves, patched_memo)
               != frozen.value(frozen.instances[name][1]["D"], leaves, frozen_memo)]
    if not changed:
        raise PatchError("no register's next state differs between the netlists")
    cone_cells = set()
    for name in changed:
        patched.cone(patched.instances[name][1]["D"], cone_cells)

    # PATCH
    lines = [f"# generated by scripts/eco_cones.py from {frozen_path} and {patched_path}"]
    inverters = {}

    def reference(net):
        leaf = patched.leaf(net)
        if leaf is None:
            return f"new {net}"
        if leaf[0] == "register":
            return f"register {{{instance}.{leaf[1]}}} {leaf[2]}"
        if leaf[0] == "const":
            raise PatchError(f"a cone reads the constant {leaf[1]}, which the patch does not carry")
        port = leaf[1]
        if port not in port_map:
            raise PatchError(f"a cone reads input port {port}, which {eco_path} does not map")
        if port_map[port] not in record:
            raise PatchError(f"register {port_map[port]} of {eco_path} is not in {record_path}")
        source, pin, inverted = record[port_map[port]]
        if not inverted:
            return f"register {{{source}}} {pin}"
        if port not in inverters:
            inverters[port] = (f"eco_inverter_{len(inverters)}", source, pin)
        return f"new eco_{port}"

    for name in changed:
        lines.append(f"register {{{instance}.{name}}} {{{reference(patched.instances[name][1]['D'])}}}")
    for name in sorted(cone_cells):
        cell, pins = patched.instances[name]
        lines.append(f"cell {{{name}}} {cell}")
        for pin, net in sorted(pins.items()):
            if cells[cell][pin][0] == "output":
                lines.append(f"pin {{{name}}} {pin} {{new {net}}}")
            else:
                lines.append(f"pin {{{name}}} {pin} {{{reference(net)}}}")
    for port, (name, source, pin) in sorted(inverters.items()):
        lines.append(f"cell {{{name}}} INVx1_ASAP7_75t_R")
        lines.append(f"pin {{{name}}} A {{register {{{source}}} {pin}}}")
        lines.append(f"pin {{{name}}} Y {{new eco_{port}}}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ECO CONES: {len(changed)} registers with a new next state, {len(cone_cells)} cells in their cones, "
          f"{len(inverters)} inverters for ports, written to {out_path}")
    for name in changed:
        print(f"  {instance}.{name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (PatchError, OSError) as error:
        print(f"ECO CONES FAIL: {error}")
        sys.exit(1)
