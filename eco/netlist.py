"""Flat gate-level netlists as Yosys and OpenROAD write them, with cone signatures."""

import hashlib
import re
from pathlib import Path

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)")
LEF_DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)")


def lef_directions(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: 'INPUT'|'OUTPUT'|...}}"""
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            match = LEF_MACRO.match(line)
            if match:
                master = match.group(1)
                directions.setdefault(master, {})
                pin = None
                continue
            match = LEF_PIN.match(line)
            if match and master:
                pin = match.group(1)
                continue
            match = LEF_DIRECTION.match(line)
            if match and master and pin:
                directions[master][pin] = match.group(1)
    return directions


def bits(expression, widths):
    """The single-bit nets of a connection expression."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_concat(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if match:
        count = int(match.group(1))
        digits = match.group(3).replace("_", "")
        if match.group(2) == "h":
            value = bin(int(digits, 16))[2:]
        else:
            value = digits
        value = value.zfill(count)[-count:]
        return [f"1'b{bit}" for bit in value]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$.]*)\s*\[(\d+)\]", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$.]*)\s*\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    name = expression
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def plain(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """Cells, ports and single-bit nets of a flat module."""

    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        self.inputs, self.outputs = [], []
        self.widths = {}
        self.cells = {}      # name -> (master, {pin: net})
        self.assigns = {}    # net -> net
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
                high, low, name = match.groups()
                name = name.strip()
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                    names = [f"{name}[{index}]" for index in
                             (range(int(high), int(low) - 1, -1) if int(high) >= int(low) else range(int(high), int(low) + 1))]
                else:
                    names = [name]
                if keyword == "input":
                    self.inputs.extend(names)
                elif keyword == "output":
                    self.outputs.extend(names)
            elif keyword == "assign":
                match = re.fullmatch(r"assign (.+?) = (.+)", statement)
                left = bits(match.group(1), self.widths)
                right = bits(match.group(2), self.widths)
                if len(left) != len(right):
                    raise ValueError(f"assign widths differ: {statement}")
                for target, source in zip(left, right):
                    self.assigns[plain(target)] = plain(source)
            else:
                match = STATEMENT.match(statement)
                if not match:
                    raise ValueError(f"unparsed statement: {statement[:160]}")
                master, name, connections = match.groups()
                pins = {}
                for pin, expression in PIN.findall(connections):
                    if expression == "":
                        continue
                    found = bits(expression, self.widths)
                    if len(found) == 1:
                        pins[pin] = plain(found[0])
                        continue
                    # a macro's bus, most significant bit first
                    for index, net in enumerate(found):
                        pins[f"{pin}[{len(found) - 1 - index}]"] = plain(net)
                self.cells[plain(name)] = (master, pins)
        self.directions = directions
        self.inputs = [plain(name) for name in self.inputs]
        self.outputs = [plain(name) for name in self.outputs]
        self.driver = {}     # net -> (cell, pin) or ('<port>', name)
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("<port>", name)
        for cell, (master, pins) in self.cells.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise ValueError(f"no LEF for {master}")
            for pin, net in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise ValueError(f"no pin {pin} on {master}")
                if direction == "OUTPUT":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def is_sequential(self, master):
        return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")) or master.startswith("fakeram")


class Signatures:
    """Structural hashes of the logic cones that feed each net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            value = ("const", net)
        else:
            driver = self.netlist.driver.get(net)
            if driver is None:
                value = ("undriven",)
            elif driver[0] == "<port>":
                value = ("port", driver[1])
            else:
                cell, pin = driver
                master, pins = self.netlist.cells[cell]
                if self.netlist.is_sequential(master):
                    value = ("state", cell, pin)
                else:
                    self.memo[net] = ("loop", net)
                    inputs = tuple(sorted((name, self.net(source)) for name, source in pins.items()
                                          if self.netlist.directions[master].get(name) != "OUTPUT"))
                    value = ("gate", function_name(master), pin, inputs)
        digest = hashlib.sha1(repr(value).encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def cell_inputs(self, cell):
        master, pins = self.netlist.cells[cell]
        return {pin: self.net(net) for pin, net in pins.items()
                if self.netlist.directions[master].get(pin) != "OUTPUT"}


def function_name(master):
    """The cell's function without drive strength and threshold flavour."""
    match = re.fullmatch(r"(.+?)(?:x\d+(?:p\d+)?|xp\d+)?_ASAP7_75t_[A-Z]+", master)
    return match.group(1) if match else master


def liberty_functions(paths):
    """Output pin functions of every cell: {cell: {pin: python expression}}"""
    import gzip
    functions = {}
    inputs = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*input", line)
                if match and cell and pin:
                    inputs.setdefault(cell, set()).add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    functions.setdefault(cell, {})[pin] = text
    # flops and latches name their internal state; those stay free inputs
    for cell, pins in list(functions.items()):
        for pin, text in list(pins.items()):
            names = set(re.findall(r"[A-Za-z_]\w*", text)) - {"ONE", "ZERO"}
            if not names <= inputs.get(cell, set()):
                del pins[pin]
    return functions


class Simulator:
    """Random-pattern values of nets, with registers, ports and macros as free inputs."""

    def __init__(self, functions, width=4096, seed=1):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed

    def leaf(self, key):
        """Random values in four equal parts: even odds, then 1 in 16, 15 in 16 and 1 in 256
        ones. The biased parts reach conditions that even odds almost never meet, such as
        a register address compared with a constant."""
        import random
        source = random.Random(f"{self.seed}:{key}")
        part = self.width // 4

        def word(count, combine):
            value = source.getrandbits(part)
            for _ in range(count - 1):
                value = combine(value, source.getrandbits(part))
            return value

        uniform = source.getrandbits(part)
        sparse = word(4, lambda a, b: a & b)
        dense = word(4, lambda a, b: a | b)
        rare = word(8, lambda a, b: a & b)
        return uniform | sparse << part | dense << (2 * part) | rare << (3 * part)

    def evaluate(self, cell, pin, inputs):
        scope = dict(inputs)
        scope["ONE"] = self.mask
        scope["ZERO"] = 0
        return eval(self.functions[cell][pin], {"__builtins__": {}}, scope) & self.mask

    def value(self, net, values, describe):
        """The value of a net, worked out through its fan-in without recursion. describe(net)
        gives ("value", value) for a net that is known at once, or ("gate", cell, pin,
        {input pin: net}) for one driven by logic."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            kind = describe(current)
            if kind[0] == "value":
                values[current] = kind[1]
                stack.pop()
                continue
            _, cell, pin, inputs = kind
            waiting = [source for source in inputs.values() if source is not None and source not in values]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = {name: None if source is None else values[source] for name, source in inputs.items()}
            if any(argument is None for argument in arguments.values()):
                values[current] = None
            else:
                values[current] = self.evaluate(cell, pin, arguments)
            stack.pop()
        return values[net]

    def informative(self, value):
        ones = bin(value).count("1")
        return self.width // 16 <= ones <= self.width - self.width // 16
