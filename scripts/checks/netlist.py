import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+)
  | (?P<punct>[()\[\]{}.,;:#=/])
  | (?P<other>.)
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
                "parameter", "localparam", "defparam", "specify"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("const", (value >> i) & 1) for i in reversed(range(32))]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per = {"b": 1, "o": 3, "h": 4}.get(base)
    if per is None:
        value = int(digits)
        bits = [("const", (value >> i) & 1) for i in reversed(range(width))]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([("const", digit)] * per)
        else:
            value = int(digit, 16)
            bits.extend(("const", (value >> i) & 1) for i in reversed(range(per)))
    bits = bits[-width:] if len(bits) >= width else [("const", 0)] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}: expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def statement(self):
        tokens = []
        depth = 0
        while True:
            kind, value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return tokens
            tokens.append((kind, value))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "`timescale":
                while self.peek()[1] not in (None, "module", "`celldefine", "`timescale"):
                    self.take()
                continue
            if kind == "directive":
                continue
            if value != "module":
                raise NetlistError(f"{self.path}: expected a module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        header = self.statement()
        module = Module(header[0][1])
        names = [value for kind, value in header[1:] if kind == "name"]
        module.ports = [name for name in names if name not in ("input", "output", "inout", "wire", "reg", "logic")]
        if any(value in ("input", "output", "inout") for kind, value in header):
            self.declaration(module, header[1:], ansi=True)
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value is None:
                raise NetlistError(f"{self.path}: module {module.name} has no end")
            if kind == "directive":
                self.take()
                continue
            tokens = self.statement()
            if not tokens:
                continue
            first = tokens[0][1]
            if first in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, tokens)
            elif first == "assign":
                self.assignment(module, tokens[1:])
            elif first in DECLARATIONS:
                continue
            else:
                self.instance(module, tokens)

    def declaration(self, module, tokens, ansi=False):
        direction = None
        span = None
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if value in ("input", "output", "inout"):
                direction = value
                span = None
            elif value in ("wire", "reg", "tri", "logic", "supply0", "supply1", "signed"):
                pass
            elif value == "[":
                close = index
                while tokens[close][1] != "]":
                    close += 1
                inside = [v for k, v in tokens[index + 1:close]]
                if len(inside) != 3 or inside[1] != ":":
                    raise NetlistError(f"{self.path}: range {' '.join(inside)} in {module.name}")
                span = (int(inside[0]), int(inside[2]))
                index = close
            elif kind == "name":
                if span is not None:
                    module.ranges[value] = span
                if direction is not None:
                    module.direction[value] = direction
            elif value in (",", "(", ")"):
                pass
            elif value == "=":
                raise NetlistError(f"{self.path}: declaration with assignment in {module.name}")
            index += 1

    def expression(self, module, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if value in ("{", "}", ","):
                index += 1
                continue
            if kind == "number":
                if index + 1 < len(tokens) and tokens[index + 1][1] == "{":
                    # replication
                    close = index + 2
                    depth = 1
                    while depth:
                        close += 1
                        depth += {"{": 1, "}": -1}.get(tokens[close][1], 0)
                    inner = self.expression(module, tokens[index + 2:close])
                    bits.extend(inner * int(value))
                    index = close + 1
                    continue
                bits.extend(constant_bits(value))
                index += 1
                continue
            if kind != "name":
                raise NetlistError(f"{self.path}: unexpected {value!r} in a connection in {module.name}")
            if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                close = index + 1
                while tokens[close][1] != "]":
                    close += 1
                inside = [v for k, v in tokens[index + 2:close]]
                if len(inside) == 1:
                    bits.append((value, int(inside[0])))
                elif len(inside) == 3 and inside[1] == ":":
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = -1 if msb >= lsb else 1
                    bits.extend((value, i) for i in range(msb, lsb + step, step))
                else:
                    raise NetlistError(f"{self.path}: select {' '.join(inside)} in {module.name}")
                index = close + 1
                continue
            bits.extend(module.bits(value))
            index += 1
        return bits

    def assignment(self, module, tokens):
        split = [v for k, v in tokens].index("=")
        left = self.expression(module, tokens[:split])
        right = self.expression(module, tokens[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, tokens):
        master = tokens[0][1]
        index = 1
        if tokens[index][1] == "#":
            depth = 0
            index += 1
            while True:
                value = tokens[index][1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                index += 1
                if depth == 0:
                    break
        if tokens[index][0] != "name":
            raise NetlistError(f"{self.path}: instance of {master} without a name in {module.name}")
        name = tokens[index][1]
        index += 1
        if tokens[index][1] != "(" or tokens[-1][1] != ")":
            raise NetlistError(f"{self.path}: instance {name} in {module.name} is not a connection list")
        body = tokens[index + 1:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != ".":
                raise NetlistError(f"{self.path}: instance {name} in {module.name} connects by position")
            pin = body[position + 1][1]
            if body[position + 2][1] != "(":
                raise NetlistError(f"{self.path}: pin {pin} of {name} in {module.name}")
            close = position + 2
            depth = 0
            while True:
                value = body[close][1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
                close += 1
            pins[pin] = self.expression(module, body[position + 3:close])
            position = close + 1
        module.instances.append((master, name, pins))


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return Parser(tokenize(text), path).modules()


def read_def_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not start or not end:
        raise NetlistError(f"{path}: no COMPONENTS section")
    components = []
    for record in text[start.end():end.start()].split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}: component record {' '.join(words[:4])}")
        components.append((words[2], words[1]))
    if len(components) != int(start.group(1)):
        raise NetlistError(f"{path}: {len(components)} components, the header says {start.group(1)}")
    return components
