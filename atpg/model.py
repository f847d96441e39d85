"""Capture-frame model: primitive nodes in topological order, and cell functions broken into them."""

import itertools

from liberty import LibertyError, evaluate, simple_kind, truth_table, variables


class Model:
    def __init__(self):
        self.kinds = []
        self.fanins = []
        self.constraints = {}
        self.observes = []

    def add(self, kind, fanins=()):
        fanins = list(fanins)
        for fanin in fanins:
            if fanin >= len(self.kinds):
                raise ValueError("fanin must be an earlier node")
        self.kinds.append(kind)
        self.fanins.append(fanins)
        return len(self.kinds) - 1

    def __len__(self):
        return len(self.kinds)

    def write(self, path, faults):
        with open(path, "w") as handle:
            handle.write("rre-atpg-model 1\n")
            for node, (kind, fanins) in enumerate(zip(self.kinds, self.fanins)):
                handle.write(f"node {node} {kind}{''.join(' ' + str(fanin) for fanin in fanins)}\n")
            for node in sorted(self.constraints):
                handle.write(f"constrain {node} {self.constraints[node]}\n")
            for node, kind in self.observes:
                handle.write(f"observe {node} {kind}\n")
            for fault_id, node, value in faults:
                handle.write(f"fault {fault_id} {node} {value}\n")


# cell templates

def literal_cubes(expression):
    """The expression as a list of cubes (sets of (name, polarity)), or None when it is not a sum of products."""
    def literal(term):
        if term[0] == "var":
            return (term[1], 1)
        if term[0] == "not" and term[1][0] == "var":
            return (term[1][1], 0)
        return None

    def cube(term):
        if term[0] == "and":
            literals = [literal(part) for part in term[1]]
            if any(item is None for item in literals):
                return None
            return frozenset(literals)
        single = literal(term)
        return frozenset([single]) if single else None

    terms = expression[1] if expression[0] == "or" else [expression]
    cubes = [cube(term) for term in terms]
    if any(item is None for item in cubes):
        return None
    return cubes


def factor(cubes):
    """Factor a sum of products into nested ('and'|'or', parts) over literals, where it splits on disjoint supports."""
    cubes = list(dict.fromkeys(cubes))
    if len(cubes) == 1:
        literals = sorted(cubes[0])
        return literals[0] if len(literals) == 1 else ("and", literals)
    common = frozenset.intersection(*cubes)
    if common:
        rest = [cube - common for cube in cubes]
        if any(not cube for cube in rest):
            return factor([common])
        parts = sorted(common) + [factor(rest)]
        return ("and", parts)

    # cubes that share no variable are OR-ed groups
    groups = []
    for cube in cubes:
        names = {name for name, _ in cube}
        merged = [group for group in groups if group[0] & names]
        for group in merged:
            groups.remove(group)
            names |= group[0]
        members = [cube] + [member for group in merged for member in group[1]]
        groups.append((names, members))
    if len(groups) > 1:
        return ("or", [factor(members) for _, members in groups])

    # literals that never meet in a cube belong to one factor of a product
    literals = sorted(set().union(*cubes))
    parent = {item: item for item in literals}

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first, second in itertools.combinations(literals, 2):
        if not any(first in cube and second in cube for cube in cubes):
            parent[root(first)] = root(second)
    components = {}
    for item in literals:
        components.setdefault(root(item), set()).add(item)
    if len(components) > 1:
        parts = []
        product = 1
        for members in components.values():
            projection = list(dict.fromkeys(frozenset(cube & members) for cube in cubes))
            if any(not cube for cube in projection):
                break
            parts.append(projection)
            product *= len(projection)
        else:
            if product == len(cubes):
                return ("and", [factor(projection) for projection in parts])
    return ("or", [factor([cube]) for cube in cubes])


