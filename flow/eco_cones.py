#!/usr/bin/env python3
"""ECO cone copy from the base netlist to the ECO netlist."""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def library_subset(text, keep):
    """The Liberty text with only the cells named in keep. Each cell group is found by matching its braces."""
    out = []
    position = 0
    found = set()
    for match in re.finditer(r'\n(\s*)cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        out.append(text[position:match.start()])
        if match.group(2) in keep:
            out.append(text[match.start():index + 1])
            found.add(match.group(2))
        position = index + 1
    out.append(text[position:])
    missing = keep - found
    if missing:
        sys.exit(f"eco_cones: the library has no cell {' '.join(sorted(missing))}")
    return "".join(out)


def kind_of(cell_type):
    if cell_type.startswith("RM_"):
        return "macro"
    if re.match(r"^sg13g2_s?df", cell_type):
        return "flop"
    if "lgcp" in cell_type:
        return "gate"
    if cell_type in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    return "logic"


def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+_$", "", name)


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def cell_functions(paths):
    """Output functions of the library's cells as Python expressions over their input pins."""
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return functions


class Netlist:
    def __init__(self, path, libraries, work, label):
        cache = os.path.join(work, label + ".json")
        script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
        script += f"read_verilog {path}; write_json {cache}"
        print(f"eco_cones: reading {path}", flush=True)
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        with open(cache) as handle:
            data = json.load(handle)
        modules = [m for m in data["modules"].values() if m.get("cells")]
        if len(modules) != 1:
            sys.exit(f"eco_cones: {path} holds {len(modules)} modules with cells, one expected")
        module = modules[0]

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"eco_cones: cell {name} of {cell['type']} has no known pins")
            pins = {}
            dirs = {}
            for bus, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f"{bus}[{index}]"
                    pins[pin] = bit
                    dirs[pin] = directions[bus]
                    if directions[bus] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
            self.cells[name] = {"type": cell["type"], "pins": pins, "dirs": dirs, "kind": kind_of(cell["type"])}

        self.inputs = {}
        self.outputs = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                name = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                if info["direction"] == "input":
                    self.inputs[bit] = name
                else:
                    self.outputs[name] = bit

        self.registers = {}
        self.keys = {}
        for name, cell in self.cells.items():
            if cell["kind"] == "flop":
                key = register_key(name)
                if key in self.registers:
                    sys.exit(f"eco_cones: two flops hold register {key}")
                self.registers[key] = name
                self.keys[name] = key

    def bits(self):
        return set(self.driver) | set(self.inputs) | {bit for bit in self.loads if bit in ("0", "1")}

    def leaf(self, bit):
        """What a bit is at the cone's edge, or None for the output of a logic gate."""
        if bit in ("0", "1", "x", "z"):
            return ("const", "1" if bit == "1" else "0")
        if bit in self.inputs:
            return ("port", self.inputs[bit])
        if bit not in self.driver:
            return ("undriven", str(bit))
        name, pin = self.driver[bit]
        cell = self.cells[name]
        if cell["kind"] == "flop":
            return ("register", self.keys[name], pin)
        if cell["kind"] == "tie":
            return ("const", "1" if cell["type"] == "sg13g2_tiehi" else "0")
        if cell["kind"] in ("macro", "gate"):
            return (cell["kind"], name, pin)
        return None

    def endpoints(self):
        """Input pins whose cones decide the design: flops, clock gates, macros and output ports."""
        result = {}
        for name, cell in self.cells.items():
            if cell["kind"] in ("logic", "tie"):
                continue
            owner = self.keys[name] if cell["kind"] == "flop" else name
            for pin, direction in cell["dirs"].items():
                if direction == "input":
                    result[(cell["kind"], owner, pin)] = cell["pins"][pin]
        for name, bit in self.outputs.items():
            result[("output", name, "")] = bit
        return result


