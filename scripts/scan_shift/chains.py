"""Scan chains as a structural netlist stitches them, from a scan input port to a scan output port."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(tokens):
    start = 0
    for position, token in enumerate(tokens):
        if token == ";" or token == "endmodule":
            statement = tokens[start:position + (token == "endmodule")]
            start = position + 1
            if statement:
                yield statement


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"(?<!\S)//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        module = None
        for statement in statements(TOKEN.findall(text)):
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1], [token for token in statement[2:] if token not in "(),"])
                modules[module.name] = module
            elif keyword == "endmodule":
                module = None
            elif keyword in ("input", "output", "inout", "wire"):
                read_declaration(module, statement)
            elif keyword == "assign":
                split = statement.index("=")
                module.assigns.append((statement[1:split], statement[split + 1:]))
            else:
                read_instance(module, statement)
    for module in modules.values():
        index_loads(module, modules)
    return modules


def read_declaration(module, statement):
    keyword, names = statement[0], statement[1:]
    bounds = None
    if names and names[0] == "[":
        bounds = (int(names[1]), int(names[3]))
        names = names[5:]
    for name in names:
        if name == ",":
            continue
        name = plain(name)
        if bounds:
            module.ranges[name] = bounds
        if keyword != "wire":
            module.direction[name] = keyword


def read_instance(module, statement):
    pins = {}
    position = 3
    while position < len(statement):
        if statement[position] != ".":
            position += 1
            continue
        pin = statement[position + 1]
        position += 3
        depth = 1
        expression = []
        while True:
            token = statement[position]
            depth += (token == "(") - (token == ")")
            if depth == 0:
                break
            expression.append(token)
            position += 1
        pins[pin] = expression
    module.instances.append((statement[0], plain(statement[1]), pins))


def expression_bits(module, expression):
    """Nets of a connection, most significant first; constants and gaps are None."""
    bits = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in "{},":
            position += 1
        elif "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token and token.split("'")[0] else 1
            bits.extend([None] * width)
            position += 1
        elif position + 1 < len(expression) and expression[position + 1] == "[":
            bits.append(f"{plain(token)}[{expression[position + 2]}]")
            position += 4
        else:
            bits.extend(module.bits(plain(token)))
            position += 1
    return bits


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_pass_through(master):
    return re.match(r"(BUF|HB|INV)", master) is not None


# Loads that a chain can pass: SI pins, buffer and inverter inputs, partition inputs and assigns
def index_loads(module, modules):
    for master, name, pins in module.instances:
        child = modules.get(master)
        for pin, expression in pins.items():
            nets = expression_bits(module, expression)
            if child is not None:
                if child.direction.get(pin) == "input":
                    for net, pin_bit in zip(nets, child.bits(pin)):
                        if net is not None:
                            module.loads.setdefault(net, []).append((name, pin_bit, master))
            elif (is_scan_flop(master) and pin == "SI") or (is_pass_through(master) and pin == "A"):
                if nets and nets[0] is not None:
                    module.loads.setdefault(nets[0], []).append((name, pin, master))
    for left, right in module.assigns:
        for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
            if source is not None:
                module.loads.setdefault(source, []).append((None, target, "assign"))


class Tracer:
    """Follows a chain through buffers, inverters, assigns and hierarchy, into flops by SI only.

    Each SDFH stage inverts (the flop has only QN), as does each inverter. A net from which
    no SI pin or scan output port can be reached, or more than one, stops the trace.
    """

    def __init__(self, modules, top, outputs=("scan_out",)):
        self.modules = modules
        self.top = top
        self.outputs = set(outputs)
        self.pins = {}
        for module in modules.values():
            for master, name, pins in module.instances:
                for pin, expression in pins.items():
                    self.pins[(module.name, name, pin)] = expression_bits(module, expression)

    def endpoints(self, path, net, parity):
        module = self.modules[path[-1][1]]
        port = net.split("[")[0]
        found = []
        if module.name != self.top and module.direction.get(port) == "output":
            instance = path[-1][0]
            parent = self.modules[path[-2][1]]
            outer_bits = self.pins.get((parent.name, instance, port), [])
            for outer, pin_bit in zip(outer_bits, module.bits(port)):
                if pin_bit == net and outer is not None:
                    found += self.endpoints(path[:-1], outer, parity)
        elif module.name == self.top and port in self.outputs:
            found.append(("port", net, parity))
        for instance, pin, master in module.loads.get(net, []):
            if master == "assign":
                found += self.endpoints(path, pin, parity)
            elif master in self.modules:
                found += self.endpoints(path + [(instance, master)], pin, parity)
            elif is_scan_flop(master):
                found.append(("flop", path, instance, parity ^ 1))
            else:
                output = self.pins.get((module.name, instance, "Y"), [None])[0]
                if output is not None:
                    found += self.endpoints(path, output, parity ^ master.startswith("INV"))
        return found

    def trace(self, port):
        """Flops in order, parity, end port and error of the chain from a top input port."""
        flops = []
        found = self.endpoints([("", self.top)], port, 0)
        while True:
            if len(found) != 1:
                where = flops[-1] if flops else port
                return flops, None, None, f"{len(found)} continuations after {where}"
            if found[0][0] == "port":
                return flops, found[0][2], found[0][1], None
            _, path, instance, parity = found[0]
            name = "/".join([step[0] for step in path[1:]] + [instance])
            if name in flops:
                return flops, None, None, f"loop at {name}"
            flops.append(name)
            output = self.pins.get((path[-1][1], instance, "QN"), [None])[0]
            found = self.endpoints(path, output, parity) if output else []
