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
