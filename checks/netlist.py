"""Reader of structural Verilog netlists as the layout tools write them: modules, ports, assigns and instances."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {found.group()!r}")
        value = found.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def statements(text):
    """Token lists ended by semicolons, with module ends as statements of their own."""
    current = []
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule" and not current:
            yield [(kind, value)]
            continue
        if kind == "symbol" and value == ";":
            yield current
            current = []
        else:
            current.append((kind, value))
    if current:
        raise NetlistError("text after the last semicolon")


def split_top(items, separator):
    """Split a token list at separators outside brackets."""
    parts, current, depth = [], [], 0
    for item in items:
        if item[0] == "symbol" and item[1] in "({[":
            depth += 1
        elif item[0] == "symbol" and item[1] in ")}]":
            depth -= 1
        if depth == 0 and item == ("symbol", separator):
            parts.append(current)
            current = []
        else:
            current.append(item)
    parts.append(current)
    return parts


def parse(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        module = None
        for statement in statements(content):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                module = Module(statement[1][1])
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} defined twice")
                modules[module.name] = module
                inside = statement[3:-1] if len(statement) > 3 else []
                module.ports = [item[0][1] for item in split_top(inside, ",") if item]
            elif head == "endmodule":
                module = None
            elif module is None:
                raise NetlistError(f"{path}: statement outside a module: {' '.join(v for _, v in statement[:6])}")
            elif head in ("input", "output", "inout", "wire"):
                declare(module, head, statement[1:])
            elif head == "assign":
                parts = split_top(statement[1:], "=")
                if len(parts) != 2:
                    raise NetlistError(f"{path}: assign not understood in {module.name}")
                module.assigns.append((parts[0], parts[1]))
            elif statement[0][0] == "name":
                module.instances.append(instance(statement, path, module.name))
            else:
                raise NetlistError(f"{path}: statement not understood in {module.name}: {head}")
    return modules


def declare(module, kind, items):
    bounds = None
    if items and items[0] == ("symbol", "["):
        close = items.index(("symbol", "]"))
        values = [int(value) for token, value in items[1:close] if token == "number"]
        if len(values) != 2:
            raise NetlistError(f"range not understood in {module.name}")
        bounds = tuple(values)
        items = items[close + 1:]
    for part in split_top(items, ","):
        if not part:
            continue
        name = part[0][1]
        if kind != "wire":
            module.directions[name] = kind
        if bounds is not None:
            module.ranges[name] = bounds


def instance(statement, path, module_name):
    master = statement[0][1]
    index = 1
    if statement[index] == ("symbol", "#"):
        depth = 0
        index += 1
        while True:
            if statement[index] == ("symbol", "("):
                depth += 1
            elif statement[index] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 1
    name = statement[index][1]
    body = statement[index + 2:-1]
    pins = {}
    for part in split_top(body, ","):
        if not part:
            continue
        if part[0] != ("symbol", ".") or part[2] != ("symbol", "("):
            raise NetlistError(f"{path}: {module_name}/{name}: only named connections are read")
        pins[part[1][1]] = part[3:-1]
    return master, name, pins


def port_bits(module, name):
    """Bit names of a port or wire, most significant first."""
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def expression_bits(module, items):
    """Bit names of a connection: a name, a bit or part select, a constant or a concatenation."""
    if not items:
        return []
    if items[0] == ("symbol", "{"):
        bits = []
        for part in split_top(items[1:-1], ","):
            bits += expression_bits(module, part)
        return bits
    kind, value = items[0]
    if kind == "constant":
        width, digits = value.split("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base != "b":
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            digits = format(number, "b")
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    if kind == "number":
        return [f"1'b{digit}" for digit in format(int(value), "032b")]
    if len(items) == 1:
        return port_bits(module, value)
    if items[1] == ("symbol", "[") and items[-1] == ("symbol", "]"):
        inside = [int(v) for token, v in items[2:-1] if token == "number"]
        if len(inside) == 1:
            return [f"{value}[{inside[0]}]"]
        if len(inside) == 2:
            high, low = inside
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    raise NetlistError(f"connection not understood in {module.name}: {' '.join(v for _, v in items)}")
