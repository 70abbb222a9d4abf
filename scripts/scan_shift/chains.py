import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)")
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in declaration order
        self.direction = {}      # port name: input or output
        self.ranges = {}         # bus name: (msb, lsb)
        self.instances = {}      # instance name: (cell, {pin: [net bits, msb first]})
        self.aliases = {}        # assigned net: source net
        self.drivers = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.direction[port] == direction:
                found.extend(self.bits(port))
        return found


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def parse(paths):
    modules = {}
    stream = []
    for path in paths:
        with open(path) as handle:
            stream.extend(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position]

    def expression(module):
        """One connection or right-hand side, as a list of bits, msb first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                token = take()
                if token == "}":
                    return bits
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            if base != "b":
                digits = format(int(digits, 16 if base == "h" else 10), f"0{width}b")
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        name = token
        if peek() == "[":
            take()
            index = take()
            if peek() == ":":
                take()
                low = take()
                take()
                high = int(index)
                step = -1 if high >= int(low) else 1
                return [f"{name}[{bit}]" for bit in range(high, int(low) + step, step)]
            take()
            return [f"{name}[{index}]"]
        return module.bits(name)

    def skip_statement():
        while take() != ";":
            pass

    while position < len(stream):
        token = take()
        if token != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take()
            while True:
                token = take()
                if token == ")":
                    break
                if token != ",":
                    module.ports.append(token)
        take()
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    width = (msb, lsb)
                while True:
                    name = take()
                    if width:
                        module.ranges[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            if token in ("supply0", "supply1", "tri", "reg"):
                skip_statement()
                continue
            cell = token
            name = take()
            pins = {}
            take()
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                if peek() == ")":
                    take()
                    pins[pin] = []
                    continue
                pins[pin] = expression(module)
                take()
            take()
            module.instances[name] = (cell, pins)
    return modules


def drivers(module, modules):
    if module.drivers is not None:
        return module.drivers
    found = {}
    for name, (cell, pins) in module.instances.items():
        if cell in modules:
            outputs = {port for port in modules[cell].ports if modules[cell].direction[port] == "output"}
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, net in zip(range(len(bits) - 1, -1, -1), bits):
                        suffix = f"[{index}]" if pin in modules[cell].ranges else ""
                        found.setdefault(net, []).append((name, pin + suffix))
            continue
        for pin, bits in pins.items():
            if pin in CELL_OUTPUTS:
                for net in bits:
                    found.setdefault(net, []).append((name, pin))
    module.drivers = found
    return found


def describe(module, pins):
    return ", ".join(f"{instance} ({module.instances[instance][0]}) {pin}" for instance, pin in pins)


def single(pins, pin, instance):
    bits = pins.get(pin)
    if not bits or len(bits) != 1:
        raise ChainError(f"{instance} has no single net on {pin}")
    return bits[0]


def walk(modules, module_name, output_bit, prefix):
    """Flops and inversions met on the way back from output_bit, and the input bit reached."""
    module = modules[module_name]
    driven_by = drivers(module, modules)
    inputs = set(module.port_bits("input"))
    backwards = []
    net = output_bit
    for _ in range(1_000_000):
        while net in module.aliases:
            if net in driven_by:
                raise ChainError(f"{prefix}{net} is driven by an assign and by {describe(module, driven_by[net])}")
            net = module.aliases[net]
        if net in inputs:
            return backwards, net
        if net not in driven_by:
            raise ChainError(f"{prefix}{net} has no driver")
        if len(driven_by[net]) > 1:
            raise ChainError(f"{prefix}{net} has {len(driven_by[net])} drivers: {describe(module, driven_by[net])}")
        instance, pin = driven_by[net][0]
        cell, pins = module.instances[instance]
        if cell in modules:
            if not pin.startswith("scan_out["):
                raise ChainError(f"chain reaches {prefix}{instance}.{pin}, not a scan output")
            inner, inner_input = walk(modules, cell, pin, f"{prefix}{instance}.")
            backwards.extend(inner)
            index = int(inner_input[len("scan_in["):-1])
            connected = pins["scan_in"]
            net = connected[len(connected) - 1 - index]
            continue
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            backwards.append(("invert", pin == "Q_N"))
            backwards.append(("flop", prefix + instance, cell))
            net = single(pins, "SCD", prefix + instance)
            continue
        # A plain flop on the chain retimes it and shifts from D
        if PLAIN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            backwards.append(("invert", pin == "Q_N"))
            backwards.append(("flop", prefix + instance, cell))
            net = single(pins, "D", prefix + instance)
            continue
        if BUFFER.match(cell):
            net = single(pins, "A", prefix + instance)
            continue
        if INVERTER.match(cell):
            backwards.append(("invert", True))
            net = single(pins, "A", prefix + instance)
            continue
        raise ChainError(f"chain broken at {prefix}{instance} ({cell}) pin {pin}")
    raise ChainError(f"no scan input reached from {prefix}{output_bit}")


def trace(modules, module_name, output_bit):
    """Flops from scan input to output as (path, cell, inverted), the input bit, and whether the output is inverted."""
    backwards, input_bit = walk(modules, module_name, output_bit, "")
    flops = []
    inverted = False
    for item in reversed(backwards):
        if item[0] == "invert":
            inverted ^= item[1]
        else:
            flops.append((item[1], item[2], inverted))
    return flops, input_bit, inverted


def clock_root(modules, module_name, path):
    """The input port that clocks the flop at path, through buffers and clock gates."""
    module = modules[module_name]
    for name, (cell, _pins) in module.instances.items():
        if cell in modules and path.startswith(name + "."):
            return clock_root(modules, cell, path[len(name) + 1:])
    instance = path
    prefix = ""
    driven_by = drivers(module, modules)
    inputs = set(module.port_bits("input"))
    cell, pins = module.instances[instance]
    net = single(pins, "CLK", prefix + instance)
    for _ in range(64):
        while net in module.aliases:
            net = module.aliases[net]
        if net in inputs:
            return net
        if len(driven_by.get(net, [])) != 1:
            return "?"
        source, _pin = driven_by[net][0]
        cell, pins = module.instances[source]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = single(pins, "A", source)
        elif CLOCK_GATE.match(cell):
            net = single(pins, "CLK", source)
        else:
            return "?"
    return "?"
