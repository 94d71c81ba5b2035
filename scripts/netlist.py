"""Reader for flat gate-level Verilog as Yosys and OpenROAD write it."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;.=:#])
  | (?P<other>.)
""", re.VERBOSE | re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins            # pin name to list of bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}             # port name to direction
        self.widths = {}            # declared name to (msb, lsb), None for a scalar
        self.instances = []
        self.assigns = []           # (left bit, right bit)


def _strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _tokens(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}: cannot read text near line {line}: {text[match.start():match.start() + 40]!r}")
        if kind != "space":
            tokens.append(match.group())
    return tokens


def _statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
                statement = []
            yield [token]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def _net_name(token):
    return token[1:] if token.startswith("\\") else token


def _constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return ["1'b" + bit for bit in format(int(token), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["1'b" + bit for bit in bits[-width:]]


class _Reader:
    def __init__(self, module, tokens, path):
        self.module = module
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        raise NetlistError(f"{self.path}: {message} in '{' '.join(self.tokens[:12])}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'more text'}")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.bits()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token is None or token in "()[]{},;.=:#":
            self.fail("expected a net")
        self.take()
        if re.match(r"\d", token):
            return _constant_bits(token)
        name = _net_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        width = self.module.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read(path):
    """Return the one module of a flat netlist."""
    with open(path) as handle:
        tokens = _tokens(_strip(handle.read()), path)
    modules = []
    module = None
    for statement in _statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if module is not None:
                raise NetlistError(f"{path}: module inside module {module.name}")
            module = Module(_net_name(statement[1]))
            continue
        if module is None:
            raise NetlistError(f"{path}: text outside a module: {' '.join(statement[:8])}")
        if head == "endmodule":
            modules.append(module)
            module = None
            continue
        reader = _Reader(module, statement, path)
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            reader.take()
            width = reader.range() if reader.peek() == "[" else None
            while reader.peek() is not None:
                name = _net_name(reader.take())
                module.widths[name] = width
                if head in ("input", "output", "inout"):
                    module.ports[name] = head
                if reader.peek() == ",":
                    reader.take(",")
            continue
        if head == "assign":
            reader.take()
            left = reader.bits()
            reader.take("=")
            right = reader.bits()
            if reader.peek() is not None or len(left) != len(right):
                reader.fail("cannot read the assignment")
            module.assigns += list(zip(left, right))
            continue
        if head in KEYWORDS or not re.match(r"[A-Za-z_\\]", head):
            reader.fail("unknown statement")
        cell = _net_name(reader.take())
        if reader.peek() == "#":
            reader.fail("parameters on an instance")
        name = _net_name(reader.take())
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            pins[pin] = reader.bits() if reader.peek() != ")" else []
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        if reader.peek() is not None:
            reader.fail("text after an instance")
        module.instances.append(Instance(cell, name, pins))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    return modules[0]


def cell_directions(paths):
    """Pin directions of every module in the given Verilog model files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = _strip(handle.read())
        for match in re.finditer(r"\bmodule\s+([^\s(;]+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(2))
                for pin in re.findall(r"[A-Za-z_]\w*", body):
                    pins[pin] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions
