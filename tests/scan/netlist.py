"""Structural Verilog netlists as written by the layout tool, read bit by bit."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        if match.lastgroup != "space":
            result.append(match.group(match.lastgroup))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # names in declaration order
        self.directions = {}      # port name to input, output or inout
        self.ranges = {}          # vector name to (msb, lsb)
        self.instances = []       # (cell, name, {pin: [bits, msb first]})
        self.assigns = []         # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.header(module)
            self.body(module)
            result[module.name] = module
        return result

    def header(self, module):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ValueError(f"assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d*'", token):
            width, value = re.match(r"(\d*)'[sS]?[bB]([01xXzZ_]+)", token).groups()
            value = value.replace("_", "")
            width = int(width) if width else len(value)
            return [f"1'b{digit.lower()}" for digit in value.rjust(width, "0")[-width:]]
        if re.fullmatch(r"\d+", token):
            return [f"1'b{digit}" for digit in format(int(token), "032b")]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def plain_name(name):
    """An instance name as the chain lists give it, without the escape."""
    return name[1:] if name.startswith("\\") else name
