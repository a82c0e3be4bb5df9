import re

TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")
DIRECTIONS = ("input", "output", "inout")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.wires = set()
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, number, word, plain, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif number is not None:
            yield ("const", number)
        elif word is not None:
            yield ("id", word)
        elif plain is not None:
            yield ("num", plain)
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.items[self.position]
        if value is not None and item[1] != value:
            raise ValueError(f"expected {value!r}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "const":
            return constant_bits(value)
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits_of(value)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.skip_to(";")

        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "logic", "tri"):
                vector = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    module.wires.add(name)
                    if vector:
                        module.vectors[name] = vector
                    if value in DIRECTIONS:
                        module.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            elif kind == "id":
                self.instance(module, value)
            else:
                raise ValueError(f"unexpected {value!r} in module {module.name}")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                mark = self.take()[1]
                depth += {"(": 1, ")": -1}.get(mark, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek()[0] is not None:
            if parser.peek()[1] == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


def written(name):
    return name if SIMPLE.fullmatch(name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written(name)) + r"\s*\(", text)
    if match is None:
        raise ValueError(f"instance {name} not found in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def rename_instances(text, names):
    for name in names:
        start, end = instance_span(text, name)
        block = text[start:end].replace(written(name), written(f"{name}_cell"), 1)
        text = text[:start] + block + text[end:]
    return text


def cell_directions(paths):
    pattern = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, rest = body
            directions[name] = {pin: kind for kind, pin in pattern.findall(rest)}
    return directions
