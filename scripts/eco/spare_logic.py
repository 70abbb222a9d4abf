import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

FANOUT_LIMIT = 8
SPARE_PINS = {
    "INV": (("A",), "Y"),
    "BUF": (("A",), "X"),
    "NAND2": (("A", "B"), "Y"),
    "NOR2": (("A", "B"), "Y"),
    "XOR2": (("A", "B"), "X"),
    "MUX2": (("A0", "A1", "S"), "X"),
    "AOI21": (("A1", "A2", "B1"), "Y"),
    "OAI21": (("A1", "A2", "B1"), "Y"),
}
REVISION_TIE = re.compile(r"gen_revision\[(\d+)\]\.u_revision\.u_tie_(high|low)$")


# LIBERTY
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(f"unread function {text}")
    return tree


def tree_names(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(tree_names(child) for child in tree[1:]))


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match and cell_depth is None:
            cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "sequential": False})
            cell_depth = depth
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell is not None:
            pin = match.group(1)
            pin_depth = depth
        if cell is not None and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        if pin is not None and depth == pin_depth + 1:
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and match.group(1) == "input":
                cell["inputs"].add(pin)
            elif match and match.group(1) == "output":
                cell["outputs"].setdefault(pin, None)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match:
                cell["outputs"][pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell_depth is not None and depth <= cell_depth:
            cell = None
            cell_depth = None
    library = {}
    for name, cell in cells.items():
        functions = {}
        for pin, text in cell["outputs"].items():
            tree = parse_function(text) if text else None
            if tree is not None and not tree_names(tree) <= cell["inputs"]:
                tree = None
            functions[pin] = tree
        library[name] = {"outputs": functions,
                         "combinational": not cell["sequential"] and all(functions.values()) and bool(functions)}
    return library


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


# NETLIST
def clean(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, library, macro_outputs, allow_port_assigns=False):
        self.path = path
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set()
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "input":
                self.ports.update(self.declared(statement))
                continue
            if head == "output":
                self.outputs.update(name.split("[")[0] for name in self.declared(statement))
                continue
            if head == "wire":
                continue
            if head == "assign":
                match = re.match(r"^assign\s+(\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if not match or not allow_port_assigns or not match.group(1).startswith(tuple(self.outputs)):
                    raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unread statement: {statement[:120]}")
            kind, name, pins_text = match.groups()
            name = clean(name)
            if kind in library:
                outputs = set(library[kind]["outputs"])
            elif kind in macro_outputs:
                outputs = macro_outputs[kind]
            else:
                raise SystemExit(f"{path}: cell type {kind} is in no Liberty or LEF read")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)", pins_text):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif clean(net):
                    pins[pin] = clean(net)
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def declared(statement):
        match = re.match(r"^(?:input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [clean(name) for name in match.group(4).split(",")]
        if not match.group(1):
            return names
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# RANDOM SIMULATION
# Ports, register and macro outputs take the same random words in both netlists, by
# name. Revision tie cells are free variables of their bit, so that the revision
# stays out of the comparison and is judged on its own.
class Simulator:
    def __init__(self, netlist, library, width, seed, free_revision=True):
        self.netlist = netlist
        self.free_revision = free_revision
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def source(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            needed = self.inputs_needed(current)
            missing = [item for item in needed if item not in self.values]
            if missing:
                pending.extend(missing)
                continue
            self.values[current] = self.evaluate(current)
            pending.pop()
        return self.values[net]

    def inputs_needed(self, net):
        kind, cell, pin = self.classify(net)
        if kind != "gate":
            return []
        pins = self.netlist.cells[cell][1]
        return [pins[name] for name in tree_names(self.library[self.netlist.cells[cell][0]]["outputs"][pin])]

    def classify(self, net):
        if net in ("1'b0", "1'h0"):
            return ("const", 0, None)
        if net in ("1'b1", "1'h1"):
            return ("const", 1, None)
        if net not in self.netlist.driver:
            if net in self.netlist.ports:
                return ("source", f"port {net}", None)
            raise SystemExit(f"{self.netlist.path}: net {net} has no driver")
        cell, pin = self.netlist.driver[net]
        kind = self.netlist.cells[cell][0]
        match = REVISION_TIE.search(cell)
        if match and self.free_revision:
            return ("source", f"revision {match.group(1)}", None)
        entry = self.library.get(kind)
        if entry and entry["combinational"]:
            tree = entry["outputs"][pin]
            if tree[0] == "const":
                return ("const", tree[1], None)
            return ("gate", cell, pin)
        return ("source", f"cell {register_key(cell)} {pin}", None)

    def evaluate(self, net):
        kind, cell, pin = self.classify(net)
        if kind == "const":
            return self.mask if cell else 0
        if kind == "source":
            return self.source(cell)
        cell_kind, pins = self.netlist.cells[cell]
        tree = self.library[cell_kind]["outputs"][pin]
        return evaluate_tree(tree, {name: self.values[pins[name]] for name in tree_names(tree)}, self.mask)

    def source_key(self, net):
        kind, cell, _ = self.classify(net)
        return cell if kind == "source" else None


def evaluate_tree(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate_tree(tree[1], values, mask) & mask
    left = evaluate_tree(tree[1], values, mask)
    right = evaluate_tree(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def cone_nets(netlist, simulator, roots):
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(simulator.inputs_needed(net))
    return seen


# SPARE NETLIST
class SparePatch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []               # [name, function, {pin: net}, output net]
        self.existing = {}            # symbol: [(instance, pin)]
        self.existing_by_pins = {}
        self.inverse = {}
        self.count = 0

    def new_net(self):
        self.count += 1
        return f"{self.prefix}n{self.count}"

    def base_net(self, pins):
        pins = tuple(pins)
        if pins not in self.existing_by_pins:
            symbol = f"{self.prefix}base{len(self.existing) + 1}"
            self.existing[symbol] = list(pins)
            self.existing_by_pins[pins] = symbol
        return self.existing_by_pins[pins]

    def gate(self, function, inputs):
        names, output = SPARE_PINS[function]
        for entry in self.gates:
            if entry[1] == function and list(entry[2].values()) == list(inputs):
                return entry[3]
        net = self.new_net()
        self.gates.append([f"{self.prefix}g{len(self.gates) + 1}", function, dict(zip(names, inputs)), net])
        if function == "INV":
            self.inverse[net] = inputs[0]
            self.inverse.setdefault(inputs[0], net)
        return net

    def invert(self, net):
        if net in self.inverse:
            return self.inverse[net]
        return self.gate("INV", [net])

    # Function trees onto spare functions, with the polarity that the caller wants
    def build(self, tree, inputs, inverted=False):
        kind = tree[0]
        if kind == "var":
            net = inputs[tree[1]]
            return self.invert(net) if inverted else net
        if kind == "not":
            return self.build(tree[1], inputs, not inverted)
        if kind == "const":
            raise SystemExit("a constant inside a rebuilt cell is not mapped")
        if kind in ("or", "and") and not inverted:
            flat = self.flatten(tree, kind)
            if kind == "or" and len(flat) == 2 and any(child[0] == "and" for child in flat):
                product = next(child for child in flat if child[0] == "and")
                other = flat[1] if flat[0] is product else flat[0]
                return self.invert(self.gate("AOI21", [self.build(product[1], inputs), self.build(product[2], inputs),
                                                       self.build(other, inputs)]))
        if kind in ("or", "and") and inverted:
            flat = self.flatten(tree, kind)
            if len(flat) == 2:
                if kind == "or" and any(child[0] == "and" for child in flat):
                    product = next(child for child in flat if child[0] == "and")
                    other = flat[1] if flat[0] is product else flat[0]
                    return self.gate("AOI21", [self.build(product[1], inputs), self.build(product[2], inputs),
                                               self.build(other, inputs)])
                if kind == "and" and any(child[0] == "or" for child in flat):
                    total = next(child for child in flat if child[0] == "or")
                    other = flat[1] if flat[0] is total else flat[0]
                    return self.gate("OAI21", [self.build(total[1], inputs), self.build(total[2], inputs),
                                               self.build(other, inputs)])
        if kind == "and":
            left, right = self.build(tree[1], inputs), self.build(tree[2], inputs)
            net = self.gate("NAND2", [left, right])
            return net if inverted else self.invert(net)
        if kind == "or":
            left, right = self.build(tree[1], inputs), self.build(tree[2], inputs)
            net = self.gate("NOR2", [left, right])
            return net if inverted else self.invert(net)
        if kind == "xor":
            net = self.gate("XOR2", [self.build(tree[1], inputs), self.build(tree[2], inputs)])
            return self.invert(net) if inverted else net
        raise SystemExit(f"function node {kind} is not mapped")

    @staticmethod
    def flatten(tree, kind):
        if tree[0] != kind:
            return [tree]
        return SparePatch.flatten(tree[1], kind) + SparePatch.flatten(tree[2], kind)

    # A net over the fanout limit gets copies of its spare driver, each with its share
    # of the loads in the order they were made. A base net over the limit is buffered.
    def limit_fanout(self, rewires):
        changed = True
        while changed:
            changed = False
            loads = defaultdict(list)
            for entry in self.gates:
                for pin, net in entry[2].items():
                    loads[net].append((entry, pin))
            for index, (register, pin, net) in enumerate(rewires):
                loads[net].append((index, pin))
            for net, items in loads.items():
                if len(items) <= FANOUT_LIMIT:
                    continue
                groups = [items[start:start + FANOUT_LIMIT] for start in range(0, len(items), FANOUT_LIMIT)]
                driver = next((entry for entry in self.gates if entry[3] == net), None)
                for group in groups[1:] if driver else groups:
                    if driver:
                        copy = self.new_net()
                        self.gates.append([f"{self.prefix}g{len(self.gates) + 1}", driver[1], dict(driver[2]), copy])
                    else:
                        copy = self.new_net()
                        self.gates.append([f"{self.prefix}g{len(self.gates) + 1}", "BUF", {"A": net}, copy])
                    for owner, pin in group:
                        if isinstance(owner, int):
                            register, register_pin, _ = rewires[owner]
                            rewires[owner] = (register, register_pin, copy)
                        else:
                            owner[2][pin] = copy
                changed = True
                break

    def evaluate(self, base_values, mask):
        values = dict(base_values)
        pending = list(self.gates)
        while pending:
            progress = False
            for entry in list(pending):
                name, function, pins, output = entry
                if not all(net in values for net in pins.values()):
                    continue
                values[output] = spare_value(function, pins, values, mask)
                pending.remove(entry)
                progress = True
            if not progress:
                raise SystemExit("spare logic has a loop or an unknown net")
        return values


def spare_value(function, pins, values, mask):
    get = lambda pin: values[pins[pin]]
    if function == "INV":
        return ~get("A") & mask
    if function == "BUF":
        return get("A")
    if function == "NAND2":
        return ~(get("A") & get("B")) & mask
    if function == "NOR2":
        return ~(get("A") | get("B")) & mask
    if function == "XOR2":
        return get("A") ^ get("B")
    if function == "MUX2":
        return (get("A0") & ~get("S") | get("A1") & get("S")) & mask
    if function == "AOI21":
        return ~(get("A1") & get("A2") | get("B1")) & mask
    if function == "OAI21":
        return ~((get("A1") | get("A2")) & get("B1")) & mask
    raise SystemExit(f"unknown spare function {function}")


# CHECK OF A CHANGED NETLIST
# Every register of the patched synthesis must have the same next-state function
# in the changed netlist. Revision ties count here with their values. Registers
# that only the changed netlist has, the spare flops among them, are counted.
def sequential_with_data(netlist, library):
    found = {}
    for name, (kind, pins) in netlist.cells.items():
        if not library.get(kind, {}).get("combinational", True) and "D" in pins:
            found[register_key(name)] = name
    return found


def check(args, library, macro_outputs):
    changed = Netlist(args.check, library, macro_outputs, allow_port_assigns=True)
    patched = Netlist(args.patched, library, macro_outputs)
    ours = Simulator(changed, library, args.width, args.seed, free_revision=False)
    theirs = Simulator(patched, library, args.width, args.seed, free_revision=False)
    mine = sequential_with_data(changed, library)
    reference = sequential_with_data(patched, library)
    missing = sorted(set(reference) - set(mine))
    extra = sorted(set(mine) - set(reference))
    differ = []
    for key in sorted(set(reference) & set(mine)):
        if ours.value(changed.cells[mine[key]][1]["D"]) != theirs.value(patched.cells[reference[key]][1]["D"]):
            differ.append(key)
    print(f"registers compared {len(set(reference) & set(mine))}, only in {args.check} {len(extra)}, missing {len(missing)}")
    for key in missing[:20]:
        print(f"missing {key}")
    for key in differ:
        print(f"differs {key}")
    if missing or differ:
        print(f"check: FAIL, {len(differ)} registers with another next state, {len(missing)} missing")
        sys.exit(1)
    print("check: PASS")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", help="synthesized netlist of the base")
    parser.add_argument("--check", help="netlist with the change applied, whose next-state functions are held to the patched synthesis")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="cell Liberty with the cell functions")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of macros and partitions")
    parser.add_argument("--changed", help="registers whose next state the change alters, one a line")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--width", type=int, default=1 << 16, help="random patterns")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--out")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    macro_outputs = read_lef_outputs(args.lef)
    if args.check:
        check(args, library, macro_outputs)
        return
    if not args.frozen or not args.out or not args.changed:
        parser.error("--frozen, --changed and --out are needed unless --check is given")
    frozen = Netlist(args.frozen, library, macro_outputs)
    patched = Netlist(args.patched, library, macro_outputs)
    old = Simulator(frozen, library, args.width, args.seed)
    new = Simulator(patched, library, args.width, args.seed)

    def registers(netlist):
        found = {}
        for name, (kind, pins) in netlist.cells.items():
            if not library.get(kind, {}).get("combinational", True) and "D" in pins:
                found[register_key(name)] = name
        return found

    old_registers = registers(frozen)
    new_registers = registers(patched)
    if set(old_registers) != set(new_registers):
        lost = sorted(set(old_registers) ^ set(new_registers))
        raise SystemExit(f"the two syntheses differ in registers: {lost[:10]}")
    listed = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
    missing = [key for key in listed if key not in old_registers]
    if missing:
        raise SystemExit(f"listed registers not in the netlists: {missing}")

    # Registers whose next state differs
    differ = []
    for key in sorted(old_registers):
        old_d = old.value(frozen.cells[old_registers[key]][1]["D"])
        new_d = new.value(patched.cells[new_registers[key]][1]["D"])
        if old_d != new_d:
            differ.append(key)
    unlisted = sorted(set(differ) - set(listed))
    unchanged = sorted(set(listed) - set(differ))
    print(f"registers {len(old_registers)}, next state differs in {len(differ)}")
    if unlisted or unchanged:
        raise SystemExit(f"changed registers not listed: {unlisted[:10]}; listed registers that did not change: {unchanged[:10]}")

    # Revision bits
    revision = {}
    for netlist, label in ((frozen, "base"), (patched, "patched")):
        for name, (kind, pins) in netlist.cells.items():
            match = REVISION_TIE.search(name)
            if match:
                net = next(iter(pins.values()), None)
                if net and netlist.loads.get(net):
                    revision.setdefault(int(match.group(1)), {})[label] = 1 if match.group(2) == "high" else 0
    flips = {bit: values for bit, values in revision.items() if values.get("base") != values.get("patched")}
    if any(len(values) != 2 for values in revision.values()):
        raise SystemExit(f"revision bits without a driving tie cell in one netlist: {revision}")

    # Gating net
    # Each listed register must take its old next state ANDed with one net of the
    # patched synthesis (of either polarity), or keep its old next state where
    # that net is 1 and take another net of the patched synthesis where it is 0,
    # which a MUX2 selected by the gate's inverse gives. Both nets are then built
    # from spare functions over base nets of the same value where the base has them.
    old_d = {key: old.value(frozen.cells[old_registers[key]][1]["D"]) for key in listed}
    new_d = {key: new.value(patched.cells[new_registers[key]][1]["D"]) for key in listed}
    roots = [patched.cells[new_registers[key]][1]["D"] for key in listed]
    mask = old.mask
    cone = sorted(cone_nets(patched, new, roots))
    candidates = []
    for net in cone:
        value = new.value(net)
        for inverted in (False, True):
            gate = (~value & mask) if inverted else value
            anded = [key for key in listed if new_d[key] == old_d[key] & gate]
            kept = [key for key in listed if key not in anded and new_d[key] & gate == old_d[key] & gate]
            if anded and len(anded) + len(kept) == len(listed):
                candidates.append((net, inverted, anded, kept))
    if not candidates:
        raise SystemExit("no net of the patched synthesis gates every listed register's old next state")

    # Frozen nets by value, so that a rebuilt net takes a base net of the same function
    by_value = {}
    for net in list(frozen.driver) + list(frozen.ports):
        if old.source_key(net) and old.source_key(net).startswith("revision"):
            continue
        value = old.value(net)
        if value not in (0, mask):
            by_value.setdefault(value, net)

    def base_pins(net):
        pins = []
        if net in frozen.driver:
            pins.append(frozen.driver[net])
        pins.extend(sorted(frozen.loads.get(net, [])))
        if not pins:
            raise SystemExit(f"base net {net} has no pin to find it by")
        return pins

    def build_net(patch, net, inverted):
        value = new.value(net)
        target = (~value & mask) if inverted else value
        if target in by_value:
            return patch.base_net(base_pins(by_value[target]))
        if value in by_value:
            return patch.invert(patch.base_net(base_pins(by_value[value])))
        kind, cell, pin = new.classify(net)
        if kind != "gate":
            raise SystemExit(f"patched net {net} ({kind}) has no base net of its function")
        cell_kind, pins = patched.cells[cell]
        tree = library[cell_kind]["outputs"][pin]
        inputs = {name: build_net(patch, pins[name], False) for name in tree_names(tree)}
        return patch.build(tree, inputs, inverted)

    # Data of a selected register where the gate is 0: a net of its patched cone
    # that matches there and has a base net of its value
    def selected_sources(key, gate):
        cleared = ~gate & mask
        found = []
        for net in sorted(cone_nets(patched, new, [patched.cells[new_registers[key]][1]["D"]])):
            value = new.value(net)
            if value & cleared == new_d[key] & cleared and (value in by_value or (~value & mask) in by_value):
                found.append(net)
        return sorted(found, key=lambda net: new.value(net) not in by_value)

    best = None
    for net, inverted, anded, kept in candidates:
        value = new.value(net)
        gate = (~value & mask) if inverted else value
        sources = {key: selected_sources(key, gate) for key in kept}
        if any(not found for found in sources.values()):
            continue
        patch = SparePatch(args.prefix)
        gate_net = build_net(patch, net, inverted)
        rewires = []
        for key in listed:
            register = old_registers[key]
            old_net = patch.base_net([(register, "D")])
            if key in anded:
                rewires.append((register, "D", patch.build(("and", ("var", "old"), ("var", "gate")),
                                                           {"old": old_net, "gate": gate_net})))
            else:
                clear_net = build_net(patch, net, not inverted)
                data_net = build_net(patch, sources[key][0], False)
                rewires.append((register, "D", patch.gate("MUX2", [old_net, data_net, clear_net])))
        patch.limit_fanout(rewires)
        if best is None or len(patch.gates) < len(best[0].gates):
            best = (patch, rewires, net, inverted)
    if best is None:
        raise SystemExit("no gating net leaves every selected register a base net for its cleared value")
    patch, rewires, gate_source, gate_inverted = best

    # Check against the patched synthesis
    base_values = {}
    for symbol, pins in patch.existing.items():
        instance, pin = pins[0]
        net = frozen.cells[instance][1][pin]
        base_values[symbol] = old.value(net)
    values = patch.evaluate(base_values, mask)
    wrong = [register for register, pin, net in rewires if values[net] != new_d[register_key(register)]]
    if wrong:
        raise SystemExit(f"the spare logic differs from the patched synthesis at {wrong[:5]}")

    with open(args.out, "w") as out:
        out.write(f"# gating net {gate_source}{' inverted' if gate_inverted else ''} of {args.patched}\n")
        for symbol, pins in patch.existing.items():
            out.write(f"base {symbol} " + " ".join("{" + f"{{{instance}}} {pin}" + "}" for instance, pin in pins) + "\n")
        for name, function, pins, output in patch.gates:
            names, output_pin = SPARE_PINS[function]
            out.write(f"gate {name} {function} " + " ".join(f"{{{pin} {net}}}" for pin, net in pins.items())
                      + f" {{{output_pin} {output}}}\n")
        for register, pin, net in rewires:
            out.write(f"rewire {{{register}}} {pin} {net}\n")
        for bit, values in sorted(flips.items()):
            out.write(f"revision {bit} {values['base']} {values['patched']}\n")

    counts = defaultdict(int)
    for entry in patch.gates:
        counts[entry[1]] += 1
    print(f"gating net {gate_source}{' (inverted)' if gate_inverted else ''}, {len(candidates)} candidates")
    print(f"spare gates {len(patch.gates)}: " + ", ".join(f"{function} {count}" for function, count in sorted(counts.items())))
    print(f"base nets {len(patch.existing)}, registers rewired {len(rewires)}")
    print("revision bits flipped " + (" ".join(f"{bit}:{v['base']}->{v['patched']}" for bit, v in sorted(flips.items())) or "none"))


if __name__ == "__main__":
    main()
