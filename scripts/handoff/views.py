import re


class ViewError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as text:
            yield from text
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


# DEF: die and pins

def read_def(path):
    die = None
    pins = {}
    pin = None
    in_pins = False
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins:
            if words[0] == "-":
                pin = {"direction": None, "use": "SIGNAL", "layers": set()}
                pins[words[1]] = pin
            for key in ("DIRECTION", "USE", "LAYER"):
                if key in words:
                    value = words[words.index(key) + 1]
                    if key == "LAYER":
                        pin["layers"].add(value)
                    else:
                        pin[key.lower()] = value
    if die is None or not pins:
        raise ViewError(f"{path}: no die area or no pins")
    return die, pins


# LEF: one macro with pins and obstructions

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for line in read_lines(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        head = words[0]
        if head == "MACRO":
            if macro is not None:
                raise ViewError(f"{path}: more than one macro")
            macro = words[1]
        elif head == "SIZE":
            size = float(words[1]), float(words[3])
        elif head == "PIN":
            pin = {"direction": None, "use": None, "layers": set()}
            pins[words[1]] = pin
            section = "pin"
        elif head == "OBS":
            section = "obs"
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "LAYER":
            layer = words[1]
            if section == "pin":
                pin["layers"].add(layer)
        elif head == "RECT" and section == "obs":
            box = [float(word) for word in words[1:5]]
            obstructions.setdefault(layer, []).append(box)
        elif head == "END" and len(words) > 1 and words[1] == macro:
            section = None
    if macro is None or size is None:
        raise ViewError(f"{path}: no macro or no size")
    return macro, size, pins, obstructions


# Liberty: a parse tree of groups and attributes

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    try:
        with open(path) as text:
            source = text.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(source)
    leftover = LIBERTY_TOKEN.sub("", source).split()
    if leftover:
        raise ViewError(f"{path}: text the parser does not know: {leftover[0]!r}")
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected {token!r} at token {position}, found {found!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ViewError(f"{path}: group {group.kind} is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[token] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(token, values)))
                else:
                    expect(";")
                    group.attributes[token] = values
            else:
                raise ViewError(f"{path}: unexpected {tokens[position]!r} after {token!r}")

    kind = tokens[0]
    position = 1
    values = arguments()
    expect("{")
    library = body(Group(kind, values))
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        self.indices = []
        if group.name() != "scalar":
            if template is None:
                raise ViewError(f"table template {group.name()} is not defined")
            for number in (1, 2):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.attributes.get(f"index_{number}") or template.attributes[f"index_{number}"]
                self.variables.append(variable)
                self.indices.append(numbers(index[0]))
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def lookup(self, **values):
        missing = [variable for variable in self.variables if variable not in values]
        if missing:
            raise ViewError(f"no value given for {missing[0]}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], values[self.variables[0]])
        column = [interpolate(self.indices[1], row, values[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, values[self.variables[0]])


def interpolate(index, values, point):
    if len(index) != len(values):
        raise ViewError("a table's values do not match its index")
    if len(index) == 1:
        return values[0]
    below = 0
    while below < len(index) - 2 and point > index[below + 1]:
        below += 1
    low, high = index[below], index[below + 1]
    share = (point - low) / (high - low)
    return values[below] + share * (values[below + 1] - values[below])


def liberty_cell(path):
    library = read_liberty(path)
    templates = {group.name(): group for group in library.each("lu_table_template")}
    cells = library.each("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}
    for pin in cell.each("pin") + [member for bus in cell.each("bus") for member in bus.each("pin")]:
        pins[pin.name()] = pin
    for bus in cell.each("bus"):
        if "direction" in bus.attributes:
            for pin in bus.each("pin"):
                pin.attributes.setdefault("direction", bus.attributes["direction"])
    return library, templates, cell, pins
