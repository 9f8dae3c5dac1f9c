# Flat netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port name -> (direction, msb, lsb) or None range
        self.order = []
        self.vectors = {}     # net name -> (msb, lsb)
        self.instances = {}   # instance name -> (cell, {pin bit: net bit})
        self.assigns = []     # (left bit, right bit)

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def next(self):
        item = self.peek()
        if item is None:
            raise NetlistError("unexpected end of netlist")
        self.position += 1
        return item

    def expect(self, value):
        item = self.next()
        if item != value:
            raise NetlistError(f"expected '{value}' but read '{item}' near token {self.position}")

    def integer(self):
        item = self.next()
        if not item.isdigit():
            raise NetlistError(f"expected a number but read '{item}'")
        return int(item)


def read_range(reader):
    if reader.peek() != "[":
        return None
    reader.expect("[")
    msb = reader.integer()
    reader.expect(":")
    lsb = reader.integer()
    reader.expect("]")
    return (msb, lsb)


def read_expression(reader, module):
    """One connection: a net, a bit of a bus, a constant or a concatenation, as bits MSB first."""
    item = reader.next()
    if item == "{":
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            item = reader.next()
            if item == "}":
                return bits
            if item != ",":
                raise NetlistError(f"unparsed concatenation at '{item}'")
    if re.match(r"\d+'", item):
        width, value = item.split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "bB":
            return [f"1'b{d}" for d in digits.zfill(int(width))[-int(width):]]
        number = int(digits, 16 if value[0] in "hH" else 10)
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
    name = bare(item)
    if reader.peek() == "[":
        reader.expect("[")
        index = reader.integer()
        if reader.peek() == ":":
            raise NetlistError(f"part-select of {name} is not read")
        reader.expect("]")
        return [f"{name}[{index}]"]
    return module.bits(name)


