"""Strict readers for the views: LEF abstract, DEF pins, Liberty and Verilog ports."""

import re

DBU = 1000


class FormatError(Exception):
    pass


def to_dbu(text):
    return int(round(float(text) * DBU))


# LEF abstract

LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
               "ORIGIN", "SHAPE", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
               "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


def read_lef(path):
    """Macro name, size, pins {name: {direction, use, shapes}} and obstructions {layer: [box]}."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    scope = []
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword in LEF_SKIPPED:
                continue
            if keyword == "UNITS" and len(words) == 1:
                scope.append("UNITS")
            elif keyword == "MACRO":
                macro["name"] = words[1]
                scope.append("MACRO")
            elif keyword == "SIZE":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                if words[1] in macro["pins"]:
                    raise FormatError(f"{where}: pin {words[1]} given twice")
                macro["pins"][words[1]] = pin
                scope.append("PIN")
            elif keyword == "DIRECTION" and scope[-1:] == ["PIN"]:
                pin["direction"] = words[1]
            elif keyword == "USE" and scope[-1:] == ["PIN"]:
                pin["use"] = words[1]
            elif keyword == "PORT" and scope[-1:] == ["PIN"]:
                scope.append("PORT")
            elif keyword == "OBS":
                scope.append("OBS")
            elif keyword == "LAYER" and scope[-1:] in (["PORT"], ["OBS"]):
                layer = words[1]
            elif keyword == "RECT" and scope[-1:] in (["PORT"], ["OBS"]) and len(words) == 6 and words[5] == ";":
                box = tuple(to_dbu(value) for value in words[1:5])
                if scope[-1] == "PORT":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "END" and scope:
                scope.pop()
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                pass
            else:
                raise FormatError(f"{where}: unparsed line: {line.strip()}")
    if scope:
        raise FormatError(f"{path}: {scope[-1]} not closed")
    if macro["name"] is None or macro["size"] is None:
        raise FormatError(f"{path}: no MACRO or SIZE")
    return macro


# DEF outline and pins

ORIENTATIONS = {"N"}


def read_def_pins(path):
    """Design name, die box and pins {name: {direction, use, shapes}} in absolute coordinates."""
    design = None
    die = None
    pins = {}
    declared = None
    statement = []
    in_pins = False

    def finish(words, where):
        if words[0] != "-":
            raise FormatError(f"{where}: pin statement without a name")
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        rects = []
        place = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                if word != "NET":
                    pin[word.lower()] = words[index + 1]
                index += 2
            elif word in ("SPECIAL", "PORT"):
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = words[index + 2:index + 10]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    raise FormatError(f"{where}: unparsed LAYER shape of {name}")
                rects.append((layer, tuple(int(value) for value in (numbers[1], numbers[2], numbers[5], numbers[6]))))
                index += 10
            elif word in ("FIXED", "PLACED"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise FormatError(f"{where}: unparsed placement of {name}")
                place = (int(words[index + 2]), int(words[index + 3]))
                if words[index + 5] not in ORIENTATIONS:
                    raise FormatError(f"{where}: orientation {words[index + 5]} of {name} is not handled")
                for layer, (x1, y1, x2, y2) in rects:
                    pin["shapes"].append((layer, (place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)))
                rects = []
                index += 6
            else:
                raise FormatError(f"{where}: unparsed word {word} in pin {name}")
        if rects or place is None:
            raise FormatError(f"{where}: pin {name} has shapes without a placement")
        if name in pins:
            raise FormatError(f"{where}: pin {name} given twice")
        pins[name] = pin

    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not in_pins:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise FormatError(f"{where}: only a rectangular DIEAREA is handled")
                    die = tuple(numbers)
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    in_pins = True
                elif words[:2] == ["END", "PINS"]:
                    raise FormatError(f"{where}: END PINS without PINS")
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise FormatError(f"{where}: pin statement not closed")
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                finish(statement[:-1], where)
                statement = []
    if declared is None or design is None or die is None:
        raise FormatError(f"{path}: no DESIGN, DIEAREA or PINS section")
    if declared != len(pins):
        raise FormatError(f"{path}: PINS declares {declared} and lists {len(pins)}")
    return design, die, pins


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def attribute(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise FormatError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    """The library group, with its nested groups and attributes."""
    with open(path) as lib:
        tokens = liberty_tokens(lib.read(), path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            found = tokens[index] if index < len(tokens) else ("end of file", "?")
            raise FormatError(f"{path}:{found[1]}: expected {value!r}, found {found[0]!r}")
        index += 1

    def statement(parent):
        nonlocal index
        name, line = tokens[index]
        index += 1
        if tokens[index][0] == ":":
            index += 1
            value = []
            while tokens[index][0] != ";":
                if tokens[index][0] in "{}()":
                    raise FormatError(f"{path}:{tokens[index][1]}: unparsed value of {name}")
                value.append(tokens[index][0])
                index += 1
            index += 1
            parent.attributes.append((name, " ".join(value).strip('"')))
            return
        expect("(")
        arguments = []
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                arguments.append(tokens[index][0].strip('"'))
            index += 1
        index += 1
        if tokens[index][0] == "{":
            index += 1
            group = Group(name, arguments)
            while tokens[index][0] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        elif tokens[index][0] == ";":
            index += 1
            parent.attributes.append((name, arguments))
        else:
            raise FormatError(f"{path}:{tokens[index][1]}: expected '{{' or ';' after {name}(...)")

    root = Group("file", [])
    try:
        while index < len(tokens):
            statement(root)
    except IndexError:
        raise FormatError(f"{path}: ends inside a group") from None
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes:
        raise FormatError(f"{path}: expected exactly one library group")
    return libraries[0]


def liberty_ports(library, cell_name):
    """{bit name: (direction, pin group)} of one cell, buses expanded."""
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise FormatError(f"library {library.arguments}: expected one cell {cell_name}")
    cell = cells[0]
    types = {}
    for group in library.children("type") + cell.children("type"):
        low, high = int(group.attribute("bit_from")), int(group.attribute("bit_to"))
        types[group.arguments[0]] = (low, high)
    ports = {}
    for pin in cell.children("pin"):
        ports[pin.arguments[0]] = (pin.attribute("direction"), pin)
    for bus in cell.children("bus"):
        name = bus.arguments[0]
        low, high = types[bus.attribute("bus_type")]
        members = {pin.arguments[0]: pin for pin in bus.children("pin")}
        for bit in range(min(low, high), max(low, high) + 1):
            bit_name = f"{name}[{bit}]"
            pin = members.get(bit_name)
            ports[bit_name] = (pin.attribute("direction", bus.attribute("direction")) if pin else
                               bus.attribute("direction"), pin)
    return ports


# Verilog module ports

def verilog_ports(path, module):
    """{bit name: direction} of a module, from its header and port declarations."""
    ports = {}
    declared = []
    state = "search"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.split("//")[0].strip()
            where = f"{path}:{number}"
            if state == "search":
                if re.match(rf"module\s+{re.escape(module)}\s*\(", text):
                    state = "header"
                    text = text.split("(", 1)[1]
                else:
                    continue
            if state == "header":
                declared.extend(name.strip() for name in text.replace(");", "").split(",") if name.strip())
                if text.endswith(");"):
                    state = "body"
                continue
            if not text:
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if re.match(r"(wire|reg|assign|supply[01]|\w+\s+[\\\w])", text):
                break
            raise FormatError(f"{where}: unparsed line in the port declarations: {text}")
    if state != "body":
        raise FormatError(f"{path}: no module {module} header")
    names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if set(declared) != names:
        raise FormatError(f"{path}: header ports and declarations differ: {sorted(set(declared) ^ names)}")
    return ports
