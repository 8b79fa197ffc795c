# Wraps RTL check helper
import argparse
import re
import sys

FLOP = re.compile(r"^\s*(DFF\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
REGISTER = re.compile(r"\\?([^\[\]$]+)((?:\[\d+\])*)\$_\w+_")
INVERT = str.maketrans("01", "10")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def module_text(text, name, path):
    match = re.search(r"^module \\" + re.escape(name) + r" .*?^endmodule\n", text, re.S | re.M)
    if not match:
        sys.exit(f"wraps-rtl: FAIL {path} has no module {name}")
    return match.group(0)


def read_gold_wires(path):
    wires = {}
    module = None
    with open(path) as rtlil:
        for line in rtlil:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1]
            elif words[:1] == ["wire"] and module == "\\gold":
                options = dict(zip(words[1:-1:2], words[2:-1:2])) if "upto" not in words else None
                if options is None:
                    sys.exit(f"wraps-rtl: FAIL descending range of {words[-1]} in {path}")
                wires[words[-1]] = (int(options.get("width", 1)), int(options.get("offset", 0)))
    if not wires:
        sys.exit(f"wraps-rtl: FAIL no module gold in {path}")
    return wires


def read_encodings(path):
    encodings = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == [".fsm"]:
                current = encodings.setdefault(words[2], [])
            elif words[:1] == [".map"]:
                current.append(words[1:3])
    return encodings


# Name every flip-flop of the gate side and its gold counterpart alike, as reg:NAME
def match_registers(args):
    text = open(args.netlist).read()
    gold = read_gold_wires(args.gold)
    encodings = read_encodings(args.encodings)
    gate_parts = []
    gold_parts = []
    flops = 0

    for pair in args.module:
        name, prefix = pair.split("=", 1) if "=" in pair else (pair, "")
        body = module_text(text, name, args.netlist)
        registers = {}
        for cell, instance, pins in FLOP.findall(body):
            found = REGISTER.fullmatch(instance)
            connections = dict(PIN.findall(pins))
            if not found or "QN" not in connections or "D" not in connections:
                sys.exit(f"wraps-rtl: FAIL flip-flop {instance} ({cell}) in {name} has no register name or no QN")
            indices = tuple(int(index) for index in re.findall(r"\d+", found.group(2)))
            registers.setdefault(found.group(1), {})[indices] = connections["QN"]
            flops += 1

        declarations = []
        for base, bits in sorted(registers.items()):
            source = "\\" + prefix + base
            if source not in gold:
                sys.exit(f"wraps-rtl: FAIL register {prefix}{base} of the netlist is not in the RTL")
            width, offset = gold[source]
            target = "\\" + prefix + "reg:" + base
            depth = {len(index) for index in bits}
            if len(depth) != 1:
                sys.exit(f"wraps-rtl: FAIL register {prefix}{base} is named with mixed indices")
            depth = depth.pop()

            # Match a recoded state register as a whole, through its encoding. The gate side is taken at the
            # flip-flops' QN with the encoding inverted, so that equiv_make feeds the gate's state logic from the
            # encoded gold state; a state outside the encoding is then never assumed in the induction.
            if base in encodings and prefix == "":
                size = len(encodings[base][0][1])
                gate_bits = [bits.get((index,)) for index in range(size)]
                if depth != 1 or None in gate_bits or len(bits) != size:
                    sys.exit(f"wraps-rtl: FAIL state register {base} has flip-flops {sorted(bits)}, not {size}")
                declarations.append(f"  (* keep *) wire [{size - 1}:0] \\reg:{base} ;\n")
                declarations += [f"  assign \\reg:{base} [{index}] = {net} ;\n" for index, net in enumerate(gate_bits)]
                gold_parts.append(f"  attribute \\keep 1\n  wire width {width} {target}\n  connect {target} {source}\n")
                continue

            # An unpacked array elaborates with element 0 in its top bits, while a memory that synthesis widened
            # names its flip-flops by wide word and bit, address 0 in the low bits
            words = max(index[0] for index in bits) + 1 if depth == 2 else 1
            elements = args.elements.get(prefix + base, words)
            if depth > 2 or width % elements or elements % words:
                sys.exit(f"wraps-rtl: FAIL register {prefix}{base} ({width} bits) does not fit its netlist names")
            size = width // elements
            for index, net in sorted(bits.items()):
                if depth == 0:
                    bit = 0
                elif depth == 1:
                    bit = index[0] - offset
                else:
                    address = index[0] * (elements // words) + index[1] // size
                    bit = (elements - 1 - address) * size + index[1] % size
                if not 0 <= bit < width or (depth == 0 and width != 1):
                    sys.exit(f"wraps-rtl: FAIL register bit {prefix}{base}{list(index)} is outside the RTL's {width} bits")
                label = "reg:" + base + "".join(f"[{value}]" for value in index)
                declarations.append(f"  (* keep *) wire \\{label} ;\n  assign \\{label} = ~{net} ;\n")
                gold_parts.append(f"  attribute \\keep 1\n  wire \\{prefix}{label}\n  connect \\{prefix}{label} {source} [{bit}]\n")
        gate_parts.append(body.replace("\nendmodule\n", "\n" + "".join(declarations) + "endmodule\n"))
        print(f"wraps-rtl: {name}: {sum(len(bits) for bits in registers.values())} flip-flops in {len(registers)} registers")

    if not flops:
        sys.exit(f"wraps-rtl: FAIL no flip-flops found in {args.netlist}")
    with open(args.gate_out, "w") as gate:
        gate.write("".join(gate_parts))
    gold_text = open(args.gold).read()
    end = gold_text.rfind("\nend\n")
    if re.findall(r"^module (\S+)", gold_text, re.M) != ["\\gold"] or end < 0:
        sys.exit(f"wraps-rtl: FAIL {args.gold} does not hold module gold alone")
    with open(args.gold_out, "w") as names:
        names.write(gold_text[:end + 1] + "".join(gold_parts) + gold_text[end + 1:])
    with open(args.encodings_out, "w") as encoding:
        for base, table in encodings.items():
            encoding.write(f".fsm gold reg:{base}\n" + "".join(f".map {old} {new.replace('-', '0').translate(INVERT)}\n" for old, new in table))
    print(f"wraps-rtl: {flops} flip-flops matched by name to RTL registers")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    registers = commands.add_parser("registers")
    registers.add_argument("--netlist", required=True)
    registers.add_argument("--module", action="append", required=True, help="NAME or NAME=INSTANCE_PREFIX")
    registers.add_argument("--gold", required=True)
    registers.add_argument("--elements", nargs="*", default=[], help="NAME=COUNT of an RTL array")
    registers.add_argument("--encodings", required=True)
    registers.add_argument("--gate-out", required=True)
    registers.add_argument("--gold-out", required=True)
    registers.add_argument("--encodings-out", required=True)
    args = parser.parse_args()
    args.elements = {name: int(count) for name, count in (pair.split("=") for pair in args.elements)}
    return match_registers(args)


if __name__ == "__main__":
    sys.exit(main())
