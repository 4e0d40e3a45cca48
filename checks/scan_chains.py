#!/usr/bin/env python3
import re
import sys
from pathlib import Path

if len(sys.argv) < 4:
    sys.exit("usage: scan_chains.py TOP CHAIN_FILE NETLIST [NETLIST ...]")
top, chain_file, *netlists = sys.argv[1:]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BLOCK_CHAINS = 8


def fail(text):
    print(f"scan_chains: {text}")
    print("FAIL scan_chains")
    sys.exit(1)


# The layout scripts read the same buffer pattern.
names = Path(__file__).resolve().parent.parent / "flow" / "common" / "names.tcl"
buffer_pattern = re.search(r"^set ::buffer_pattern \{(.+)\}$", names.read_text(), re.M)
if buffer_pattern is None:
    fail(f"no buffer_pattern in {names}")
buffer_pattern = buffer_pattern.group(1)


# PARSING
# Statements are split at semicolons; an escaped name runs to the next blank and keeps its
# backslash, so that it stays apart from a bit of a bus of the same spelling.
name_pattern = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?"


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top_level(expression[1:-1]):
            result += bits(part, widths)
        return result
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if constant:
        return [f"const{digit}" for digit in constant.group(2).zfill(int(constant.group(1)))]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


modules = {}
for path in netlists:
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"widths": {}, "directions": {}, "alias": {}, "instances": []}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for net in split_top_level(names):
                    if high is not None:
                        module["widths"][net] = (int(high), int(low))
                    if kind != "wire":
                        module["directions"][net] = kind
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
            if assign:
                left = bits(assign.group(1), module["widths"])
                right = bits(assign.group(2), module["widths"])
                for target, source in zip(left, right):
                    module["alias"].setdefault(source, []).append(target)
                    module["alias"].setdefault(target, []).append(source)
                continue
            instance = re.match(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement)
            if instance:
                cell, instance_name, connections = instance.groups()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
                    pins[pin.group(1)] = pin.group(2)
                module["instances"].append((cell, instance_name, pins))
        modules[name] = module

if top not in modules:
    fail(f"no module {top} in {' '.join(netlists)}")


# CONNECTIVITY
# For each module: the loads of every net (joined through assigns), the output pin bits of every
# instance, and the nets of the output ports.
def build(name):
    module = modules[name]
    widths = module["widths"]
    groups = {}

    def group(net):
        if net in groups:
            return groups[net]
        members, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in members:
                continue
            members.add(current)
            stack += module["alias"].get(current, [])
        key = min(members)
        for member in members:
            groups[member] = key
        return key

    loads, outputs = {}, {}
    for cell, instance_name, pins in module["instances"]:
        child = modules.get(cell)
        for pin, expression in pins.items():
            nets = bits(expression, widths)
            if child is not None:
                high, low = child["widths"].get(pin, (len(nets) - 1, 0))
                step = -1 if high >= low else 1
                names = [f"{pin}[{index}]" for index in range(high, low + step, step)] if pin in child["widths"] else [pin]
                direction = child["directions"].get(pin)
            else:
                names = [pin] * len(nets)
                direction = "output" if pin in OUTPUT_PINS else "input"
            for net, bit_name in zip(nets, names):
                if direction == "output":
                    outputs[(instance_name, bit_name)] = group(net)
                else:
                    loads.setdefault(group(net), []).append((cell, instance_name, bit_name))
    ports = {}
    for port, direction in module["directions"].items():
        if direction != "output":
            continue
        for net in bits(port, widths):
            ports.setdefault(group(net), []).append(net)
    module["group"] = group
    module["loads"] = loads
    module["outputs"] = outputs
    module["ports"] = ports


for name in modules:
    build(name)


