"""Gate netlists and the Liberty cells they are made of, flattened into one graph of pins and nets."""

import re


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|(?:[^\s(){}:;,"\[]|\[[^\]]*\])+|[(){}:;,]')


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise NetlistError("%s: unbalanced braces" % path)
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = tokens[position + 2] if position + 2 < count else ""
            stack[-1].attributes[token] = value.strip('"')
            position += 3
        elif following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
        else:
            raise NetlistError("%s: cannot read Liberty near '%s'" % (path, " ".join(tokens[position:position + 6])))
    if len(stack) != 1:
        raise NetlistError("%s: unbalanced braces" % path)
    return root


def expression_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.data_pins = set()
        self.scan_pins = set()
        self.scan_in_pins = set()
        self.clock_pins = set()
        self.async_pins = set()
        self.inverted_outputs = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def bus_bits(group, types):
    kind = types.get(group.attributes.get("bus_type"))
    if kind is None:
        raise NetlistError("bus %s has no known bus_type" % group.args[0])
    first, last = kind
    step = -1 if first > last else 1
    return ["%s[%d]" % (group.args[0], index) for index in range(first, last + step, step)]


def read_cell(group, types):
    cell = Cell(group.args[0])
    local_types = dict(types)
    for kind in group.children("type"):
        local_types[kind.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
    for pin in group.children("pin"):
        cell.directions[pin.args[0]] = pin.attributes.get("direction", "")
        if "function" in pin.attributes:
            cell.functions[pin.args[0]] = pin.attributes["function"]
    for bus in group.children("bus"):
        for bit in bus_bits(bus, local_types):
            cell.directions[bit] = bus.attributes.get("direction", "")

    registers = group.children("ff")
    tests = group.children("test_cell")
    if registers:
        cell.kind = "flop"
        register = registers[0]
        state = register.args[0]
        next_state = register.attributes.get("next_state", "")
        if tests:
            test = tests[0]
            for pin in test.children("pin"):
                if pin.attributes.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                    cell.scan_pins.add(pin.args[0])
                if pin.attributes.get("signal_type") == "test_scan_in":
                    cell.scan_in_pins.add(pin.args[0])
            if test.children("ff"):
                next_state = test.children("ff")[0].attributes.get("next_state", next_state)
        cell.data_pins = expression_names(next_state) & set(cell.inputs())
        cell.data_pins -= cell.scan_pins
        cell.clock_pins = expression_names(register.attributes.get("clocked_on")) & set(cell.inputs())
        for key in ("clear", "preset"):
            cell.async_pins |= expression_names(register.attributes.get(key)) & set(cell.inputs())
        inverted_state = register.args[1] if len(register.args) > 1 else None
        for pin in cell.outputs():
            function = cell.functions.get(pin, "").replace(" ", "")
            if function in ("!" + state, state + "'") or (inverted_state and function == inverted_state):
                cell.inverted_outputs.add(pin)
    elif group.children("memory"):
        cell.kind = "macro"
    elif group.children("latch") or group.children("statetable") or "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "latch"
    else:
        inputs = cell.inputs()
        outputs = cell.outputs()
        if not outputs:
            cell.kind = "sink"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
            if function == inputs[0]:
                cell.kind = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                cell.kind = "inverter"
                cell.inverted_outputs.add(outputs[0])
        elif not inputs and all(cell.functions.get(pin) in ("0", "1") for pin in outputs):
            cell.kind = "tie"
    return cell


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            root = parse_liberty(path)
            for library in root.children("library"):
                types = {}
                for kind in library.children("type"):
                    types[kind.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
                for group in library.children("cell"):
                    self.cells[group.args[0]] = read_cell(group, types)
        if not self.cells:
            raise NetlistError("no cells in %s" % ", ".join(paths))


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}:;,.=#]"
    r"|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    size, _, rest = token.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        if not digits.isdigit():
            raise NetlistError("cannot read constant %s" % token)
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "x" if bits[:1] in "xz?" else "0")
    return ["<const%s>" % ("x" if bit in "xz?" else bit) for bit in bits]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("%s: expected '%s' near '%s'" % (
                self.path, expected, " ".join(t for t in self.tokens[self.position:self.position + 8])))
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError("%s: expected a name near '%s'" % (self.path, token))
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError("%s: expected a number near '%s'" % (self.path, token))
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            else:
                raise NetlistError("%s: unexpected '%s' outside a module" % (self.path, token))
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() in ("wire", "logic"):
                        self.take()
                    width = self.range()
                    name = self.identifier()
                    module.ports.append(name)
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
                else:
                    module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "logic"):
            self.take()
        width = self.range()
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            if kind in ("supply0", "supply1"):
                module.assigns.append(([name], ["<const%s>" % kind[-1]]))
            if self.peek() == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.skip_parenthesis()
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError("%s: instance %s of %s has a connection by position" % (self.path, name, cell))
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def skip_parenthesis(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    # An expression as a list of bit names, most significant first. Bus names are resolved later,
    # once every declaration of the module is known.
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek() is not None and self.peek().isdigit() and self.peek(1) == "{":
                    repeat = self.number()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * repeat)
                else:
                    bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("bit", name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [("bit", name, msb)]
        return [("name", name)]


def read_verilog(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(open(path).read(), path).modules())
    return modules


# Flat design

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def plain_name(name):
    return re.sub(r"(^|/)\\", r"\1", name)


class Design:
    """A top module with every submodule instance expanded; cells stay as leaves."""

    def __init__(self, modules, top, library):
        if top not in modules:
            raise NetlistError("no module %s among %s" % (top, ", ".join(sorted(modules))))
        self.library = library
        self.modules = modules
        self.parent = []
        self.names = []
        self.index = {}
        self.instances = []
        self.top = modules[top]
        self.ports = {}
        for port in self.top.ports:
            for bit in self.port_bits(self.top, port):
                self.ports[self.display(bit)] = (self.top.directions.get(port), self.net("", bit))
        self.expand(self.top, "", [])
        self.loads = {}
        self.drivers = {}
        self.connect()

    def net(self, prefix, bit):
        key = prefix + bit
        if key not in self.index:
            self.index[key] = len(self.parent)
            self.parent.append(len(self.parent))
            self.names.append(key)
        return self.index[key]

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # keep a constant or an outer name as the net's name
            if self.names[second].startswith("<") or self.names[second].count("/") < self.names[first].count("/"):
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def display(bit):
        return plain_name(bit)

    def port_bits(self, module, port):
        width = module.ranges.get(port)
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]

    def resolve(self, module, expression):
        bits = []
        for item in expression:
            if isinstance(item, str):
                bits.append(item)
            elif item[0] == "bit":
                bits.append("%s[%d]" % (item[1], item[2]))
            elif item[1] in module.ranges:
                bits.extend(self.port_bits(module, item[1]))
            else:
                bits.append(item[1])
        return bits

    def bit_net(self, prefix, bit):
        if bit.startswith("<const"):
            return self.net("", bit)
        return self.net(prefix, bit)

    def expand(self, module, prefix, stack):
        if module.name in stack:
            raise NetlistError("module %s instantiates itself" % module.name)
        for left, right in module.assigns:
            left_bits = self.resolve(module, left)
            right_bits = self.resolve(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError("%s: an assignment of %d bits from %d" % (module.name, len(left_bits), len(right_bits)))
            for target, source in zip(left_bits, right_bits):
                self.join(self.bit_net(prefix, target), self.bit_net(prefix, source))
        for cell_name, name, connections in module.instances:
            path = prefix + plain_name(name)
            if cell_name in self.modules:
                child = self.modules[cell_name]
                for port, expression in connections.items():
                    if port not in child.directions:
                        raise NetlistError("%s has no port %s (instance %s)" % (cell_name, port, path))
                    outer = self.resolve(module, expression)
                    if not outer:
                        continue
                    inner = self.port_bits(child, port)
                    if len(inner) != len(outer):
                        raise NetlistError("%s.%s: %d bits connected to a %d-bit port" % (path, port, len(outer), len(inner)))
                    for inner_bit, outer_bit in zip(inner, outer):
                        self.join(self.net(path + "/", inner_bit), self.bit_net(prefix, outer_bit))
                self.expand(child, path + "/", stack + [module.name])
                continue
            cell = self.library.cells.get(cell_name)
            if cell is None:
                raise NetlistError("cell %s of instance %s is in no Liberty file and no netlist" % (cell_name, path))
            instance = Instance(path, cell)
            for pin, expression in connections.items():
                bits = self.resolve(module, expression)
                if not bits:
                    continue
                if len(bits) == 1 and pin in cell.directions:
                    instance.pins[pin] = self.bit_net(prefix, bits[0])
                    continue
                pin_bits = [bit for bit in cell.directions if bit.startswith(pin + "[")]
                pin_bits.sort(key=lambda bit: -int(bit[len(pin) + 1:-1]))
                if len(pin_bits) != len(bits):
                    raise NetlistError("%s pin %s of %s: %d bits connected, Liberty has %d" % (
                        path, pin, cell_name, len(bits), len(pin_bits)))
                for pin_bit, bit in zip(pin_bits, bits):
                    instance.pins[pin_bit] = self.bit_net(prefix, bit)
            self.instances.append(instance)

    def connect(self):
        for name, (direction, net) in self.ports.items():
            net = self.find(net)
            self.ports[name] = (direction, net)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, name))
            elif direction == "output":
                self.loads.setdefault(net, []).append((None, name))
        for number, instance in enumerate(self.instances):
            directions = instance.cell.directions
            for pin in instance.pins:
                net = self.find(instance.pins[pin])
                instance.pins[pin] = net
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((number, pin))
                elif directions.get(pin) == "input":
                    self.loads.setdefault(net, []).append((number, pin))
                else:
                    raise NetlistError("pin %s of %s (%s) has no direction in Liberty" % (
                        pin, instance.name, instance.cell.name))

    def net_name(self, net):
        return plain_name(self.names[self.find(net)])

    def flops(self):
        return [number for number, instance in enumerate(self.instances) if instance.cell.kind == "flop"]


def load(netlists, top, liberty_files):
    return Design(read_verilog(netlists), top, Library(liberty_files))
