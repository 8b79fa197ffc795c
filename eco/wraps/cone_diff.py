#!/usr/bin/env python3
# Gates that differ between the patched netlist and the routed database
"""Find the registers whose next state the patch changes and the gates of their cones that the routed
netlist lacks, and write them as edits for the ECO stage.

Both netlists are simulated on the same random values of every input port, register output and macro
output. A net of the patched netlist whose values equal those of a routed net already exists in the
routed design, so a copied gate joins that net instead of copying its cone further.
"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile

PATTERNS = 4096


def log(message):
    print(f"cones: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Return the text of a Liberty group from just after its opening brace to its closing brace."""
    depth = 1
    position = start
    while depth:
        brace = min((index for index in (text.find("{", position), text.find("}", position)) if index >= 0))
        depth += 1 if text[brace] == "{" else -1
        position = brace + 1
    return text[start:position - 1]


def liberty_cells(paths):
    """Return {cell: {"outputs": {pin: function or None}, "sequential": bool}} from Liberty files."""
    cells = {}
    cell_pattern = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin_match.end())
                pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
                while "{" in pin_body:
                    pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
                if not re.search(r"direction\s*:\s*\"?output", pin_body):
                    continue
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                outputs[pin_match.group(1)] = function.group(1) if function else None
            cells.setdefault(name, {"outputs": outputs, "sequential": sequential})
    return cells


