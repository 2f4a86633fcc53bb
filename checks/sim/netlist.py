import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_(df|dlh|dll)")
OUTPUT_PAD = re.compile(r"^sg13g2_IOPad(Out|TriOut)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def cell_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(open(path, errors="replace").read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, _, msb, lsb, names in DECLARATION.findall(body):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = direction
            directions[name] = pins
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_modules(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    modules = {}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def identifier():
        token = take()
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        token = peek()
        if re.match(r"\d*'", token) or token.isdigit():
            take()
            return [f"const:{token}"]
        name = identifier()
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    while position < len(tokens):
        take("module")
        module = Module(identifier())
        modules[module.name] = module
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(token[1:] if token.startswith("\\") else token)
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                bounds = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    bounds = (msb, lsb)
                while True:
                    name = identifier()
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = identifier()
                if peek() == "#":
                    raise NetlistError(f"{path}: parameter override on {cell} in {module.name}")
                name = identifier()
                connections = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = identifier()
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")
    return modules


class Design:
    def __init__(self, netlists, cell_models, top):
        self.modules = {}
        for path in netlists:
            self.modules.update(parse_modules(path))
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {', '.join(netlists)}")
        self.top = top
        self.cells = cell_directions(cell_models)
        self.drivers = {}
        for module in self.modules.values():
            self._index(module)
        self.clock_cache = {}

    def pin_bits(self, cell, pin, bits):
        if cell in self.modules:
            names = self.modules[cell].bits(pin)
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            raise NetlistError(f"pin {pin} of {cell}: {len(bits)} bits connected, {len(names)} expected")
        return list(zip(names, bits))

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].direction.get(base)
        if cell not in self.cells:
            raise NetlistError(f"no model of cell {cell}")
        return self.cells[cell].get(base)

    def _index(self, module):
        drivers = {}
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                for pin_bit, net in self.pin_bits(cell, pin, bits):
                    direction = self.direction(cell, pin_bit)
                    if direction == "output" or (direction == "inout" and OUTPUT_PAD.match(cell)):
                        if net in drivers:
                            raise NetlistError(f"net {net} in {module.name} has two drivers")
                        drivers[net] = ("cell", cell, name, pin_bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        self.drivers[module.name] = drivers
        module.connections = {name: (cell, connections) for cell, name, connections in module.instances}

    def module_of(self, path):
        module = self.top
        for name in path:
            module = self.modules[module].connections[name][0]
        return module

    def connection(self, path, instance, pin_bit):
        cell, connections = self.modules[self.module_of(path)].connections[instance]
        base = pin_bit.split("[")[0]
        for pin, net in self.pin_bits(cell, base, connections.get(base, [])):
            if pin == pin_bit:
                return net
        raise NetlistError(f"{'/'.join(path + (instance,))}: pin {pin_bit} not connected")

    def driver(self, path, net):
        # through assigns and instance boundaries
        seen = 0
        while True:
            seen += 1
            if seen > 1000:
                raise NetlistError(f"net {net} has no driver that ends")
            module = self.module_of(path)
            if net.startswith("const:"):
                return ("const", path, net)
            found = self.drivers[module].get(net)
            if found is None:
                return ("none", path, net)
            if found[0] == "assign":
                net = found[1]
            elif found[0] == "port":
                if not path:
                    return ("port", path, net)
                net = self.connection(path[:-1], path[-1], net)
                path = path[:-1]
            else:
                _, cell, name, pin = found
                if cell in self.modules:
                    path = path + (name,)
                    net = pin
                    continue
                return ("cell", path, cell, name, pin)

    def flops(self, path=()):
        for cell, name, _ in self.modules[self.module_of(path)].instances:
            if cell in self.modules:
                yield from self.flops(path + (name,))
            elif SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                yield path, name, cell

    def constant_port(self, path, net):
        found = self.driver(path, net)
        while found[0] == "cell" and re.match(r"sg13g2_(buf|IOPadIn)", found[2]):
            _, path, cell, name, _ = found
            found = self.driver(path, self.connection(path, name, "A" if cell.startswith("sg13g2_buf") else "pad"))
        return found[2] if found[0] in ("port", "const") else None

    def clock_root(self, path, net):
        # the top port that clocks a net, and whether it arrives inverted
        key = (path, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        inverted = False
        trail = []
        while True:
            trail.append((path, net, inverted))
            found = self.driver(path, net)
            if found[0] == "port":
                root = found[2]
                break
            if found[0] != "cell":
                raise NetlistError(f"clock net {net} in /{'/'.join(path)} has no driver")
            _, path, cell, name, pin = found
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.connection(path, name, "A")
            elif re.match(r"sg13g2_inv", cell):
                inverted = not inverted
                net = self.connection(path, name, "A")
            elif re.match(r"sg13g2_(s?lgcp)", cell):
                net = self.connection(path, name, "CLK")
            elif cell == "sg13g2_IOPadIn":
                net = self.connection(path, name, "pad")
            elif re.match(r"sg13g2_mux2", cell):
                select = self.constant_port(path, self.connection(path, name, "S"))
                if select != "test_mode":
                    raise NetlistError(f"clock mux {name} is selected by {select}, not test_mode")
                net = self.connection(path, name, "A1")
            else:
                raise NetlistError(f"clock net {net} passes {cell} {'/'.join(path + (name,))}")
        for step_path, step_net, step_inverted in trail:
            self.clock_cache[(step_path, step_net)] = (root, inverted != step_inverted)
        return root, inverted

    def trace_chain(self, scan_out):
        # scan flops from the top input that feeds scan_out, in shift order
        path, net = (), scan_out
        chain = []
        inverted = False
        while True:
            found = self.driver(path, net)
            if found[0] == "port":
                chain.reverse()
                return found[2], chain, inverted
            if found[0] != "cell":
                raise NetlistError(f"scan path breaks at net {net} in /{'/'.join(path)} ({found[0]})")
            _, path, cell, name, pin = found
            if SCAN_FLOP.match(cell):
                chain.append((path, name, cell))
                if len(chain) > 1000000:
                    raise NetlistError(f"scan path from {scan_out} loops")
                if pin == "Q_N":
                    inverted = not inverted
                net = self.connection(path, name, "SCD")
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.connection(path, name, "A")
            elif re.match(r"sg13g2_inv", cell):
                inverted = not inverted
                net = self.connection(path, name, "A")
            elif cell == "sg13g2_IOPadIn":
                net = self.connection(path, name, "pad")
            elif re.match(r"sg13g2_IOPad(Out|InOut|TriOut)", cell):
                net = self.connection(path, name, "c2p")
            else:
                raise NetlistError(f"scan path passes {cell} {'/'.join(path + (name,))} at net {net}")