class Template:
    """Primitive operations for one cell function; operands are ('pin', name), ('op', index) or ('const', v)."""

    def __init__(self, expression):
        self.ops = []
        self.inputs = variables(expression)
        self.result = self.build(expression)
        if self.result[0] != "op":
            kind = {"pin": "BUF", "const": None}[self.result[0]]
            if kind is None:
                self.ops.append(("TIE1" if self.result[1] else "TIE0", []))
            else:
                self.ops.append(("BUF", [self.result]))
            self.result = ("op", len(self.ops) - 1)
        self.check(expression)

    def op(self, kind, operands):
        self.ops.append((kind, operands))
        return ("op", len(self.ops) - 1)

    def build(self, expression):
        names = variables(expression)
        if not names:
            return ("const", evaluate(expression, {}))
        kind = simple_kind(truth_table(expression, names), len(names))
        if kind:
            operands = [("pin", name) for name in names]
            if kind == "BUF":
                return operands[0]
            return self.op(kind, operands)
        cubes = literal_cubes(expression)
        if cubes is not None:
            return self.build_factored(factor(cubes))
        return self.build_tree(expression)

    def build_factored(self, tree):
        if isinstance(tree[0], str) and tree[0] in ("and", "or"):
            operands = [self.build_factored(part) for part in tree[1]]
            return self.op(tree[0].upper(), operands)
        name, polarity = tree
        if polarity:
            return ("pin", name)
        for index, (kind, operands) in enumerate(self.ops):
            if kind == "INV" and operands == [("pin", name)]:
                return ("op", index)
        return self.op("INV", [("pin", name)])

    def build_tree(self, expression):
        kind = expression[0]
        if kind == "var":
            return ("pin", expression[1])
        if kind == "const":
            return ("const", expression[1])
        if kind == "not":
            inner = self.build_tree(expression[1])
            if inner[0] == "op":
                inner_kind, operands = self.ops[inner[1]]
                flipped = {"AND": "NAND", "OR": "NOR", "XOR": "XNOR", "NAND": "AND", "NOR": "OR", "XNOR": "XOR"}
                if inner_kind in flipped and inner[1] == len(self.ops) - 1:
                    self.ops[inner[1]] = (flipped[inner_kind], operands)
                    return inner
            return self.op("INV", [inner])
        operands = [self.build_tree(term) for term in expression[1]]
        return self.op(kind.upper(), operands)

    def evaluate(self, values):
        results = []

        def value(operand):
            if operand[0] == "pin":
                return values[operand[1]]
            if operand[0] == "const":
                return operand[1]
            return results[operand[1]]

        for kind, operands in self.ops:
            inputs = [value(operand) for operand in operands]
            if kind == "BUF":
                result = inputs[0]
            elif kind == "INV":
                result = 1 - inputs[0]
            elif kind in ("AND", "NAND"):
                result = int(all(inputs)) ^ (kind == "NAND")
            elif kind in ("OR", "NOR"):
                result = int(any(inputs)) ^ (kind == "NOR")
            elif kind in ("XOR", "XNOR"):
                result = (sum(inputs) & 1) ^ (kind == "XNOR")
            elif kind == "TIE0":
                result = 0
            elif kind == "TIE1":
                result = 1
            else:
                raise LibertyError(f"template holds unknown operation {kind}")
            results.append(result)
        return results[self.result[1]]

    def check(self, expression):
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> k) & 1 for k, name in enumerate(self.inputs)}
            if self.evaluate(values) != evaluate(expression, values):
                raise LibertyError("cell function decomposition does not match its truth table")

    def instantiate(self, model, pins):
        """Add the operations to the model; pins maps a pin name to a node. Returns the result node."""
        nodes = []
        constants = {}

        def node_of(operand):
            if operand[0] == "pin":
                return pins[operand[1]]
            if operand[0] == "op":
                return nodes[operand[1]]
            if operand[1] not in constants:
                constants[operand[1]] = model.add("TIE1" if operand[1] else "TIE0")
            return constants[operand[1]]

        for kind, operands in self.ops:
            nodes.append(model.add(kind, [node_of(operand) for operand in operands]))
        return nodes[self.result[1]]


_templates = {}


def template(key, expression):
    if key not in _templates:
        _templates[key] = Template(expression)
    return _templates[key]