def read_netlist(path):
    with open(path) as file:
        reader = Reader(tokens(file.read()))
    modules = {}
    while reader.peek() is not None:
        item = reader.next()
        if item != "module":
            raise NetlistError(f"unparsed text '{item}' outside a module in {path}")
        module = Module(bare(reader.next()))
        reader.expect("(")
        while reader.peek() != ")":
            item = reader.next()
            if item != ",":
                module.order.append(bare(item))
        reader.expect(")")
        reader.expect(";")
        while True:
            item = reader.next()
            if item == "endmodule":
                break
            if item in ("input", "output", "inout", "wire"):
                width = read_range(reader)
                names = []
                while True:
                    names.append(bare(reader.next()))
                    separator = reader.next()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError(f"unparsed declaration at '{separator}'")
                for name in names:
                    if width:
                        module.vectors[name] = width
                    if item != "wire":
                        module.ports[name] = (item, width)
            elif item == "assign":
                left = read_expression(reader, module)
                reader.expect("=")
                right = read_expression(reader, module)
                reader.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths at {left[0]}")
                module.assigns.extend(zip(left, right))
            else:
                cell = bare(item)
                name = bare(reader.next())
                reader.expect("(")
                pins = {}
                while reader.peek() != ")":
                    item = reader.next()
                    if item == ",":
                        continue
                    if item != ".":
                        raise NetlistError(f"unparsed connection of {name} at '{item}'")
                    pin = bare(reader.next())
                    reader.expect("(")
                    if reader.peek() == ")":
                        bits = []
                    else:
                        bits = read_expression(reader, module)
                    reader.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                reader.expect(")")
                reader.expect(";")
                module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def read_directions(paths):
    """Pin directions of cell models and block netlists: {cell: {pin: direction}}."""
    directions = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[#(;](.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            body = re.sub(r"\[[^\]]*\]", " ", match.group(2))
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)",
                                           body, flags=re.S):
                for piece in declaration.group(2).split(","):
                    words = [word for word in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", piece)
                             if word not in ("reg", "wire", "logic", "signed", "unsigned")]
                    if words:
                        pins[words[-1]] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Connectivity:
    """Drivers and loads of each net bit of one module, with assigns merged."""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise NetlistError(f"no pin directions for cell {cell} of {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base not in cell_pins:
                    raise NetlistError(f"cell {cell} has no pin {base} ({name})")
                net = self.find(net)
                if cell_pins[base] == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, width) in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.driver.setdefault(self.find(bit), ("port", bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def net_of(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def source(self, net):
        if net is None:
            return None
        if net.startswith("1'b"):
            return ("constant", net)
        return self.driver.get(self.find(net))


# Cell functions read from the kit's models

PRIMITIVES = ("and", "or", "nand", "nor", "xor", "xnor", "not", "buf")
STATE_ROLES = ("clk", "d", "s", "r")


def gate_value(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
        return value if value is None or kind == "buf" else 1 - value
    if kind in ("and", "nand"):
        value = 0 if 0 in values else (1 if None not in values else None)
    elif kind in ("or", "nor"):
        value = 1 if 1 in values else (0 if None not in values else None)
    else:
        value = None if None in values else sum(values) % 2
        if kind == "xnor" and value is not None:
            value = 1 - value
        return value
    if value is not None and kind in ("nand", "nor"):
        value = 1 - value
    return value


class CellModel:
    """Function of one kit cell: primitive gates, and state elements from
    the kit's table primitives, each a flop or a latch."""

    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.gates = {}       # node -> (primitive, [input nodes])
        self.states = {}      # node -> (kind, {role: node})

    def node(self, name):
        if name.startswith("delayed_") and name[len("delayed_"):] in self.inputs:
            return name[len("delayed_"):]
        return name

    def cone(self, node, through_states=True):
        """Input pins and state nodes behind a node."""
        pins, states, stack, seen = set(), set(), [node], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.inputs:
                pins.add(current)
            elif current in self.gates:
                stack.extend(self.gates[current][1])
            elif current in self.states:
                states.add(current)
                if through_states:
                    stack.extend(self.states[current][1].values())
        return pins, states

    def flop_of(self, output):
        """The flop state behind an output, or None for a combinational or latch output."""
        _, states = self.cone(output, through_states=False)
        flops = [state for state in states if self.states[state][0] == "flop"]
        return flops[0] if flops else None

    def role_pins(self, state, roles):
        pins = set()
        for role in roles:
            if role in self.states[state][1]:
                pins |= self.cone(self.states[state][1][role])[0]
        return pins

    def evaluate(self, node, pins, after_edge=False):
        """Three-valued value of a node. A latch shows its data input, as in
        steady state; a flop is unknown, or after a clock edge shows its
        data input with its set and reset taken as inactive."""
        memo = {}

        def value(current, depth=0):
            if current in memo:
                return memo[current]
            if depth > 64:
                return None
            if current in pins:
                result = pins[current]
            elif current in ("1'b1", "1'b0"):
                result = int(current[-1])
            elif current in self.gates:
                kind, sources = self.gates[current]
                result = gate_value(kind, [value(source, depth + 1) for source in sources])
            elif current in self.states:
                kind, roles = self.states[current]
                if "d" in roles and (kind == "latch" or after_edge):
                    result = value(roles["d"], depth + 1)
                else:
                    result = None
            else:
                result = None
            memo[current] = result
            return result

        return value(node)


def read_functions(paths):
    """Cell functions of the kit's models: {cell: CellModel}. Modules that
    use a table primitive not defined in these files are left out."""
    texts = []
    for path in paths:
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        texts.append(text)
    text = "\n".join(texts)

    # Table primitives: argument names, and whether a clock edge is in the table
    tables = {}
    for match in re.finditer(r"\bprimitive\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendprimitive\b", text, flags=re.S):
        arguments = [word.strip() for word in match.group(2).split(",")]
        kind = "flop" if re.search(r"\(\s*01\s*\)", match.group(3)) else "latch"
        tables[match.group(1)] = (arguments, kind)

    models = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(3)
        inputs, outputs = [], []
        for direction, names in re.findall(r"\b(input|output)\b([^;]*);", body):
            words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", names))
            (inputs if direction == "input" else outputs).extend(words)
        model = CellModel(match.group(1), inputs, outputs)
        usable = True
        for kind, arguments in re.findall(r"(?m)^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", body):
            nodes = [model.node(argument.strip()) for argument in arguments.split(",")]
            if kind in PRIMITIVES:
                model.gates[nodes[0]] = (kind, nodes[1:])
            elif kind in tables:
                names, state_kind = tables[kind]
                if kind.endswith("_err") or len(names) != len(nodes):
                    continue
                roles = {role: node for role, node in zip(names[1:], nodes[1:]) if role in STATE_ROLES}
                model.states[nodes[0]] = (state_kind, roles)
            elif kind not in ("input", "output", "wire", "reg", "specify", "if", "ifnone", "endspecify"):
                usable = False
        if usable and outputs:
            models[model.name] = model
    return models
