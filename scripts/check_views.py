#!/usr/bin/env python3
import re
import sys

# Half a database unit at 1000 units a micron
TOLERANCE = 0.0005


class ParseError(Exception):
    pass


# DEF
def read_def(path):
    design = None
    units = None
    die = None
    pins = {}
    tokens = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                tokens.extend(words)
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise ParseError(f"{path}: DIEAREA is not one rectangle: {line.strip()}")
                die = [int(value) for point in points for value in point]
            elif words[0] == "PINS":
                in_pins = True
        else:
            raise ParseError(f"{path}: no END PINS")
    if design is None or units is None or die is None:
        raise ParseError(f"{path}: DESIGN, UNITS or DIEAREA missing before PINS")

    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                name, pin = def_pin(path, statement, units, die)
                pins[name] = pin
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ParseError(f"{path}: unterminated pin {' '.join(statement[:4])}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return design, width, height, pins


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pin(path, words, units, die):
    if words[0] != "-":
        raise ParseError(f"{path}: pin statement without '-': {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ParseError(f"{path}: pin {name}: unexpected '{word}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            coordinates = []
            for _ in range(2):
                if words[index] != "(" or words[index + 3] != ")":
                    raise ParseError(f"{path}: pin {name}: unreadable LAYER shape")
                coordinates += [int(words[index + 1]), int(words[index + 2])]
                index += 4
            pending.append((layer, coordinates))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise ParseError(f"{path}: pin {name}: unreadable placement")
            x, y = int(words[index + 1]), int(words[index + 2])
            orient = words[index + 4]
            if orient not in ORIENT:
                raise ParseError(f"{path}: pin {name}: unknown orientation {orient}")
            index += 5
            for layer, (x1, y1, x2, y2) in pending:
                corners = [ORIENT[orient](*point) for point in ((x1, y1), (x2, y2))]
                xs = [x + dx - die[0] for dx, _ in corners]
                ys = [y + dy - die[1] for _, dy in corners]
                pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
            pending = []
        else:
            raise ParseError(f"{path}: pin {name}: '+ {keyword}' is not read by this check")
    if pending:
        raise ParseError(f"{path}: pin {name}: shapes without a placement")
    return name, pin


# LEF
def read_lef(path, macro_name):
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens.extend(line.split("#", 1)[0].split())
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == macro_name:
            position += 2
            break
        position += 1
    else:
        raise ParseError(f"{path}: no MACRO {macro_name}")

    size = None
    pins = {}
    while True:
        word = tokens[position]
        if word == "END" and tokens[position + 1] == macro_name:
            break
        if word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    layer = None
                    while tokens[position] != "END":
                        words = statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            numbers = [float(value) for value in words[1:] if value != "MASK"][-4:]
                            if layer is None or len(numbers) != 4:
                                raise ParseError(f"{path}: pin {name}: unreadable RECT")
                            x1, y1, x2, y2 = numbers
                            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        elif words[0] != "CLASS":
                            raise ParseError(f"{path}: pin {name}: '{words[0]}' in a PORT is not read by this check")
                    position += 1
                else:
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
            position += 2
            pins[name] = pin
        elif word == "OBS":
            while tokens[position] != "END":
                position += 1
            position += 1
        else:
            words = statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{path}: unreadable SIZE")
                size = (float(words[1]), float(words[3]))
    if size is None:
        raise ParseError(f"{path}: MACRO {macro_name} has no SIZE")
    return size, pins


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


# Each group as (kind, arguments, attributes, groups)
def read_liberty(path):
    stack = [("file", [], {}, [])]
    tokens = liberty_tokens(path)
    for token in tokens:
        if token == "}":
            if len(stack) == 1:
                raise ParseError(f"{path}: unbalanced '}}'")
            group = stack.pop()
            stack[-1][3].append(group)
            continue
        name = token
        token = next(tokens, None)
        if token == ":":
            value = []
            for token in tokens:
                if token == ";":
                    break
                value.append(token)
            stack[-1][2][name] = " ".join(value).strip('"')
        elif token == "(":
            arguments = []
            for token in tokens:
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token.strip('"'))
            token = next(tokens, None)
            if token == "{":
                stack.append((name, arguments, {}, []))
            elif token != ";":
                raise ParseError(f"{path}: '{name}(...)' followed by '{token}'")
        else:
            raise ParseError(f"{path}: '{name}' followed by '{token}'")
    if len(stack) != 1:
        raise ParseError(f"{path}: unclosed group {stack[-1][0]}")
    return stack[0]


def liberty_cell(path, cell_name):
    tree = read_liberty(path)
    libraries = [group for group in tree[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            try:
                low, high = sorted((int(attributes["bit_from"]), int(attributes["bit_to"])))
            except (KeyError, ValueError):
                raise ParseError(f"{path}: type {group[1]} without bit_from and bit_to")
            if "bit_width" in attributes and int(attributes["bit_width"]) != high - low + 1:
                raise ParseError(f"{path}: type {group[1][0]}: bit_width {attributes['bit_width']} "
                                 f"against bits {low} to {high}")
            types[group[1][0]] = (low, high)
    cells = [group for group in library[3] if group[0] == "cell"]
    matching = [cell for cell in cells if cell[1] == [cell_name]]
    if len(matching) != 1:
        raise ParseError(f"{path}: no single cell {cell_name} (cells: {[cell[1] for cell in cells]})")
    cell = matching[0]
    if "area" not in cell[2]:
        raise ParseError(f"{path}: cell {cell_name} has no area")
    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1][0]] = {"direction": group[2].get("direction"), "bits": None}
        elif group[0] == "bus":
            name = group[1][0]
            kind = group[2].get("bus_type")
            if kind not in types:
                raise ParseError(f"{path}: bus {name} has no known bus_type ({kind})")
            low, high = types[kind]
            for member in group[3]:
                if member[0] != "pin":
                    continue
                match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", member[1][0])
                if not match or not low <= int(match.group(1)) <= high:
                    raise ParseError(f"{path}: bus {name} holds pin {member[1][0]}, outside bits {low} to {high}")
            pins[name] = {"direction": group[2].get("direction"), "bits": set(range(low, high + 1))}
    return float(cell[2]["area"]), pins


# CHECKS
def inside(shape, box):
    return (shape[1] >= box[0] - TOLERANCE and shape[2] >= box[1] - TOLERANCE
            and shape[3] <= box[2] + TOLERANCE and shape[4] <= box[3] + TOLERANCE)


def main(arguments):
    if len(arguments) < 3:
        print("usage: check_views.py DEF LEF LIBERTY...")
        return 2
    def_path, lef_path, liberty_paths = arguments[0], arguments[1], arguments[2:]
    failures = []

    def miss(text):
        failures.append(text)
        if len(failures) <= 40:
            print(f"check_views: {text}")

    try:
        design, width, height, def_pins = read_def(def_path)
        print(f"check_views: {def_path}: {design}, die {width:.3f} x {height:.3f} um, {len(def_pins)} pins")

        # LEF
        size, lef_pins = read_lef(lef_path, design)
        if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
            miss(f"{lef_path}: SIZE {size[0]} BY {size[1]}, die {width:.3f} x {height:.3f}")
        box = (0.0, 0.0, size[0], size[1])
        for name, pin in sorted(def_pins.items()):
            lef_pin = lef_pins.get(name)
            if lef_pin is None:
                miss(f"{lef_path}: no pin {name}")
                continue
            if lef_pin["direction"] != pin["direction"]:
                miss(f"{lef_path}: pin {name} is {lef_pin['direction']}, DEF has {pin['direction']}")
            if not pin["shapes"]:
                miss(f"{def_path}: pin {name} has no shape")
            for shape in pin["shapes"]:
                if not inside(shape, box):
                    miss(f"{lef_path}: pin {name} on {shape[0]} at {shape[1:]} lies outside the macro")
                if not any(other[0] == shape[0] and inside(shape, other[1:]) for other in lef_pin["shapes"]):
                    layers = sorted({other[0] for other in lef_pin["shapes"]})
                    miss(f"{lef_path}: pin {name} has no shape on {shape[0]} over {shape[1:]} (LEF layers {layers})")
        for name in sorted(set(lef_pins) - set(def_pins)):
            miss(f"{lef_path}: pin {name} is not in the DEF")
        print(f"FIGURE lef_pins {len(lef_pins)}")

        # LIBERTY
        signals = {}
        for name, pin in def_pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            entry = signals.setdefault(base, {"direction": set(), "bits": set(), "scalar": False})
            entry["direction"].add(pin["direction"].lower())
            if bit is None:
                entry["scalar"] = True
            else:
                entry["bits"].add(bit)
        die_area = width * height
        for liberty_path in liberty_paths:
            area, liberty_pins = liberty_cell(liberty_path, design)
            if abs(area - die_area) > 0.001 + 1e-7 * die_area:
                miss(f"{liberty_path}: area {area}, die area {die_area:.3f}")
            for base, entry in sorted(signals.items()):
                liberty_pin = liberty_pins.get(base)
                if liberty_pin is None:
                    miss(f"{liberty_path}: no pin or bus {base}")
                    continue
                if entry["scalar"] and entry["bits"]:
                    miss(f"{def_path}: {base} is both a pin and a bus")
                if len(entry["direction"]) != 1 or liberty_pin["direction"] not in entry["direction"]:
                    miss(f"{liberty_path}: {base} is {liberty_pin['direction']}, DEF has {sorted(entry['direction'])}")
                bits = None if entry["scalar"] else entry["bits"]
                if liberty_pin["bits"] != bits:
                    def describe(value):
                        return "a single pin" if value is None else f"{len(value)} bits {min(value)} to {max(value)}"
                    miss(f"{liberty_path}: {base} is {describe(liberty_pin['bits'])}, DEF has {describe(bits)}")
            for base in sorted(set(liberty_pins) - set(signals)):
                miss(f"{liberty_path}: pin or bus {base} is not a signal pin of the DEF")
            print(f"FIGURE liberty_pins {len(liberty_pins)} {liberty_path}")
    except (OSError, ParseError, ValueError, IndexError, StopIteration) as error:
        print(f"check_views: cannot read the views: {error}")
        print("FAIL check_views")
        return 1

    if failures:
        print(f"check_views: {len(failures)} mismatches")
        print("FAIL check_views")
        return 1
    print(f"PASS check_views {design}: {len(def_pins)} pins, {len(liberty_paths)} Liberty views")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