# TRACING
# From a net, the scan data may pass buffers and inverters; it must reach exactly one scan input
# of a flop, one scan input of a block, or one scan output port. A flop next to a pin drives its
# functional port as well, which does not count.
def follow(module, net):
    destinations, stack, seen = [], [(net, 0)], set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in module["ports"].get(current, []):
            if port.startswith("scan_out["):
                destinations.append(("port", port, inverted))
        for cell, instance_name, pin in module["loads"].get(current, []):
            if cell.startswith("SDF") and pin == "SI":
                destinations.append(("flop", instance_name, inverted))
            elif cell in modules and pin.startswith("scan_in["):
                destinations.append(("block", (cell, instance_name, pin), inverted))
            elif re.match(buffer_pattern, cell) and pin == "A":
                output = module["outputs"].get((instance_name, "Y"))
                if output is not None:
                    stack.append((output, inverted + cell.startswith(("INV", "CKINV"))))
    return destinations


def walk(module_name, start_net, prefix):
    module = modules[module_name]
    net = module["group"](start_net)
    length, inversions, visited, blocks = 0, 0, set(), []
    while True:
        destinations = follow(module, net)
        if len(destinations) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _ in destinations) or "nothing"
            return None, f"{prefix}{start_net} reaches {found} after {length} flops"
        kind, where, inverted = destinations[0]
        inversions += inverted
        if kind == "port":
            return (where, length, inversions, blocks), None
        if kind == "flop":
            if where in visited:
                return None, f"{prefix}{start_net} loops at {where}"
            visited.add(where)
            length += 1
            inversions += 1
            net = module["outputs"].get((where, "QN"))
            if net is None:
                return None, f"{prefix}{start_net} ends at {where}, whose QN is open"
            continue
        cell, instance_name, pin = where
        inner, problem = walk(cell, pin, f"{prefix}{instance_name}/")
        if problem:
            return None, problem
        out_port, inner_length, inner_inversions, _ = inner
        blocks.append((instance_name, pin, out_port, inner_length))
        if out_port.replace("scan_out", "scan_in") != pin:
            return None, f"{prefix}{instance_name}/{pin} comes out at {out_port}"
        length += inner_length
        inversions += inner_inversions
        net = module["outputs"].get((instance_name, out_port))
        if net is None:
            return None, f"{prefix}{instance_name}/{out_port} is open"


# CHAINS
widths = modules[top]["widths"]
if "scan_in" not in widths:
    fail(f"{top} has no scan_in bus")
high, low = widths["scan_in"]
chains = range(min(high, low), max(high, low) + 1)
block_names = sorted({name for cell, name, _ in modules[top]["instances"] if cell in modules})
problems, lines = [], []
for chain in chains:
    result, problem = walk(top, f"scan_in[{chain}]", "")
    if problem:
        problems.append(f"chain {chain}: {problem}")
        continue
    out_port, length, inversions, blocks = result
    if out_port != f"scan_out[{chain}]":
        problems.append(f"chain {chain}: scan_in[{chain}] comes out at {out_port}")
        continue
    # Port bits 8 and up are the slices' chains, eight a slice, in the order of the instance names.
    if chain >= BLOCK_CHAINS and block_names:
        expected = (block_names[(chain - BLOCK_CHAINS) // BLOCK_CHAINS], f"scan_in[{(chain - BLOCK_CHAINS) % BLOCK_CHAINS}]")
        if [(name, pin) for name, pin, _, _ in blocks] != [expected]:
            problems.append(f"chain {chain}: passes {blocks}, not {expected[0]}/{expected[1]}")
            continue
    lines.append(f"{chain} {length} {inversions % 2}")
    print(f"FIGURE scan_chain_length_{chain} {length}")

print(f"FIGURE scan_chains_traced {len(lines)}")
with open(chain_file, "w") as out:
    out.write("\n".join(lines) + "\n")
for problem in problems:
    print(f"scan_chains: {problem}")
if problems or not lines:
    print("FAIL scan_chains")
    sys.exit(1)
print("PASS scan_chains")