def cover(expression, pins):
    """On-set of a cell function as BLIF cube lines."""
    lines = []
    for values in itertools.product((False, True), repeat=len(pins)):
        if eval(expression, {"__builtins__": {}}, dict(zip(pins, values))):
            lines.append("".join("1" if value else "0" for value in values) + " 1")
    return lines


def write_blif(path, netlists, functions):
    """Both netlists as one combinational network over shared leaves, with every bit as an output."""
    leaves = {}
    body = []
    outputs = []
    for prefix, netlist in netlists:
        for bit in sorted(netlist.bits(), key=str):
            signal = f"{prefix}{bit}"
            outputs.append((prefix, bit, signal))
            leaf = netlist.leaf(bit)
            if leaf is not None:
                if leaf[0] == "const":
                    body.append(f".names {signal}" + ("\n1" if leaf[1] == "1" else ""))
                else:
                    name = leaves.setdefault(leaf, f"leaf{len(leaves)}")
                    body.append(f".names {name} {signal}\n1 1")
                continue
            name, out_pin = netlist.driver[bit]
            cell = netlist.cells[name]
            pins = sorted(pin for pin, d in cell["dirs"].items() if d == "input")
            expression = functions[cell["type"]].get(out_pin)
            if expression is None:
                sys.exit(f"eco_cones: no function for {cell['type']}/{out_pin}")
            sources = " ".join(f"{prefix}{cell['pins'][pin]}" for pin in pins)
            lines = cover(expression, pins)
            body.append(f".names {sources} {signal}" + ("\n" + "\n".join(lines) if lines else ""))
    with open(path, "w") as handle:
        handle.write(".model eco_match\n")
        handle.write(".inputs " + " ".join(leaves.values()) + "\n")
        handle.write(".outputs " + " ".join(signal for _, _, signal in outputs) + "\n")
        handle.write("\n".join(body) + "\n.end\n")
    return outputs


def read_aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            sys.exit(f"eco_cones: {path} is not a binary AIGER file")
        latches = int(header[3])
        count = int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(count)]