def compile_function(text):
    """Turn a Liberty function into Python over pin values."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\(\s*([A-Za-z0-9_]+)\s*\)\s*'", r"(~\1)", expression)
    expression = re.sub(r"([A-Za-z0-9_]+)'", r"(~\1)", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK", "ZERO"})
    return compile(expression, "<liberty>", "eval"), names


def netlist_json(netlist, libs, flatten, work):
    """Read a netlist with Yosys against the Liberty cells and return its top module as JSON."""
    out = os.path.join(work, os.path.basename(netlist) + ".json")
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [f"read_verilog {netlist}", "hierarchy -top mct"]
    if flatten:
        script += ["setattr -mod -unset keep_hierarchy", "flatten -separator /"]
    script += [f"write_json {out}"]
    path = os.path.join(work, os.path.basename(netlist) + ".ys")
    with open(path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", path], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"cones: FAIL yosys on {netlist}: {result.stderr[-2000:]}")
    with open(out) as handle:
        return json.load(handle)["modules"]["mct"]


class Netlist:
    """A flat netlist with its nets as Yosys bit numbers."""

    def __init__(self, module, library, label):
        self.label = label
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.names = {}
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                (self.inputs if port["direction"] == "input" else self.outputs)[key] = bit
        for name, cell in module["cells"].items():
            name = name.lstrip("\\")
            master = cell["type"].lstrip("\\")
            if master == "$scopeinfo":
                continue
            if master not in library:
                sys.exit(f"cones: FAIL {label}: cell {name} of unknown master {master}")
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if len(bits) == 1}
            buses = {pin: bits for pin, bits in cell["connections"].items() if len(bits) != 1}
            self.cells[name] = {"master": master, "pins": pins, "buses": buses,
                                "directions": cell.get("port_directions", {})}
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((name, pin if len(bits) == 1 else f"{pin}[{index}]"))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    key = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(key.lstrip("\\"))

    def name(self, bit):
        names = self.names.get(bit, [f"<bit {bit}>"])
        public = [name for name in names if not name.startswith("$")]
        return sorted(public or names, key=lambda text: (len(text), text))[0]


def simulate(netlist, library, seed_values):
    """Return {bit: value} with every sequential or macro output and input port set from seed_values."""
    mask = (1 << PATTERNS) - 1
    values = {"0": 0, "1": mask, "x": 0, "z": 0}
    order = []
    for name, cell in netlist.cells.items():
        info = library[cell["master"]]
        if info["sequential"] or not info["outputs"] or any(function is None for function in info["outputs"].values()):
            for pin, direction in cell["directions"].items():
                if direction != "output":
                    continue
                bits = [cell["pins"][pin]] if pin in cell["pins"] else cell["buses"].get(pin, [])
                for index, bit in enumerate(bits):
                    values[bit] = seed_values(name, pin if len(bits) == 1 else f"{pin}[{index}]")
        else:
            order.append(name)
    for key, bit in netlist.inputs.items():
        values[bit] = 0 if key == "scan_en" else seed_values(key, None)
    compiled = {}
    pending = list(order)
    while pending:
        waiting = []
        for name in pending:
            cell = netlist.cells[name]
            info = library[cell["master"]]
            inputs = {pin: cell["pins"].get(pin) for pin, direction in cell["directions"].items() if direction == "input"}
            if any(bit not in values for bit in inputs.values()):
                waiting.append(name)
                continue
            for pin, function in info["outputs"].items():
                if pin not in cell["pins"]:
                    continue
                if function not in compiled:
                    compiled[function] = compile_function(function)
                code, names = compiled[function]
                scope = {pin_name: values[inputs[pin_name]] for pin_name in names}
                scope.update(MASK=mask, ZERO=0)
                values[cell["pins"][pin]] = eval(code, {}, scope) & mask
        if len(waiting) == len(pending):
            sys.exit(f"cones: FAIL {netlist.label}: combinational loop through {waiting[0]}")
        pending = waiting
    return values


def register_d_pins(netlist, library):
    """Return {register name: D bit} for the flip-flops of a netlist."""
    registers = {}
    for name, cell in netlist.cells.items():
        if library[cell["master"]]["sequential"] and "D" in cell["pins"] and ("QN" in cell["pins"] or "Q" in cell["pins"]):
            registers[name] = cell["pins"]["D"]
    return registers


def nets_inside(path, region):
    """Return the names of the DEF's signal nets whose every cell pin lies inside a region in um."""
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    x0, y0, x1, y1 = region
    inside = set()
    nets = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    for block in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", block.split("+", 1)[0])
        points = [places.get(name.replace("\\", "")) for name in pins if name != "PIN"]
        if points and all(point and x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for point in points) and "PIN" not in pins:
            inside.add(match.group(1).replace("\\", ""))
    return inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--edits", required=True, help="Tcl edit list for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--region", required=True, nargs=4, type=float, help="x0 y0 x1 y1 in um")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = liberty_cells(arguments.libs)
    log(f"{len(library)} Liberty cells")
    with tempfile.TemporaryDirectory() as work:
        patched = Netlist(netlist_json(arguments.patched, arguments.libs, True, work), library, "patched")
        routed = Netlist(netlist_json(arguments.routed, arguments.libs, False, work), library, "routed")
    log(f"patched netlist {len(patched.cells)} cells, routed netlist {len(routed.cells)} cells")
    inside = nets_inside(arguments.def_file, arguments.region)
    log(f"{len(inside)} routed nets lie wholly inside the region")

    # Draw one value per register, macro output and input port, shared by both netlists
    def seeded(seed):
        drawn = {}

        def value(name, pin):
            key = name if pin in (None, "Q", "QN") else f"{name}/{pin}"
            if key not in drawn:
                drawn[key] = random.Random(f"{seed}:{key}").getrandbits(PATTERNS)
            if pin == "QN":
                return drawn[key] ^ ((1 << PATTERNS) - 1)
            return drawn[key]
        return value

    patched_values = simulate(patched, library, seeded(arguments.seed))
    routed_values = simulate(routed, library, seeded(arguments.seed))
    mask = (1 << PATTERNS) - 1

    # Registers whose next state differs, and new registers
    patched_registers = register_d_pins(patched, library)
    routed_registers = register_d_pins(routed, library)
    new_registers = sorted(set(patched_registers) - set(routed_registers))
    lost = sorted(set(routed_registers) - set(patched_registers))
    if lost:
        sys.exit(f"cones: FAIL {len(lost)} registers of the routed netlist are not in the patched one, first {lost[0]}")
    changed = sorted(name for name in patched_registers if name in routed_registers
                     and patched_values[patched_registers[name]] != routed_values[routed_registers[name]])
    log(f"{len(new_registers)} new registers, {len(changed)} registers with a changed next state")

    # Routed nets by their values, driven nets only
    by_value = {}
    for bit, (cell, pin) in routed.driver.items():
        value = routed_values.get(bit)
        if value is None or value in (0, mask):
            continue
        by_value.setdefault(value, []).append(bit)

    # Walk back from each changed D pin, copying gates whose output the routed design lacks
    copied = {}
    joined = {}
    outside = set()
    stack = [patched_registers[name] for name in new_registers + changed]
    for name in new_registers:
        stack.append(patched.cells[name]["pins"].get("QN", patched.cells[name]["pins"].get("Q")))
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        cell_name, pin = patched.driver.get(bit, (None, None))
        if cell_name in new_registers:
            continue
        # Join a routed net of the region; copy a gate rather than join a net that reaches outside it, and join
        # such a net only where the signal comes from a register or a port
        value = patched_values[bit]
        if value in by_value:
            local = [candidate for candidate in by_value[value] if routed.name(candidate) in inside]
            if local:
                joined[bit] = local
                continue
            if cell_name is None or library[patched.cells[cell_name]["master"]]["sequential"]:
                joined[bit] = by_value[value]
                outside.add(bit)
                continue
        if cell_name is None:
            sys.exit(f"cones: FAIL net {patched.name(bit)} has no driver and no equal in the routed design")
        cell = patched.cells[cell_name]
        if library[cell["master"]]["sequential"]:
            sys.exit(f"cones: FAIL register {cell_name} feeds a changed cone but its output has no equal in the routed design")
        copied[cell_name] = cell
        for input_pin, direction in cell["directions"].items():
            if direction == "input":
                stack.append(cell["pins"][input_pin])
    log(f"{len(copied)} gates to copy, {len(joined)} nets joined to routed nets, {len(outside)} of them reaching outside the region")

    # Name new cells and nets, and write the edits
    prefix = "u_egress/wraps_eco_"
    new_net_names = {}

    def net_name(bit):
        if bit in joined:
            return None
        if bit not in new_net_names:
            new_net_names[bit] = f"{prefix}net_{len(new_net_names)}"
        return new_net_names[bit]

    lines = ["# ECO edits, written by eco/wraps/cone_diff.py from the patched netlist and the routed netlist"]
    report = []
    cells_out = []
    for index, name in enumerate(sorted(copied)):
        cells_out.append((f"{prefix}cell_{index}", name, copied[name]))
    registers_out = [(name, name, patched.cells[name]) for name in new_registers]

    def connection(bit):
        if bit in joined:
            return "join {" + " ".join(routed.name(candidate) for candidate in joined[bit]) + "}"
        return "new " + net_name(bit)

    lines.append("set eco_cells {")
    for new_name, source, cell in cells_out + registers_out:
        pins = []
        for pin, direction in sorted(cell["directions"].items()):
            bit = cell["pins"].get(pin)
            if bit is None or pin == "CLK":
                continue
            pins.append("{" + f"{pin} {connection(bit)}" + "}")
        lines.append(f"  {{{new_name} {cell['master']} {{{' '.join(pins)}}}}}")
        report.append(f"cell {new_name} {cell['master']} (patched netlist {source})")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in changed:
        bit = patched_registers[name]
        lines.append(f"  {{{name} D {{{connection(bit)}}}}}")
        report.append(f"register {name} D from {connection(bit)}")
    lines.append("}")
    lines.append("set eco_new_registers {" + " ".join(new_registers) + "}")
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name}\n")
        handle.write(f"registers with a changed next state: {len(changed)}\n")
        for name in changed:
            handle.write(f"  {name}\n")
        handle.write(f"gates copied: {len(copied)}\n")
        for name in sorted(copied):
            handle.write(f"  {name} {copied[name]['master']}\n")
        handle.write(f"nets joined: {len(joined)}\n")
        for bit, candidates in sorted(joined.items(), key=lambda item: patched.name(item[0])):
            where = "reaches outside the region" if bit in outside else "inside the region"
            handle.write(f"  {patched.name(bit)} = {' '.join(routed.name(candidate) for candidate in candidates)} ({where})\n")
        handle.write("\n".join(report) + "\n")
    log(f"wrote {arguments.edits} and {arguments.report}")


if __name__ == "__main__":
    main()
