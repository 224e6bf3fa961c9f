"""Logic of kit cells as Liberty gives it: pins, functions and flip-flops."""
import gzip
import re

TOKEN = re.compile(r"""
    \s+ | /\*.*?\*/ | \\\n
  | (?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{
  | (?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;
  | (?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))
  | (?P<close>\})
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(",")] if args.strip() else []
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(text, start):
    """The group whose header is at start, and the position after its closing brace."""
    root = Group("root", "")
    stack = [root]
    position = start
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("args"))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("attr"):
            stack[-1].attrs[match.group("attr")] = match.group("value").strip('"')
        elif match.group("close"):
            stack.pop()
            if len(stack) == 1:
                return root.groups[0], position
    raise ValueError("Liberty group never closes")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        self.flops = group.find("ff")
        self.latches = group.find("latch")
        self.statetables = group.find("statetable")
        for pin in group.find("pin"):
            direction = pin.attrs.get("direction")
            if direction == "input":
                self.inputs.append(pin.args[0])
            elif direction == "output":
                self.outputs[pin.args[0]] = pin.attrs.get("function") or pin.attrs.get("state_function")

    @property
    def sequential(self):
        return bool(self.flops or self.latches or self.statetables)


def read_cells(paths, names):
    """Cells of the given names from the Liberty files; the first file that holds one wins."""
    wanted = set(names)
    cells = {}
    header = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
    for path in paths:
        if not wanted - set(cells):
            break
        text = read_text(path)
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                group, _ = parse_group(text, match.start())
                cells[name] = Cell(group)
    return cells


# BOOLEAN FUNCTIONS
EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<const>[01])|(?P<op>[!()*&+|^']))")


def expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        position = match.end()
        tokens.append(match.group("name") or match.group("const") or match.group("op"))
    return tokens


def to_verilog(function):
    """A Liberty function as a Verilog expression. A space between operands means AND."""
    tokens = expression_tokens(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"cannot read function {function!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function!r}")
    return result


def evaluate(function, values):
    """Value of a Liberty function for a dict of 0 and 1 inputs."""
    expression = to_verilog(function).replace("1'b", "")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), expression)
    return eval(expression) & 1
