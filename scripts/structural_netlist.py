import gzip
import re

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Cells that carry no logic: fill, decaps and taps.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class ParseError(Exception):
    pass


# VERILOG

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)\s?                               # escaped identifier
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      (?:\[(?P<high>\d+)(?::(?P<low>\d+))?\])?
  | (?P<symbol>[.(){},;=])
  | (?P<space>\s+)
""", re.VERBOSE)


def tokens(text, path):
    at = 0
    found = []
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise ParseError(f"{path}: cannot read '{text[at:at + 40]}'")
        at = match.end()
        if match.group("space"):
            continue
        if match.group("escaped") is not None:
            found.append(("net", match.group("escaped")))
        elif match.group("constant"):
            found.append(("net", None))
        elif match.group("name"):
            name, high, low = match.group("name"), match.group("high"), match.group("low")
            if high is None:
                found.append(("net", name))
            elif low is None:
                found.append(("net", f"{name}[{high}]"))
            else:
                step = -1 if int(high) >= int(low) else 1
                for bit in range(int(high), int(low) + step, step):
                    found.append(("net", f"{name}[{bit}]"))
        else:
            found.append(("symbol", match.group("symbol")))
    return found


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


class Netlist:
    """One flat module: its ports, instances and the connections of each net."""

    def __init__(self, path, module=None):
        self.path = path
        self.instances = {}        # name: master
        self.connections = {}      # instance: {pin: net}, bus pins as pin[bit]
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = strip_comments(handle.read())
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL)
        if len(re.findall(r"\bmodule\b", text)) != len(modules):
            raise ParseError(f"{path}: a module has no endmodule, so the file may be cut short")
        if not modules:
            raise ParseError(f"{path}: no module")
        if module is None:
            if len(modules) != 1:
                raise ParseError(f"{path}: {len(modules)} modules, name the top")
            module = modules[0][0]
        bodies = [body for name, body in modules if name.lstrip("\\") == module]
        if not bodies:
            raise ParseError(f"{path}: no module {module}")
        self.module = module
        statements = bodies[0].split(";")
        for statement in statements[1:]:
            self._statement(statement.strip())
        if not self.instances:
            raise ParseError(f"{path}: module {module} has no instances")

    def _statement(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            names = tokens(re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement), self.path)
            width = re.match(r"^\w+\s*\[(\d+):(\d+)\]", statement)
            target = self.inputs if keyword == "input" else self.outputs
            for kind, name in names:
                if kind != "net":
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add(f"{name}[{bit}]")
                else:
                    target.add(name)
            return
        if keyword in ("wire", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            parts = [t for t in tokens(statement[len("assign"):], self.path) if t[0] == "net"]
            if len(parts) != 2:
                raise ParseError(f"{self.path}: cannot read '{statement[:60]}'")
            self.aliases[parts[0][1]] = parts[1][1]
            return
        self._instance(statement)

    def _instance(self, statement):
        found = tokens(statement, self.path)
        if len(found) < 4 or found[0][0] != "net" or found[1][0] != "net" or found[2] != ("symbol", "("):
            raise ParseError(f"{self.path}: cannot read '{statement[:60]}'")
        master, name = found[0][1], found[1][1]
        pins = {}
        at = 3
        while found[at] != ("symbol", ")"):
            if found[at] == ("symbol", ","):
                at += 1
                continue
            if found[at] != ("symbol", ".") or found[at + 2] != ("symbol", "("):
                raise ParseError(f"{self.path}: instance {name}: positional or broken connection")
            pin = found[at + 1][1]
            at += 3
            nets = []
            depth = 0
            while True:
                kind, value = found[at]
                at += 1
                if kind == "net":
                    nets.append(value)
                elif value == "{":
                    depth += 1
                elif value == "}" and depth > 0:
                    depth -= 1
                elif value == ")" and depth == 0:
                    break
                elif value != ",":
                    raise ParseError(f"{self.path}: instance {name}: cannot read pin {pin}")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        if at != len(found) - 1:
            raise ParseError(f"{self.path}: instance {name}: text after its connections")
        self.instances[name] = master
        self.connections[name] = pins

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def flavour(master):
    match = FLAVOUR.search(master)
    return FLAVOUR_NAMES[match.group(1)] if match else None


# LIBERTY

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}       # pin or bus name: direction
        self.functions = {}
        self.flop = False
        self.clock_gate = False
        self.clock_pins = set()
        self.gate_clock_pin = None
        self.gate_out_pin = None

    def is_buffer_or_inverter(self):
        inputs = [pin for pin, way in self.directions.items() if way == "input"]
        outputs = [pin for pin, way in self.directions.items() if way == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})")

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin))


def read_liberty(paths):
    """Cells of the Liberty files, with pin directions, functions and clock roles."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if opens:
                    match = GROUP.match(line)
                    kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell and stack[-2] in ("cell", "bus"):
                        pin = name
                    elif kind == "ff" and cell:
                        cell.flop = True
                    opens -= 1
                    stack.extend(["?"] * opens)
                elif cell and ":" in line and stack and stack[-1] in ("cell", "pin", "bus"):
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        if stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif stack[-1] in ("pin", "bus") and pin is not None:
                            if key == "direction":
                                cell.directions[pin] = value
                            elif key == "function":
                                cell.functions[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                            elif key == "clock_gate_clock_pin" and value == "true":
                                cell.gate_clock_pin = pin
                            elif key == "clock_gate_out_pin" and value == "true":
                                cell.gate_out_pin = pin
                for _ in range(closes):
                    if not stack:
                        raise ParseError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind in ("pin", "bus"):
                        pin = None
        if stack:
            raise ParseError(f"{path}: unbalanced braces")
    if not cells:
        raise ParseError("no cells in the Liberty files")
    return cells
