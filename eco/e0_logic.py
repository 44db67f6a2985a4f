# Gate functions for the E0 change

import gzip
import re


class Bdd:
    """Reduced ordered decision diagrams; node 0 is false, node 1 is true."""

    def __init__(self):
        self.var = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.ite_cache = {}
        self.names = []
        self.index = {}

    def variable(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.node(self.index[name], 0, 1)

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.var)
            self.var.append(var)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.ite_cache.get(key)
        if found is not None:
            return found
        top = min(self.var[f], self.var[g], self.var[h])
        f0, f1 = self.cofactors(f, top)
        g0, g1 = self.cofactors(g, top)
        h0, h1 = self.cofactors(h, top)
        found = self.node(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.ite_cache[key] = found
        return found

    def cofactors(self, f, var):
        if self.var[f] == var:
            return self.low[f], self.high[f]
        return f, f

    def neg(self, f):
        return self.ite(f, 0, 1)

    def conj(self, f, g):
        return self.ite(f, g, 0)

    def disj(self, f, g):
        return self.ite(f, 1, g)

    def xor(self, f, g):
        return self.ite(f, self.neg(g), g)

    def implies(self, f, g):
        return self.conj(f, self.neg(g)) == 0

    def support(self, f):
        seen = set()
        found = set()
        stack = [f]
        while stack:
            node = stack.pop()
            if node < 2 or node in seen:
                continue
            seen.add(node)
            found.add(self.names[self.var[node]])
            stack.append(self.low[node])
            stack.append(self.high[node])
        return found


# Liberty function expressions
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Parse a Liberty function into nested tuples: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    for name, const, other in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif const:
            tokens.append(("const", int(const)))
        elif other.strip():
            tokens.append(("op", other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            term = ("not", primary())
        elif kind == "op" and value == "(":
            term = either()
            if take() != ("op", ")"):
                raise ValueError("unbalanced function: " + text)
        elif kind == "name":
            term = ("var", value)
        elif kind == "const":
            term = ("const", value)
        else:
            raise ValueError("bad function: " + text)
        while peek() == ("op", "'"):
            take()
            term = ("not", term)
        return term

    def product():
        term = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                term = ("and", term, primary())
            elif kind == "op" and value == "^":
                take()
                term = ("xor", term, primary())
            elif kind in ("name", "const") or (kind == "op" and value in "(!"):
                term = ("and", term, primary())
            else:
                return term

    def either():
        term = product()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            term = ("or", term, product())
        return term

    tree = either()
    if peek()[0] != "end":
        raise ValueError("trailing text in function: " + text)
    return tree


def evaluate(bdd, tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return bdd.neg(evaluate(bdd, tree[1], values))
    left = evaluate(bdd, tree[1], values)
    right = evaluate(bdd, tree[2], values)
    if kind == "and":
        return bdd.conj(left, right)
    if kind == "or":
        return bdd.disj(left, right)
    return bdd.xor(left, right)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.tie = None
        self.area = 0.0
        self.text = ""
        self.capacitance = {}
        self.transitions = {}

    @property
    def sequential(self):
        return self.state is not None

    def load_limit(self, pin, slew, target):
        """Load in the library's units at which the output's slowest transition reaches target, for an input slew."""
        tables = self.transitions.get(pin)
        if not tables:
            return None
        limits = []
        for slews, loads, rows in tables:
            # Interpolate each load's column at the input slew, then find the load that gives the target.
            column = []
            for index in range(len(loads)):
                column.append(interpolate(slews, [row[index] for row in rows], slew))
            if column[0] >= target:
                limits.append(0.0)
            elif column[-1] < target:
                limits.append(loads[-1])
            else:
                limits.append(interpolate(column, loads, target))
        return min(limits)


def interpolate(xs, ys, x):
    if x <= xs[0]:
        return ys[0] + (ys[1] - ys[0]) * (x - xs[0]) / (xs[1] - xs[0])
    for index in range(1, len(xs)):
        if x <= xs[index]:
            return ys[index - 1] + (ys[index] - ys[index - 1]) * (x - xs[index - 1]) / (xs[index] - xs[index - 1])
    return ys[-2] + (ys[-1] - ys[-2]) * (x - xs[-2]) / (xs[-1] - xs[-2])


def numbers(text):
    return [float(word) for word in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def transition_tables(pin_body):
    """Output transition tables of a pin: (input slews, loads, rows), for rise and fall of every arc."""
    found = []
    for table in re.finditer(r"(rise|fall)_transition\s*\(\s*(\w+)\s*\)\s*{(.*?)}", pin_body, re.S):
        body = table.group(3)
        first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        second = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (first and second and values):
            continue
        slews, loads = numbers(first.group(1)), numbers(second.group(1))
        flat = numbers(values.group(1).replace("\\", " "))
        if len(flat) != len(slews) * len(loads):
            continue
        found.append((slews, loads, [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]))
    return found


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def block_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced Liberty group")


def read_liberty(paths, wanted=None):
    """Cells of Liberty files by name, with pin directions, functions and state; only those in wanted if given."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*{', text):
            name = match.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            start = match.start() + 1
            body = text[start:block_end(text, start)]
            cell = Cell(name)
            cell.text = body
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*{', body):
                pin_body = body[pin.start() + 1:block_end(body, pin.start() + 1)]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = parse_function(function.group(1)) if function else None
                    cell.transitions[pin.group(2)] = transition_tables(pin_body)
                elif direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                    capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
                    cell.capacitance[pin.group(2)] = float(capacitance.group(1)) if capacitance else 0.0
            state = re.search(r'\n\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*{', body)
            if state:
                state_body = body[state.start() + 1:block_end(body, state.start() + 1)]
                next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', state_body)
                clock = re.search(r'\bclocked_on\s*:\s*"([^"]*)"', state_body)
                cell.state = (state.group(1), state.group(2), parse_function(next_state.group(1)),
                              clock.group(1).strip() if clock else None)
            if re.match(r"TIELO", name):
                cell.tie = 0
            elif re.match(r"TIEHI", name):
                cell.tie = 1
            cells[name] = cell
    return cells


# Netlists

class Netlist:
    """A flat netlist: instances with their pins' nets, and ports."""

    def __init__(self):
        self.instances = {}
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.constants = {}
        self.slacks = {}

    def drivers(self, cells):
        """Map each net to its driver, ('port', name) or ('pin', instance, pin)."""
        found = {}
        for port, (direction, net) in self.ports.items():
            if direction == "input" and net is not None:
                found[net] = ("port", port)
        for instance, pins in self.instances.items():
            cell = cells.get(self.masters[instance])
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs:
                    found[net] = ("pin", instance, pin)
        return found

    def loads(self, cells):
        found = {}
        for instance, pins in self.instances.items():
            cell = cells.get(self.masters[instance])
            for pin, net in pins.items():
                if net is None or (cell is not None and pin in cell.outputs):
                    continue
                found.setdefault(net, []).append((instance, pin))
        return found


def plain(name):
    return name.replace("\\", "")


def register_key(instance):
    """Synthesis keeps a register's RTL name, with a suffix after '$'."""
    return plain(instance).split("$")[0]


def read_table(path):
    """The layout's netlist as the stage writes it: cell, pin and port lines."""
    netlist = Netlist()
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                name, master, x, y, width, height = fields[1:7]
                netlist.instances[name] = {}
                netlist.masters[name] = master
                netlist.places[name] = (float(x), float(y), float(width), float(height))
            elif fields[0] == "pin":
                instance, pin, net = fields[1:4]
                netlist.instances[instance][pin] = net or None
            elif fields[0] == "port":
                name, direction, net = fields[1:4]
                netlist.ports[name] = (direction, net or None)
            elif fields[0] == "slack":
                netlist.slacks[fields[1]] = float(fields[2])
    return netlist


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_verilog(path, directions):
    """A flat structural Verilog module; directions gives the direction of each pin of a block."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    widths = {}
    constant_count = [0]

    def bits(name):
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def constant(value):
        net = "$const%d" % constant_count[0]
        constant_count[0] += 1
        netlist.constants[net] = value
        return net

    def expression(tokens, start):
        """Bits of one connection, most significant first, and the index after it."""
        token = tokens[start]
        if token == "{":
            found = []
            index = start + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = expression(tokens, index)
                found.extend(part)
            return found, index + 1
        if token == ")":
            return [], start
        if "'" in token:
            size, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), radix)
            return [constant((number >> bit) & 1) for bit in reversed(range(int(size)))], start + 1
        name = plain(token)
        if start + 1 < len(tokens) and tokens[start + 1] == "[":
            return ["%s[%s]" % (name, tokens[start + 2])], start + 4
        return bits(name), start + 1

    for statement in text.split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            continue
        if head in ("input", "output", "inout", "wire"):
            index = 1
            span = None
            if tokens[index] == "[":
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            for token in tokens[index:]:
                if token == ",":
                    continue
                name = plain(token)
                if span:
                    widths[name] = span
                if head != "wire":
                    for bit in bits(name):
                        netlist.ports[bit] = (head, bit)
            continue
        if head == "assign":
            equal = tokens.index("=")
            left, _ = expression(tokens, 1)
            right, _ = expression(tokens, equal + 1)
            for target, source in zip(left, right):
                name = "$assign:" + target
                netlist.instances[name] = {"A": source, "Y": target}
                netlist.masters[name] = "$buffer"
            continue
        if head == "endmodule":
            continue
        master = head
        name = plain(tokens[1])
        pins = {}
        index = tokens.index("(") + 1
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                connected, index = expression(tokens, index + 3)
                index += 1
                block = directions.get(master)
                if block is not None and (len(connected) > 1 or block.get(pin, (None, 1))[1] > 1):
                    for position, net in enumerate(connected):
                        pins["%s[%d]" % (pin, len(connected) - 1 - position)] = net
                elif connected:
                    pins[pin] = connected[0]
                else:
                    pins[pin] = None
            else:
                index += 1
        netlist.instances[name] = pins
        netlist.masters[name] = master
    return netlist


def read_block_directions(paths):
    """Pin directions and widths of hardened blocks from their Liberty views: {block: {pin: (direction, width)}}."""
    found = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*{', text):
            start = match.start() + 1
            body = text[start:block_end(text, start)]
            pins = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*{', body):
                pin_body = body[pin.start() + 1:block_end(body, pin.start() + 1)]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if direction and pin.group(2) not in pins:
                    pins[pin.group(2)] = (direction.group(1), 2 if pin.group(1) == "bus" else 1)
            found[match.group(1)] = pins
    return found


class Functions:
    """Decision diagrams of a netlist's nets over its registers, input ports and block outputs."""

    def __init__(self, bdd, netlist, cells, blocks, fixed):
        self.bdd = bdd
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.fixed = fixed
        self.drivers = netlist.drivers(cells)
        for instance, pins in netlist.instances.items():
            block = blocks.get(netlist.masters[instance])
            if block is None:
                continue
            for pin, net in pins.items():
                if net is not None and block.get(pin.split("[")[0], ("input",))[0] == "output":
                    self.drivers[net] = ("pin", instance, pin)
        self.values = {}
        self.polarity = {}

    def cut_name(self, driver):
        if driver[0] == "port":
            return "port:" + plain(driver[1])
        instance, pin = driver[1], driver[2]
        cell = self.cells.get(self.netlist.masters[instance])
        if cell is not None and cell.sequential:
            return "reg:" + register_key(instance)
        return "pin:%s/%s" % (plain(instance), pin)

    def stored_inverted(self, cell):
        """Whether the first state variable of a flop holds the complement of its data input."""
        if cell.name not in self.polarity:
            scratch = Bdd()
            values = {pin: scratch.variable(pin) for pin in cell.inputs}
            if "SE" in values:
                values["SE"] = 0
            next_state = evaluate(scratch, cell.state[2], values)
            if next_state == values["D"]:
                self.polarity[cell.name] = False
            elif next_state == scratch.neg(values["D"]):
                self.polarity[cell.name] = True
            else:
                raise ValueError("flop %s has no plain data input" % cell.name)
        return self.polarity[cell.name]

    def output_value(self, instance, pin):
        """Function of a cell output whose inputs are all known, or the list of missing input nets."""
        cell = self.cells.get(self.netlist.masters[instance])
        pins = self.netlist.instances[instance]
        if self.netlist.masters[instance] == "$buffer":
            net = pins["A"]
            return (self.values[net], None) if net in self.values else (None, [net])
        if cell is None or cell.sequential or cell.outputs.get(pin) is None:
            if cell is not None and cell.tie is not None:
                return cell.tie, None
            if cell is not None and cell.sequential:
                variable = self.bdd.variable(self.cut_name(("pin", instance, pin)))
                first, second = cell.state[0], cell.state[1]
                inverted = self.stored_inverted(cell)
                state = self.bdd.neg(variable) if inverted else variable
                values = {first: state, second: self.bdd.neg(state)}
                return evaluate(self.bdd, cell.outputs[pin], values), None
            return self.bdd.variable(self.cut_name(("pin", instance, pin))), None
        missing = [pins.get(input_pin) for input_pin in cell.inputs
                   if pins.get(input_pin) is not None and pins.get(input_pin) not in self.values]
        if missing:
            return None, missing
        values = {}
        for input_pin in cell.inputs:
            net = pins.get(input_pin)
            values[input_pin] = self.values[net] if net is not None else 0
        return evaluate(self.bdd, cell.outputs[pin], values), None

    def net(self, name):
        stack = [name]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in self.netlist.constants:
                self.values[net] = self.netlist.constants[net]
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None:
                # An undriven net reads 0, as the equivalence check takes it.
                self.values[net] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                port = plain(driver[1])
                self.values[net] = self.fixed.get(port, None)
                if self.values[net] is None:
                    self.values[net] = self.bdd.variable("port:" + port)
                stack.pop()
                continue
            value, missing = self.output_value(driver[1], driver[2])
            if missing:
                stack.extend(missing)
                continue
            self.values[net] = value
            stack.pop()
        return self.values[name]

    def next_state(self, instance):
        """Next value of a register in the polarity of its data input, in functional mode."""
        net = self.netlist.instances[instance].get("D")
        return self.net(net) if net is not None else 0

    def observed(self):
        """Points that the two netlists must agree on: register inputs, block inputs and output ports."""
        points = {}
        for instance, pins in self.netlist.instances.items():
            master = self.netlist.masters[instance]
            cell = self.cells.get(master)
            if cell is not None and cell.sequential:
                points["reg:" + register_key(instance)] = ("register", instance)
            elif master in self.blocks:
                for pin, net in pins.items():
                    if net is not None and self.blocks[master].get(pin.split("[")[0], ("input",))[0] == "input":
                        points["pin:%s/%s" % (plain(instance), pin)] = ("net", net)
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "output" and net is not None:
                points["port:" + plain(port)] = ("net", net)
        return points

    def point(self, entry):
        kind, target = entry
        return self.next_state(target) if kind == "register" else self.net(target)
