"""Reader of the flat gate-level netlists that the layout steps write."""
import re

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.=]")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.cells = {}
        self.assigns = []


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        match = re.match(r"(\\\S+)\s*(\[\d+\])?$", token)
        name = match.group(1)[1:]
        return name + (match.group(2) or "")
    return re.sub(r"\s+", "", token)


def expand(module, tokens):
    """Bit names of one connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"unclosed concatenation in {module.name}")
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits.extend(expand(module, part))
                part = []
            else:
                part.append(token)
        bits.extend(expand(module, part))
        return bits
    if len(tokens) != 1:
        raise NetlistError(f"unread connection {' '.join(tokens)} in {module.name}")
    token = tokens[0]
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            bits = digits
        elif base == "h":
            bits = "".join(format(int(digit, 16), "04b") for digit in digits)
        else:
            bits = format(int(digits), "b")
        width = int(size) if size else len(bits)
        bits = bits.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in bits]
    name = net_name(token)
    match = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if name in module.widths and module.widths[name] is not None:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read(path):
    """Modules of a netlist file: ports, widths and instances with their pin connections by bit."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        body = statement.strip()
        while body.startswith("endmodule"):
            module = None
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        if body.startswith("module "):
            header = re.match(r"module\s+(\\\S+|[\w$]+)\s*(?:\((.*)\))?\s*$", body, re.S)
            if not header:
                raise NetlistError(f"unread module header in {path}")
            module = Module(net_name(header.group(1)))
            module.ports = [net_name(port) for port in (header.group(2) or "").replace(",", " ").split()]
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"statement outside a module in {path}: {body[:60]}")
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, names = declaration.groups()
            width = (int(high), int(low)) if high is not None else None
            for name in names.replace(",", " ").split():
                name = net_name(name)
                module.widths[name] = width
                if kind != "wire":
                    module.directions[name] = kind
            continue
        if body.startswith("assign "):
            left, right = body[len("assign "):].split("=", 1)
            left_bits = expand(module, TOKEN.findall(left))
            right_bits = expand(module, TOKEN.findall(right))
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths in {module.name}: {body[:60]}")
            module.assigns.extend(zip(left_bits, right_bits))
            continue
        tokens = TOKEN.findall(body)
        if len(tokens) < 3 or tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError(f"unread statement in {module.name}: {body[:80]}")
        cell, name = net_name(tokens[0]), net_name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise NetlistError(f"unread connection of {name} in {module.name}")
            pin = tokens[index + 1]
            depth = 1
            end = index + 3
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = expand(module, tokens[index + 3:end - 1])
            index = end
        module.instances[name] = pins
        module.cells[name] = cell
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules
