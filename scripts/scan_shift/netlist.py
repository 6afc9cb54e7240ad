# ============================================================================
# netlist.py : structural Verilog reader and scan chain tracer
# ============================================================================

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # port name -> (direction, [bit names])
        self.vectors = {}        # vector name -> [bit names], msb first
        self.instances = {}      # instance name -> (cell, {pin bit: net})
        self.driver = {}         # net -> (instance, pin bit) or ("", port bit)
        self.aliases = {}        # net -> net, from assign statements
        self.port_bits = {}      # port bit -> direction


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise NetlistError(f"netlist: expected {value or kind}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item[1]

    def range_bits(self, name):
        """Optional [msb:lsb] in a declaration, as a list of bit names."""
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.take("number")
        self.take("symbol", ":")
        lsb = self.take("number")
        self.take("symbol", "]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, module):
        """A connection: a net, a bit or part select, a constant or a concatenation, as bits msb first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("symbol", "}")
                return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base = digits[0].lower()
            if base != "b":
                return [f"1'b{bit}" for bit in format(int(digits[1:], 16 if base == "h" else 10), f"0{width}b")]
            bits = digits[1:].replace("_", "")
            return [f"1'b{bit}" for bit in bits.rjust(int(width), bits[0] if bits[0] in "xz" else "0")]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            msb = self.take("number")
            if self.peek()[1] == ":":
                self.take()
                lsb = self.take("number")
                self.take("symbol", "]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("symbol", "]")
            return [f"{name}[{msb}]"]
        if name in module.vectors:
            return list(module.vectors[name])
        return [name]


def read_modules(paths):
    """All modules of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek()[0] != "end":
            keyword = parser.take()
            if keyword != "module":
                raise NetlistError(f"{path}: expected module, found {keyword!r}")
            module = Module(parser.take("name"))
            if parser.peek()[1] == "(":
                parser.take()
                while parser.peek()[1] != ")":
                    item = parser.take()
                    if item != ",":
                        module.port_order.append(item)
                parser.take()
            parser.take("symbol", ";")
            read_body(parser, module, path)
            modules[module.name] = module
    return modules


def read_body(parser, module, path):
    while True:
        kind, keyword = parser.peek()
        if keyword == "endmodule":
            parser.take()
            return
        if kind == "end":
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
        parser.take()
        if keyword in DECLARATIONS:
            width = parser.range_bits("")
            while True:
                name = parser.take("name")
                if width is None:
                    bits = [name]
                else:
                    bits = [f"{name}{bit}" for bit in width]
                    module.vectors[name] = bits
                if keyword != "wire":
                    module.ports[name] = (keyword, bits)
                    for bit in bits:
                        module.port_bits[bit] = keyword
                        if keyword == "input":
                            module.driver[bit] = ("", bit)
                if parser.peek()[1] == ",":
                    parser.take()
                    continue
                parser.take("symbol", ";")
                break
        elif keyword == "assign":
            left = parser.expression(module)
            parser.take("symbol", "=")
            right = parser.expression(module)
            parser.take("symbol", ";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                module.aliases[target] = source
        elif kind == "name":
            cell = keyword
            if parser.peek()[1] == "#":
                raise NetlistError(f"{path}: parameter override on {cell} in {module.name}")
            instance = parser.take("name")
            parser.take("symbol", "(")
            pins = {}
            while parser.peek()[1] != ")":
                parser.take("symbol", ".")
                pin = parser.take("name")
                parser.take("symbol", "(")
                bits = [] if parser.peek()[1] == ")" else parser.expression(module)
                parser.take("symbol", ")")
                pins[pin] = bits
                if parser.peek()[1] == ",":
                    parser.take()
            parser.take()
            parser.take("symbol", ";")
            module.instances[instance] = (cell, pins)
        else:
            raise NetlistError(f"{path}: unexpected {keyword!r} in {module.name}")


# ----------------------------------------------------------------------------
# Design view
# ----------------------------------------------------------------------------
class Design:
    """Modules of the netlists and cell pin directions from the models."""

    def __init__(self, netlists, model_files, top):
        self.modules = read_modules(netlists)
        if top not in self.modules:
            raise NetlistError(f"netlist: no module {top}")
        self.top = top
        self.directions = {}
        for path in model_files:
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
                self.directions[match.group(1)] = pin_directions(match.group(2) or "", match.group(3))
        for name, module in self.modules.items():
            self.directions[name] = {port: direction for port, (direction, bits) in module.ports.items()}
        for module in self.modules.values():
            self.index(module)

    def index(self, module):
        """Drivers of every net, with pin bits of each instance named msb first."""
        for instance, (cell, pins) in module.instances.items():
            if cell not in self.directions:
                raise NetlistError(f"netlist: no model of cell {cell} ({module.name}/{instance})")
            bit_pins = {}
            for pin, nets in pins.items():
                direction = self.directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"netlist: {cell} has no pin {pin} ({module.name}/{instance})")
                names = self.pin_bits(cell, pin, len(nets))
                for name, net in zip(names, nets):
                    bit_pins[name] = net
                    if direction == "output":
                        if net in module.driver and not net.startswith("1'b"):
                            raise NetlistError(f"netlist: net {net} has two drivers in {module.name}")
                        module.driver[net] = (instance, name)
            module.instances[instance] = (cell, bit_pins)

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            bits = self.modules[cell].ports[pin][1]
            if len(bits) != width:
                raise NetlistError(f"netlist: {cell}.{pin} is {len(bits)} bits, connected to {width}")
            return bits
        if width == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]


def pin_directions(header, body):
    directions = {}
    for match in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
        for name in re.sub(r"\[[^\]]*\]", "", match.group(2)).replace("wire", "").replace("reg", "").split(","):
            if name.strip():
                directions[name.strip()] = match.group(1)
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
        directions[match.group(2)] = match.group(1)
    return directions


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


class Tracer:
    """Flops are named by their hierarchy: a tuple of instance names."""

    def __init__(self, design):
        self.design = design
        self.block_traces = {}
        self.clock_roots = {}

    def back(self, module_name, net, path):
        """Follows a scan path backward from a net to an input port of the module.

        Returns (input port bit, flops in shift order from the port, inverting cells).
        """
        module = self.design.modules[module_name]
        where = "/".join(path) or module_name
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"scan path loops at net {net} in {where}")
            seen.add(net)
            if net.startswith("1'b"):
                raise NetlistError(f"scan path tied to {net} in {where}")
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net not in module.driver:
                raise NetlistError(f"scan path open: net {net} in {where} has no driver")
            instance, pin = module.driver[net]
            if instance == "":
                if module.port_bits.get(pin) != "input":
                    raise NetlistError(f"scan path reaches port {pin} of {module_name}")
                return pin, list(reversed(flops)), inversions
            cell, pins = module.instances[instance]
            if cell in self.design.modules:
                source, inner, inner_inversions = self.block(cell, pin)
                flops += [path + (instance,) + flop for flop in reversed(inner)]
                inversions += inner_inversions
                net = pins.get(source)
                if net is None:
                    raise NetlistError(f"scan path open: {instance}/{source} in {where} is not connected")
                continue
            if is_scan_flop(cell) and pin == "QN":
                flops.append(path + (instance,))
                inversions += 1
                net = pins.get("SI")
            elif is_buffer(cell) and pin == "Y":
                net = pins.get("A")
            elif is_inverter(cell) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            else:
                raise NetlistError(f"scan path driven by {cell} {instance}/{pin} in {where}")
            if net is None:
                raise NetlistError(f"scan path open: input of {instance} ({cell}) in {where} is not connected")

    def block(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key not in self.block_traces:
            self.block_traces[key] = self.back(module_name, output_bit, ())
        return self.block_traces[key]

    def chain(self, output_bit):
        """Source port, flops and inverting cells of the chain that ends at an output port bit."""
        module = self.design.modules[self.design.top]
        if module.port_bits.get(output_bit) != "output":
            raise NetlistError(f"no output port {output_bit}")
        return self.back(self.design.top, output_bit, ())

    # Clock roots
    def clock_root(self, flop):
        """The top's clock port that reaches a flop's CLK pin through buffers, inverters and gates."""
        modules = [self.design.modules[self.design.top]]
        for part in flop[:-1]:
            modules.append(self.design.modules[modules[-1].instances[part][0]])
        net = modules[-1].instances[flop[-1]][1].get("CLK")
        key = (flop[:-1], net)
        if key not in self.clock_roots:
            self.clock_roots[key] = self.net_root(modules, list(flop[:-1]), net)
        return self.clock_roots[key]

    def net_root(self, modules, hierarchy, net):
        level = len(hierarchy)
        inversions = 0
        root = "loop"
        for _ in range(10000):
            module = modules[level]
            if net is None or net.startswith("1'b"):
                root = f"constant {net}"
                break
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net not in module.driver:
                root = f"undriven net {net}"
                break
            instance, pin = module.driver[net]
            if instance == "":
                if level == 0:
                    root = pin
                    break
                level -= 1
                net = modules[level].instances[hierarchy[level]][1].get(pin)
                continue
            cell, pins = module.instances[instance]
            if cell.startswith("ICG") and pin == "GCLK":
                net = pins.get("CLK")
            elif is_buffer(cell) and pin == "Y":
                net = pins.get("A")
            elif is_inverter(cell) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            else:
                root = f"{cell} {instance}/{pin}"
                break
        if inversions % 2:
            root = f"inverted {root}"
        return root

    def scan_flops(self, module_name=None, path=()):
        """Every scan flop under a module, by hierarchy."""
        module = self.design.modules[module_name or self.design.top]
        names = []
        for instance, (cell, pins) in module.instances.items():
            if cell in self.design.modules:
                names += self.scan_flops(cell, path + (instance,))
            elif is_scan_flop(cell):
                names.append(path + (instance,))
        return names
