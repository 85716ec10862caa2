# ------------------------------------------------------------------------------
# netlist_eval.py           three-valued netlist evaluation from Liberty functions
# ------------------------------------------------------------------------------
import re

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<symbol>[(){}:;,])
""", re.VERBOSE | re.DOTALL)

EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<constant>[01])\b|(?P<symbol>[!'*&+|^()]))")


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty groups
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        return re.sub(r"\\\n", "", text[1:-1])
    return text


def parse_liberty(text, path="liberty"):
    items = [(match.lastgroup, match.group()) for match in LIBERTY_TOKEN.finditer(text)
             if match.lastgroup not in ("space", "comment")]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(items)
    while index < count:
        kind, word = items[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced '}}'")
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if kind not in ("word", "string"):
            raise LibertyError(f"{path}: unexpected '{word}'")
        following = items[index + 1][1] if index + 1 < count else ""
        if following == ":":
            if index + 2 >= count or items[index + 2][0] not in ("word", "string"):
                raise LibertyError(f"{path}: attribute {word} has no value")
            stack[-1].attributes[word] = unquote(items[index + 2][1])
            index += 3
        elif following == "(":
            end = index + 2
            arguments = []
            while items[end][1] != ")":
                if items[end][1] != ",":
                    arguments.append(unquote(items[end][1]))
                end += 1
            end += 1
            if end < count and items[end][1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.setdefault(word, arguments)
                index = end
        else:
            raise LibertyError(f"{path}: '{word}' is neither an attribute nor a group")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


# ------------------------------------------------------------------------------
# Boolean expressions of Liberty
# ------------------------------------------------------------------------------
# Trees of ("pin", NAME), ("constant", 0 | 1), ("not", A), ("and", A, B),
# ("or", A, B) and ("xor", A, B). Precedence from high to low: ! and ', ^,
# * & and juxtaposition, + and |.
def parse_expression(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"cannot read '{text}' at '{text[position:]}'")
        position = match.end()
        if match.group("name"):
            items.append(("name", match.group("name")))
        elif match.group("constant"):
            items.append(("constant", int(match.group("constant"))))
        elif match.group("symbol"):
            items.append(("symbol", match.group("symbol")))
    items.append(("end", None))
    cursor = [0]

    def peek():
        return items[cursor[0]]

    def take():
        item = items[cursor[0]]
        cursor[0] += 1
        return item

    def primary():
        kind, value = take()
        if kind == "symbol" and value == "!":
            return ("not", primary())
        if kind == "symbol" and value == "(":
            tree = disjunction()
            if take() != ("symbol", ")"):
                raise LibertyError(f"'{text}': ')' expected")
        elif kind == "name":
            tree = ("pin", value)
        elif kind == "constant":
            tree = ("constant", value)
        else:
            raise LibertyError(f"'{text}': unexpected {value!r}")
        while peek() == ("symbol", "'"):
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == ("symbol", "^"):
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while True:
            kind, value = peek()
            if kind == "symbol" and value in "*&":
                take()
            elif not (kind in ("name", "constant") or (kind == "symbol" and value in "!(")):
                return tree
            tree = ("and", tree, exclusive())

    def disjunction():
        tree = conjunction()
        while peek()[0] == "symbol" and peek()[1] in "+|":
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if peek()[0] != "end":
        raise LibertyError(f"'{text}': trailing {peek()[1]!r}")
    return tree


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(expression_pins(branch) for branch in tree[1:]))


def compile_expression(tree, variables):
    """Python source lines that set (o, z) of the tree from variables NAME_o
    and NAME_z; returns the lines and the names of the result pair."""
    lines = []
    counter = [0]

    def visit(node):
        kind = node[0]
        if kind == "pin":
            name = variables[node[1]]
            return f"{name}_o", f"{name}_z"
        if kind == "constant":
            return ("full", "0") if node[1] else ("0", "full")
        if kind == "not":
            ones, zeros = visit(node[1])
            return zeros, ones
        left = visit(node[1])
        right = visit(node[2])
        counter[0] += 1
        target = f"t{counter[0]}"
        if kind == "and":
            lines.append(f"{target}_o = {left[0]} & {right[0]}")
            lines.append(f"{target}_z = {left[1]} | {right[1]}")
        elif kind == "or":
            lines.append(f"{target}_o = {left[0]} | {right[0]}")
            lines.append(f"{target}_z = {left[1]} & {right[1]}")
        else:
            lines.append(f"{target}_o = ({left[0]} & {right[1]}) | ({left[1]} & {right[0]})")
            lines.append(f"{target}_z = ({left[0]} & {right[0]}) | ({left[1]} & {right[1]})")
        return f"{target}_o", f"{target}_z"

    result = visit(tree)
    return lines, result


def evaluate_expression(tree, values, full):
    """Value of a tree for values {pin: (ones, zeros)}."""
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return (full, 0) if tree[1] else (0, full)
    if kind == "not":
        ones, zeros = evaluate_expression(tree[1], values, full)
        return zeros, ones
    left = evaluate_expression(tree[1], values, full)
    right = evaluate_expression(tree[2], values, full)
    if kind == "and":
        return left[0] & right[0], left[1] | right[1]
    if kind == "or":
        return left[0] | right[0], left[1] & right[1]
    return (left[0] & right[1]) | (left[1] & right[0]), (left[0] & right[0]) | (left[1] & right[1])


def choose(condition, when_one, when_zero):
    """when_one where the condition is 1, when_zero where it is 0, and where
    it is X the value on which both agree."""
    ones = (condition[0] & when_one[0]) | (condition[1] & when_zero[0]) | (when_one[0] & when_zero[0])
    zeros = (condition[0] & when_one[1]) | (condition[1] & when_zero[1]) | (when_one[1] & when_zero[1])
    return ones, zeros


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
class Register:
    """An ff group: the state takes next_state at the rising edge of clocked_on."""

    def __init__(self, cell, group):
        self.state, self.inverse = group.arguments[0], group.arguments[1]
        clock = parse_expression(group.attributes["clocked_on"])
        if clock[0] != "pin":
            raise LibertyError(f"{cell}: clocked_on '{group.attributes['clocked_on']}' is not one rising pin")
        self.clock = clock[1]
        self.next_state = parse_expression(group.attributes["next_state"])
        self.clear = parse_expression(group.attributes["clear"]) if "clear" in group.attributes else None
        self.preset = parse_expression(group.attributes["preset"]) if "preset" in group.attributes else None
        self.problem = None
        if self.clear and self.preset:
            self.problem = f"{cell}: a register with both clear and preset is not modelled"


class ClockGate:
    """A clock gating cell: its latch follows the table while the clock is low."""

    def __init__(self, cell, group, pins):
        def marked(attribute):
            return [name for name, pin in pins.items() if pin.attributes.get(attribute) == "true"]

        clocks = marked("clock_gate_clock_pin")
        self.enable = next(iter(marked("clock_gate_enable_pin")), None)
        self.test = next(iter(marked("clock_gate_test_pin")), None)
        self.enables = [name for name in (self.enable, self.test) if name]
        if len(clocks) != 1 or not self.enables:
            raise LibertyError(f"{cell}: clock gate without one clock pin and an enable pin")
        self.clock = clocks[0]
        inputs = group.arguments[0].split()
        self.node = group.arguments[1].split()[0]
        self.low = {}
        for row in unquote(group.attributes["table"]).split(","):
            row = row.replace("\\", " ").split(":")
            if len(row) != 3:
                raise LibertyError(f"{cell}: unreadable statetable row {row}")
            levels = dict(zip(inputs, row[0].split()))
            value = row[2].strip()
            if levels.get(self.clock) != "L":
                continue
            for combination in expand([levels[name] for name in self.enables]):
                if value not in ("L", "H"):
                    raise LibertyError(f"{cell}: statetable gives {value} while the clock is low")
                self.low[combination] = 1 if value == "H" else 0
        if len(self.low) != 2 ** len(self.enables):
            raise LibertyError(f"{cell}: statetable leaves the latch open while the clock is low")

    def latch(self, values, full):
        """The latch's value while the clock is low, exact for X inputs."""
        possible = {0: 0, 1: 0}
        for combination, value in self.low.items():
            match = full
            for name, level in zip(self.enables, combination):
                ones, zeros = values[name]
                match &= (full & ~zeros) if level else (full & ~ones)
            possible[value] |= match
        return full & ~possible[0], full & ~possible[1]


