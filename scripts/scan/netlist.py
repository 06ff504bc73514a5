import re

TOKEN = re.compile(r"""
    (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port bit names in declaration order
        self.directions = {}       # port bit name: input or output
        self.widths = {}           # vector name: (msb, lsb)
        self.instances = []        # (cell, instance name, {pin: [bit, ...]})
        self.assigns = []          # (target bit, source bit)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def ports_of(self, pin):
        return [port for port in self.ports if port == pin or port.startswith(pin + "[")]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "skip":
            yield kind, match.group(kind)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["constant_x"] * int(width)
    number = int(digits, base)
    return [f"constant_{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_pair(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.items[self.position][0]
        self.take()
        if kind == "constant":
            return constant_bits(value)
        if kind == "escaped":
            return [value]
        if self.peek() == "[":
            msb, lsb = self.range_pair()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(value)

    def declaration(self, module, keyword):
        width = None
        if self.peek() == "[":
            width = self.range_pair()
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if keyword in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.ports.append(bit)
                    module.directions[bit] = keyword
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.skip_statement()
            while True:
                keyword = self.take()
                if keyword == "endmodule":
                    break
                if keyword in DECLARATIONS:
                    self.declaration(module, keyword)
                elif keyword == "assign":
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    self.take(";")
                    module.assigns += list(zip(target, source))
                else:
                    self.instance(module, keyword)
            found[module.name] = module
        return found


def read(paths):
    found = {}
    for path in paths:
        with open(path) as text:
            found.update(Parser(text.read()).modules())
    return found