def read_mapped(path, functions):
    """Gates of a mapped BLIF file as (master, {input pin: signal}, {output pin: signal}). A buffer or a
    constant that ABC leaves as a cover comes back as an alias of its source."""
    gates = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == ".gate":
            master = words[1]
            pins = dict(word.split("=", 1) for word in words[2:])
            outputs = {pin: name for pin, name in pins.items() if pin in functions[master]}
            inputs = {pin: name for pin, name in pins.items() if pin not in outputs}
            gates.append((master, inputs, outputs))
        elif words[0] == ".names":
            cubes = []
            while index < len(lines) and lines[index] and not lines[index].startswith("."):
                cubes.append(lines[index].split())
                index += 1
            if len(words) == 2:
                gates.append(("alias", {"A": 1 if cubes == [["1"]] else 0}, {"Y": words[1]}))
            elif len(words) == 3 and cubes == [["1", "1"]]:
                gates.append(("alias", {"A": words[1]}, {"Y": words[2]}))
            else:
                sys.exit(f"eco_cones: {path} holds an unmapped cover for {words[-1]}")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--area-map", action="store_true")
    parser.add_argument("--spares", metavar="PREFIX", help="map the copied cones onto the logic types of the layout's cells named PREFIX*")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # The spare pool's logic types, from the layout netlist
    args.cells = None
    if args.spares:
        with open(args.layout) as handle:
            found = re.findall(r"^\s*(sg13g2_\w+)\s+\\?" + re.escape(args.spares) + r"\S*\s*\(", handle.read(), re.MULTILINE)
        args.cells = sorted({cell for cell in found if not re.match(r"sg13g2_(dlygate|antenna|tie|s?df)", cell)})
        if not args.cells:
            sys.exit(f"eco_cones: no spare logic cell named {args.spares}* in {args.layout}")
        print(f"eco_cones: mapping onto the {len(args.cells)} spare logic types {' '.join(args.cells)}", flush=True)

    base = Netlist(args.base, args.liberty, args.work, "base")
    eco = Netlist(args.eco, args.liberty, args.work, "eco")
    functions = cell_functions(args.liberty)

    # Find equal functions in both netlists by SAT sweeping one network that holds them both. Registers that
    # synthesis named differently (after another alias of their wire) are paired by their inputs, and the
    # sweep runs again until no more pairs are found.
    while True:
        blif = os.path.join(args.work, "match.blif")
        aiger = os.path.join(args.work, "match.aig")
        outputs = write_blif(blif, [("b", base), ("e", eco)], functions)
        print(f"eco_cones: sweeping {len(outputs)} nets of both netlists for equal functions", flush=True)
        subprocess.run(["yosys-abc", "-q", f"read_blif {blif}; strash; &get -n; &fraig -x; &put; write_aiger {aiger}"],
                       check=True, stdout=subprocess.DEVNULL)
        literals = read_aiger_outputs(aiger)
        if len(literals) != len(outputs):
            sys.exit(f"eco_cones: {len(literals)} outputs came back from the sweep, {len(outputs)} expected")
        literal = {"b": {}, "e": {}}
        for (prefix, bit, _), value in zip(outputs, literals):
            literal[prefix][bit] = value

        def signature(netlist, prefix, name):
            pins = netlist.cells[name]["pins"]
            return (netlist.cells[name]["type"],) + tuple(literal[prefix].get(pins.get(pin), -1) for pin in ("CLK", "D", "RESET_B"))

        unpaired = defaultdict(list)
        for key, name in base.registers.items():
            if key not in eco.registers:
                unpaired[signature(base, "b", name)].append(key)
        pairs = {}
        for key, name in eco.registers.items():
            if key not in base.registers:
                found = unpaired.get(signature(eco, "e", name), [])
                if len(found) == 1:
                    pairs[key] = found[0]
        if not pairs:
            break
        for key, base_key in pairs.items():
            name = eco.registers.pop(key)
            eco.registers[base_key] = name
            eco.keys[name] = base_key
        print(f"eco_cones: {len(pairs)} registers paired by their inputs", flush=True)

    # Compare the endpoints
    base_points = base.endpoints()
    eco_points = eco.endpoints()
    new_registers = sorted({owner for (kind, owner, pin) in eco_points if kind == "flop" and owner not in base.registers})
    lost_registers = sorted({owner for (kind, owner, pin) in base_points if kind == "flop" and owner not in eco.registers})
    changed = []
    problems = []
    for key, bit in sorted(eco_points.items()):
        kind, owner, pin = key
        if kind == "flop" and owner in new_registers:
            continue
        if key not in base_points:
            problems.append(f"{kind} {owner}/{pin} is new and is not a register")
        elif literal["e"][bit] != literal["b"][base_points[key]]:
            if pin == "CLK" or kind not in ("flop", "gate"):
                problems.append(f"{kind} {owner}/{pin} changed; only register and clock gate inputs can be changed")
            else:
                changed.append(key)
    for register in lost_registers:
        problems.append(f"register {register} of the base is gone from the ECO netlist")
    if problems:
        for problem in problems:
            print(f"eco_cones: {problem}")
        sys.exit("eco_cones: the change is outside what a cone copy on the layout can do")

    # Base nets by function: a leaf first, else the output of a logic gate that the layout still holds
    with open(args.layout) as handle:
        placed = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", handle.read(), re.MULTILINE))
    base_by_literal = {}
    for bit in sorted(base.bits(), key=str):
        leaf = base.leaf(bit)
        if leaf is not None and leaf[0] in ("register", "port", "macro", "gate"):
            base_by_literal[literal["b"][bit]] = ("leaf", leaf)
    for bit in sorted(base.driver, key=str):
        if base.leaf(bit) is None and base.driver[bit][0] in placed:
            base_by_literal.setdefault(literal["b"][bit], ("gate",) + base.driver[bit])

    lines = []
    cells = {}
    counter = itertools.count(1)

    def new_net():
        return f"eco_net_{next(counter)}"

    def leaf_net(leaf):
        if leaf[0] == "port":
            return f"[eco_port_net {tcl_name(leaf[1])}]"
        if leaf[0] == "register":
            if leaf[1] in new_registers:
                return flop_net(leaf[1], leaf[2])
            return f"[eco_pin_net {tcl_name(base.registers[leaf[1]])} {leaf[2]}]"
        return f"[eco_pin_net {tcl_name(leaf[1])} {leaf[2]}]"

    def add_cell(master):
        name = f"eco_{len([c for c in cells if c.startswith('eco_')]) + 1}"
        cells[name] = master
        lines.append(f"eco_cell {name} {master}")
        return name

    ties = {}

    def tie_net(value):
        if value not in ties:
            master, pin = ("sg13g2_tiehi", "L_HI") if value else ("sg13g2_tielo", "L_LO")
            cell = add_cell(master)
            net = new_net()
            lines.append(f"eco_connect {cell} {pin} [eco_new_net {net}]")
            ties[value] = f"[eco_net {net}]"
        return ties[value]

    flop_nets = {}

    def flop_net(register, pin):
        if (register, pin) not in flop_nets:
            net = new_net()
            lines.append(f"eco_connect {tcl_name(eco.registers[register])} {pin} [eco_new_net {net}]")
            flop_nets[(register, pin)] = f"[eco_net {net}]"
        return flop_nets[(register, pin)]

    def base_net(entry):
        if entry[0] == "leaf":
            return leaf_net(entry[1])
        return f"[eco_pin_net {tcl_name(entry[1])} {entry[2]}]"

    # Sort every ECO bit that a changed input needs: a constant, a new flop's output, a base net of the same
    # function, the complement of one, or the output of a gate to copy
    def source(bit):
        value = literal["e"][bit]
        if value in (0, 1):
            return ("const", value)
        leaf = eco.leaf(bit)
        if leaf is not None and leaf[0] == "register" and leaf[1] in new_registers:
            return ("flop", leaf[1], leaf[2])
        if value in base_by_literal:
            return ("base", base_by_literal[value])
        if leaf is not None:
            sys.exit(f"eco_cones: ECO leaf {leaf} has no base net")
        if value ^ 1 in base_by_literal:
            return ("inverse", base_by_literal[value ^ 1])
        return ("copy", eco.driver[bit][0])

    def boundary_net(kind):
        if kind[0] == "const":
            return tie_net(kind[1])
        if kind[0] == "flop":
            return flop_net(kind[1], kind[2])
        return base_net(kind[1])

    tops = [eco_points[key] for key in changed]
    for register in new_registers:
        cell = eco.cells[eco.registers[register]]
        tops += [cell["pins"][pin] for pin, d in cell["dirs"].items() if d == "input" and pin not in ("CLK", "RESET_B")]
    copied = []
    seen = set()
    stack = [eco.driver[bit][0] for bit in tops if source(bit)[0] == "copy"]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        copied.append(name)
        cell = eco.cells[name]
        for pin, direction in cell["dirs"].items():
            if direction == "input" and source(cell["pins"][pin])[0] == "copy":
                stack.append(eco.driver[cell["pins"][pin]][0])

    # Write the cone as a network over its boundary nets
    boundary = {}
    body = []
    inverses = set()

    def signal(bit):
        kind = source(bit)
        if kind[0] == "copy":
            return f"n{bit}"
        if kind[0] == "inverse":
            key = ("base", kind[1])
            if key not in boundary:
                boundary[key] = f"p{len(boundary)}"
            if bit not in inverses:
                inverses.add(bit)
                body.append(f".names {boundary[key]} n{bit}\n0 1")
            return f"n{bit}"
        if kind not in boundary:
            boundary[kind] = f"p{len(boundary)}"
        return boundary[kind]

    for name in copied:
        cell = eco.cells[name]
        pins = sorted(pin for pin, d in cell["dirs"].items() if d == "input")
        for out_pin in (pin for pin, d in cell["dirs"].items() if d == "output"):
            sources = " ".join(signal(cell["pins"][pin]) for pin in pins)
            body.append(f".names {sources} n{cell['pins'][out_pin]}\n" + "\n".join(cover(functions[cell["type"]][out_pin], pins)))
    outputs = sorted({bit for bit in tops if source(bit)[0] == "copy"}, key=str)
    cone = os.path.join(args.work, "cone.blif")
    with open(cone, "w") as handle:
        handle.write(".model cone\n.inputs " + " ".join(boundary.values()) + "\n.outputs " + " ".join(f"n{bit}" for bit in outputs))
        handle.write("\n" + "\n".join(body) + "\n.end\n")
    gates = None

    # Each cell counts alike against the ECO's limit, so the mapping sees a library in which every cell has unit
    # area, and the smallest of a few scripts is kept
    if args.area_map and outputs:
        with open(args.liberty[0]) as handle:
            text = re.sub(r"(\n\s*area\s*:\s*)[0-9.eE+-]+", r"\g<1>1.0", handle.read())
        if args.cells:
            text = library_subset(text, set(args.cells))
        unit = os.path.join(args.work, "unit_area.lib")
        with open(unit, "w") as handle:
            handle.write(text)
        direct = len(copied) + len(inverses)
        for index, script in enumerate(["&synch2; &nf -a", "&dch -f; &nf -a", "&dc2; &synch2; &nf -a -R 1000"]):
            mapped = os.path.join(args.work, f"cone_mapped_{index}.blif")
            subprocess.run(["yosys-abc", "-q", f"read_lib -w {unit}; read_blif {cone}; strash; &get -n; {script}; &put; write_blif {mapped}"],
                           check=True, stdout=subprocess.DEVNULL)
            check = subprocess.run(["yosys-abc", "-c", f"read_lib -w {unit}; cec {cone} {mapped}"], check=True, capture_output=True, text=True)
            if "Networks are equivalent" not in check.stdout:
                sys.exit(f"eco_cones: the mapping of {cone} in {mapped} is not equivalent to it:\n{check.stdout}")
            found = read_mapped(mapped, functions)
            count = sum(1 for gate in found if gate[0] != "alias")
            print(f"eco_cones: copied cone of {direct} gates as synthesized, {count} mapped again by '{script}'", flush=True)
            if (count < direct or args.cells) and (gates is None or count < sum(1 for gate in gates if gate[0] != "alias")):
                gates = found

    # New registers become scan flops
    for register in new_registers:
        name = eco.registers[register]
        master = SCAN_TWINS.get(eco.cells[name]["type"])
        if master is None:
            sys.exit(f"eco_cones: new register {register} is a {eco.cells[name]['type']}, which has no scan twin")
        lines.append(f"eco_flop {tcl_name(name)} {master}")
        cells[name] = master

    # Emit the gates: every cell and its output nets first, then the inputs
    if gates is None and args.cells and outputs:
        sys.exit("eco_cones: no mapping onto the spare types was found")
    if gates is None:
        gates = []
        for bit in sorted(inverses, key=str):
            gates.append(("sg13g2_inv_1", {"A": boundary[("base", source(bit)[1])]}, {"Y": f"n{bit}"}))
        for name in copied:
            cell = eco.cells[name]
            inputs = {pin: signal(cell["pins"][pin]) for pin, d in cell["dirs"].items() if d == "input"}
            outputs_of = {pin: f"n{cell['pins'][pin]}" for pin, d in cell["dirs"].items() if d == "output"}
            gates.append((cell["type"], inputs, outputs_of))
    nets_of = {name: boundary_net(key) for key, name in boundary.items()}
    placed = []
    for master, inputs, outputs_of in gates:
        if master == "alias":
            continue
        cell = add_cell(master)
        placed.append(cell)
        for pin, name in sorted(outputs_of.items()):
            net = new_net()
            lines.append(f"eco_connect {cell} {pin} [eco_new_net {net}]")
            nets_of[name] = f"[eco_net {net}]"
    for master, inputs, outputs_of in gates:
        if master == "alias":
            nets_of[outputs_of["Y"]] = tie_net(inputs["A"]) if isinstance(inputs["A"], int) else nets_of[inputs["A"]]
    for cell, (master, inputs, outputs_of) in zip(placed, [gate for gate in gates if gate[0] != "alias"]):
        for pin, name in sorted(inputs.items()):
            lines.append(f"eco_connect {cell} {pin} {nets_of[name]}")

    def net_of(bit):
        kind = source(bit)
        if kind[0] == "copy":
            return nets_of[f"n{bit}"]
        return boundary_net(kind)

    # Connect the new flops as the ECO netlist does, but for the clock, which joins a leaf in the layout
    for register in new_registers:
        name = eco.registers[register]
        cell = eco.cells[name]
        for pin in sorted(cell["pins"]):
            if cell["dirs"][pin] == "output":
                flop_net(register, pin)
            elif pin == "RESET_B":
                lines.append(f"eco_reset {tcl_name(name)} {net_of(cell['pins'][pin])}")
            elif pin != "CLK":
                lines.append(f"eco_connect {tcl_name(name)} {pin} {net_of(cell['pins'][pin])}")

    # Changed registers and clock gates take their new cones
    for kind, owner, pin in changed:
        target = base.registers[owner] if kind == "flop" else owner
        lines.append(f"eco_reconnect {tcl_name(target)} {pin} {net_of(eco_points[(kind, owner, pin)])}")

    # Old cone gates that nothing reads once the changed pins are moved, as the synthesized netlist sees them
    dead = set()
    removed = defaultdict(int)
    frontier = [base_points[key] for key in changed]
    for bit in frontier:
        removed[bit] += 1
    kept = set()
    for line in lines:
        kept.update(re.findall(r"\[eco_pin_net \{([^}]*)\}", line))
    while frontier:
        bit = frontier.pop()
        if bit not in base.driver:
            continue
        name, _ = base.driver[bit]
        cell = base.cells[name]
        if cell["kind"] not in ("logic", "tie") or name in dead:
            continue
        if tcl_name(name)[1:-1] in kept:
            continue
        outputs = [cell["pins"][pin] for pin, d in cell["dirs"].items() if d == "output"]
        if any(len(base.loads[out]) > removed[out] or out in base.outputs.values() for out in outputs):
            continue
        dead.add(name)
        for pin, direction in cell["dirs"].items():
            if direction == "input":
                removed[cell["pins"][pin]] += 1
                frontier.append(cell["pins"][pin])

    added = sum(1 for name in cells if name.startswith("eco_"))
    changed_names = sorted({owner for kind, owner, pin in changed})
    summary = [
        f"eco_cones: registers in base {len(base.registers)}, in ECO {len(eco.registers)}",
        f"eco_cones: flops added {len(new_registers)}: {' '.join(new_registers)}",
        f"eco_cones: registers and clock gates changed {len(changed_names)} ({len(changed)} inputs)",
        f"eco_cones: gates added {added} ({len(inverses)} complements of base nets, {len(ties)} ties)",
        f"eco_cones: base gates left without loads in the synthesized netlist {len(dead)}",
    ]
    with open(args.report, "w") as handle:
        for line in summary:
            print(line)
            handle.write(line + "\n")
        handle.write("changed inputs:\n")
        for kind, owner, pin in changed:
            handle.write(f"  {kind} {owner}/{pin}\n")
        handle.write("added cells by master:\n")
        counts = defaultdict(int)
        for master in cells.values():
            counts[master] += 1
        for master in sorted(counts):
            handle.write(f"  {master} {counts[master]}\n")
    print(f"eco_cones: changed inputs listed in {args.report}")

    with open(args.out, "w") as handle:
        handle.write(f"# ECO edits, generated by flow/eco_cones.py from {args.base} and {args.eco}\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