def expand(levels):
    combinations = [()]
    for level in levels:
        choices = {"L": [0], "H": [1], "-": [0, 1]}.get(level)
        if choices is None:
            raise LibertyError(f"statetable level '{level}' is not modelled")
        combinations = [done + (choice,) for done in combinations for choice in choices]
    return combinations


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.directions = {}
        self.functions = {}
        self.register = None
        self.gate = None
        self.latch = bool(group.children("latch"))
        pins = {}
        for pin in group.children("pin"):
            for name in pin.arguments:
                pins[name] = pin
                direction = pin.attributes.get("direction")
                if direction in ("input", "output", "inout"):
                    self.directions[name] = direction
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                if function and direction == "output":
                    self.functions[name] = parse_expression(function)
        if group.children("bus"):
            raise LibertyError(f"{self.name}: bus pins are not modelled")
        registers = group.children("ff")
        if len(registers) > 1:
            raise LibertyError(f"{self.name}: more than one ff group")
        if registers:
            self.register = Register(self.name, registers[0])
        if "clock_gating_integrated_cell" in group.attributes:
            tables = group.children("statetable")
            if len(tables) != 1:
                raise LibertyError(f"{self.name}: a clock gate needs one statetable")
            self.gate = ClockGate(self.name, tables[0], pins)
        self.inputs = sorted(name for name, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(name for name, direction in self.directions.items() if direction != "input")
        self.program = None

    @property
    def sequential(self):
        return self.register is not None or self.gate is not None or self.latch

    def buffer_of(self):
        """Input pin that the single output follows, or inverts: (pin, inversions)."""
        if self.sequential or len(self.outputs) != 1 or self.outputs[0] not in self.functions:
            return None
        tree = self.functions[self.outputs[0]]
        inversions = 0
        while tree[0] == "not":
            inversions += 1
            tree = tree[1]
        if tree[0] == "pin" and tree[1] in self.directions:
            return tree[1], inversions
        return None

    def compile(self):
        """A function (ones, zeros, nets, full) that writes the outputs of one
        instance; nets holds the net index of each input, then of each output."""
        if self.program is not None:
            return self.program
        variables = {}
        if self.register:
            variables[self.register.state] = "state"
            variables[self.register.inverse] = "inverse"
        elif self.gate:
            variables[self.gate.node] = "node"
        for position, pin in enumerate(self.inputs):
            variables[pin] = f"p{position}"
        lines = ["def evaluate(ones, zeros, nets, full):"]
        for position, pin in enumerate(self.inputs):
            lines.append(f"    p{position}_o = ones[nets[{position}]]")
            lines.append(f"    p{position}_z = zeros[nets[{position}]]")
        if self.register:
            lines.append("    inverse_o, inverse_z = state_z, state_o")
        for position, pin in enumerate(self.outputs):
            target = len(self.inputs) + position
            tree = self.functions.get(pin)
            if tree is None:
                raise LibertyError(f"{self.name}: output {pin} has no function")
            missing = expression_pins(tree) - set(variables)
            if missing:
                raise LibertyError(f"{self.name}: function of {pin} reads unknown {sorted(missing)}")
            body, (ones, zeros) = compile_expression(tree, variables)
            lines += [f"    {line}" for line in body]
            lines.append(f"    ones[nets[{target}]] = {ones}")
            lines.append(f"    zeros[nets[{target}]] = {zeros}")
        if self.register:
            lines[0] = "def evaluate(ones, zeros, nets, full, state_o, state_z):"
        elif self.gate:
            lines[0] = "def evaluate(ones, zeros, nets, full, node_o, node_z):"
        scope = {}
        exec("\n".join(lines), scope)
        self.program = scope["evaluate"]
        return self.program


def read_liberty(path):
    with open(path) as handle:
        root = parse_liberty(handle.read(), path)
    cells = {}
    for library in root.children("library"):
        for group in library.children("cell"):
            cells[group.arguments[0]] = Cell(group)
    if not cells:
        raise LibertyError(f"{path}: no cell")
    return cells


def liberty_directions(cells):
    return {name: dict(cell.directions) for name, cell in cells.items()}


# ------------------------------------------------------------------------------
# Netlist evaluation
# ------------------------------------------------------------------------------
# A value is a pair of Python ints (ones, zeros) with one bit per pattern: a bit
# set in ones is 1, in zeros 0, and in neither X.

# Origins of X
ORIGINS = {
    "bank":       "bank read data",
    "undriven":   "net with no driver",
    "open":       "input pin left open",
    "loop":       "combinational loop",
}


class Evaluator:
    """Settles the combinational logic of a flat netlist with every clock low.
    Cells outside the library whose name matches opaque have unknown outputs."""

    def __init__(self, netlist, cells, opaque):
        self.netlist = netlist
        self.cells = cells
        self.index = {}
        self.count = 0
        self.sources = {origin: [] for origin in ORIGINS}
        self.constants = []
        self.registers = []
        self.gates = []
        self.opaque = []
        combinational = []

        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                if not re.match(opaque, instance.cell):
                    raise LibertyError(f"cell {instance.cell} of {instance.plain} is in no Liberty")
                self.opaque.append(instance)
                continue
            if cell.latch:
                raise LibertyError(f"latch cell {instance.cell} ({instance.plain}) is not modelled")
            if cell.register:
                if cell.register.problem:
                    raise LibertyError(f"{cell.register.problem} ({instance.plain})")
                self.registers.append(instance)
            elif cell.gate:
                self.gates.append(instance)
            else:
                combinational.append(instance)

        # Nets: ports, every pin bit, aliases
        for name in netlist.drivers:
            self.net(name)
        for instance in netlist.instances.values():
            for bits in instance.pins.values():
                for bit in bits:
                    self.net(bit)

        # Where a net with no driver or an open pin reads X
        reads = set()
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin in cell.inputs:
                bits = instance.pins.get(pin)
                if not bits:
                    name = f"<open {instance.plain}.{pin}>"
                    instance.pins[pin] = [name]
                    self.sources["open"].append(self.net(name))
                    continue
                reads.update(bits)
        for bit in reads:
            source = bit
            while source in netlist.aliases:
                source = netlist.aliases[source]
            if source not in netlist.drivers and not re.match(r"\d*'[bB][01]$", source):
                self.sources["undriven"].append(self.index[bit])

        for instance in self.opaque:
            directions = netlist.directions.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                if directions.get(pin) == "output":
                    self.sources["bank"].extend(self.index[bit] for bit in bits)

        self.pins = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is not None:
                self.pins[instance.name] = tuple(self.pin_net(instance, pin) for pin in cell.inputs + cell.outputs)
        self.order, loops = self._levelize(combinational)
        for instance in loops:
            cell = cells[instance.cell]
            self.sources["loop"].extend(self.pin_net(instance, pin) for pin in cell.outputs)
        self.size = self.count

    def net(self, name):
        """Index of a net; an alias shares the index of its source."""
        if name in self.index:
            return self.index[name]
        source = name
        for _ in range(64):
            if source not in self.netlist.aliases:
                break
            source = self.netlist.aliases[source]
        if source not in self.index:
            self.index[source] = self.count
            self.count += 1
            if re.match(r"\d*'[bB][01]$", source):
                self.constants.append((self.index[source], int(source[-1])))
        self.index[name] = self.index[source]
        return self.index[name]

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if bits is None:
            return self.net(f"<open {instance.plain}.{pin}>")
        if len(bits) != 1:
            raise LibertyError(f"pin {pin} of {instance.plain} is {len(bits)} bits wide")
        return self.net(bits[0])

    def _levelize(self, instances):
        """Instances in evaluation order, and those on combinational loops."""
        driver = {}
        for instance in instances:
            cell = self.cells[instance.cell]
            for pin in cell.outputs:
                driver[self.pin_net(instance, pin)] = instance.name
        by_name = {instance.name: instance for instance in instances}
        successors = {instance.name: [] for instance in instances}
        for instance in instances:
            cell = self.cells[instance.cell]
            for pin in cell.inputs:
                source = driver.get(self.pin_net(instance, pin))
                if source is not None:
                    successors[source].append(instance.name)

        # Tarjan's strongly connected components, without recursion
        number = {}
        lowest = {}
        stack = []
        on_stack = set()
        components = []
        counter = 0
        for start in successors:
            if start in number:
                continue
            work = [(start, 0)]
            while work:
                node, position = work.pop()
                if position == 0:
                    number[node] = lowest[node] = counter
                    counter += 1
                    stack.append(node)
                    on_stack.add(node)
                following = successors[node]
                if position < len(following):
                    work.append((node, position + 1))
                    child = following[position]
                    if child not in number:
                        work.append((child, 0))
                    elif child in on_stack:
                        lowest[node] = min(lowest[node], number[child])
                    continue
                if lowest[node] == number[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    components.append(component)
                if work:
                    parent = work[-1][0]
                    lowest[parent] = min(lowest[parent], lowest[node])
        components.reverse()
        order = []
        loops = []
        for component in components:
            if len(component) > 1 or component[0] in successors[component[0]]:
                loops.extend(by_name[name] for name in component)
            else:
                order.append(by_name[component[0]])
        return order, loops

    def settle(self, width, inputs, state, unknown=tuple(ORIGINS)):
        """Net values for {port bit: value}, {register name: value}; sources
        of the origins not in unknown read 0 instead of X."""
        full = (1 << width) - 1
        ones = [0] * self.size
        zeros = [0] * self.size
        for name, (one, zero) in inputs.items():
            net = self.index.get(name)
            if net is not None:
                ones[net], zeros[net] = one, zero
        for net, value in self.constants:
            if value:
                ones[net] = full
            else:
                zeros[net] = full
        for origin, nets in self.sources.items():
            if origin not in unknown:
                for net in nets:
                    zeros[net] = full
        for instance in self.registers:
            cell = self.cells[instance.cell]
            one, zero = state[instance.name]
            cell.compile()(ones, zeros, self.pins[instance.name], full, one, zero)
        # Every clock is low, so every gated clock is low too
        for instance in self.gates:
            cell = self.cells[instance.cell]
            cell.compile()(ones, zeros, self.pins[instance.name], full, 0, full)
        for instance in self.order:
            cell = self.cells[instance.cell]
            cell.compile()(ones, zeros, self.pins[instance.name], full)
        return Values(self, ones, zeros)


class Values:
    def __init__(self, evaluator, ones, zeros):
        self.evaluator = evaluator
        self.ones = ones
        self.zeros = zeros

    def pins(self, instance):
        """Values of every input pin of an instance."""
        cell = self.evaluator.cells[instance.cell]
        nets = self.evaluator.pins[instance.name]
        return {pin: (self.ones[net], self.zeros[net]) for pin, net in zip(cell.inputs, nets)}
