"""Test view of a flat netlist: cells, scan chains, the scan clock network and the capture-frame model."""

import heapq
import re
from collections import deque

from liberty import Library, evaluate, variables
from model import Model, template
from netlist import Netlist

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
X = 2


class DesignError(Exception):
    pass


def evaluate3(expression, values):
    """Three-valued value of a Liberty function; X is 2."""
    kind = expression[0]
    if kind == "var":
        return values.get(expression[1], X)
    if kind == "const":
        return expression[1]
    if kind == "not":
        value = evaluate3(expression[1], values)
        return X if value == X else 1 - value
    results = [evaluate3(term, values) for term in expression[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return X if X in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return X if X in results else 0
    if X in results:
        return X
    return sum(results) & 1


def evaluate_exact(expression, values):
    """Three-valued value without the pessimism of evaluating term by term: X only where completions differ."""
    unknown = [name for name in variables(expression) if values.get(name, X) == X]
    if not unknown:
        return evaluate(expression, values)
    results = set()
    for row in range(1 << len(unknown)):
        completed = dict(values)
        for position, name in enumerate(unknown):
            completed[name] = (row >> position) & 1
        results.add(evaluate(expression, completed))
        if len(results) > 1:
            return X
    return results.pop()


class Instance:
    __slots__ = ("name", "type", "cell", "pins", "index")

    def __init__(self, index, name, cell_type, cell, pins):
        self.index = index
        self.name = name
        self.type = cell_type
        self.cell = cell
        self.pins = pins


class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.hop_parity = []
        self.scan_inv = []
        self.out_inv = []
        self.out_parity = 0
        self.path_pins = []


class Design:
    def __init__(self, netlist_path, liberty_dir, constants, scan_clock, scan_enable,
                 scan_in="scan_in", scan_out="scan_out"):
        self.constants = dict(constants)
        self.scan_clock = scan_clock
        self.scan_enable = scan_enable
        self.scan_in_name = scan_in
        self.scan_out_name = scan_out
        self.netlist = Netlist(netlist_path)
        for port in list(self.constants) + [scan_clock, scan_enable]:
            if self.netlist.directions.get(port) != "input":
                raise DesignError(f"test pin {port} is not an input port of {self.netlist.module}")
        self.read_cells(liberty_dir)
        self.connect()
        self.find_scan_enable()
        self.find_scan_cells()
        self.order_cells()
        self.trace_chains()
        self.analyse_clocks()
        self.build_model()

    # cells and nets

    def used_spares(self, names):
        """Spare cells that an ECO has put to use: those whose outputs reach a port or a cell that is no
        spare, directly or through other used spares (the ties of a used spare among them)."""
        drivers = {}
        for name in names:
            cell_type, connections = self.netlist.instances[name]
            if not SPARE.match(name):
                continue
            cell = self.library.cells[cell_type]
            for pin in cell.outputs:
                for net in connections.get(pin, []):
                    drivers.setdefault(self.netlist.resolve(net), []).append(name)
        used = set()
        work = []

        def reach(net):
            for driver in drivers.get(self.netlist.resolve(net), []):
                if driver not in used:
                    used.add(driver)
                    work.append(driver)

        for port, direction in self.netlist.directions.items():
            if direction == "output":
                reach(port)
        for name in names:
            if not SPARE.match(name):
                cell_type, connections = self.netlist.instances[name]
                for pin, nets in connections.items():
                    if pin not in self.library.cells[cell_type].outputs:
                        for net in nets:
                            reach(net)
        while work:
            name = work.pop()
            cell_type, connections = self.netlist.instances[name]
            for pin, nets in connections.items():
                if pin not in self.library.cells[cell_type].outputs:
                    for net in nets:
                        reach(net)
        return used

    def read_cells(self, liberty_dir):
        self.excluded = {}
        self.excluded_cells = {}
        logic = [name for name in self.netlist.order if not PHYSICAL.match(self.netlist.instances[name][0])]
        types = sorted({self.netlist.instances[name][0] for name in logic})
        self.library = Library(liberty_dir, types)
        if self.library.missing:
            raise DesignError("no Liberty cell for: " + ", ".join(self.library.missing))
        used = self.used_spares(logic)
        self.used_spare_cells = sorted(used)
        kept = []
        for name in self.netlist.order:
            cell_type, pins = self.netlist.instances[name]
            if PHYSICAL.match(cell_type):
                reason = "physical cell (tap, filler, decap)"
            elif SPARE.match(name) and name not in used:
                reason = "spare cell"
            else:
                kept.append(name)
                continue
            self.excluded[reason] = self.excluded.get(reason, 0) + 1
            self.excluded_cells.setdefault(reason, {}).setdefault(cell_type, 0)
            self.excluded_cells[reason][cell_type] += 1
        self.instances = []
        for name in kept:
            cell_type, connections = self.netlist.instances[name]
            cell = self.library.cells[cell_type]
            pins = {}
            for pin, nets in connections.items():
                if pin in cell.bus_bits:
                    bits = sorted(cell.bus_bits[pin], reverse=True)
                    if len(nets) != len(bits):
                        raise DesignError(f"{name}: bus {pin} has {len(nets)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        pins[f"{pin}[{bit}]"] = self.netlist.resolve(net)
                    continue
                if cell.pin_direction(pin) is None:
                    raise DesignError(f"{name}: pin {pin} is not a pin of {cell_type}")
                if len(nets) > 1:
                    raise DesignError(f"{name}: pin {pin} has {len(nets)} nets")
                if nets:
                    pins[pin] = self.netlist.resolve(nets[0])
            if cell.kind != "macro":
                for pin in cell.inputs:
                    if pin not in pins:
                        raise DesignError(f"{name}: input pin {pin} of {cell_type} is not connected")
            self.instances.append(Instance(len(self.instances), name, cell_type, cell, pins))
        self.excluded["SRAM macro (black box, pins not listed)"] = sum(
            1 for instance in self.instances if instance.cell.kind == "macro")
        self.by_name = {instance.name: instance for instance in self.instances}

    def connect(self):
        self.driver = {}
        self.loads = {}
        for port in self.netlist.ports:
            if self.netlist.directions[port] == "input":
                self.driver[port] = ("port", port)
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    if instance.cell.pin_direction(pin) == "output":
                        raise DesignError(f"{instance.name}: output {pin} tied to a constant")
                    self.driver[net] = ("constant", int(net[-1]))
                if instance.cell.pin_direction(pin) == "output":
                    if net in self.driver:
                        raise DesignError(f"net {net} has two drivers ({instance.name}/{pin} and {self.driver[net]})")
                    self.driver[net] = (instance.index, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.index, pin))
        self.output_nets = {}
        for port in self.netlist.ports:
            if self.netlist.directions[port] == "output":
                net = self.netlist.resolve(port)
                if net not in self.driver:
                    raise DesignError(f"output port {port} is not driven")
                self.output_nets[port] = net
        self.po_nets = set(self.output_nets.values())
        for net in self.loads:
            if net not in self.driver:
                raise DesignError(f"net {net} has loads but no driver")
        self.gates = {}
        for instance in self.instances:
            if instance.type not in self.gates:
                self.gates[instance.type] = instance.cell.gate()

    def gate_kind(self, instance):
        gate = self.gates[instance.type]
        return gate[0] if gate else None

    def output_pins(self, instance):
        return [pin for pin in instance.cell.outputs if pin in instance.pins]

    def fanout(self, net):
        return len(self.loads.get(net, ())) + (1 if net in self.po_nets else 0)

    # scan enable and scan cells

    def find_scan_enable(self):
        """Nets of the scan enable buffer tree, with their value while scan enable is 1."""
        self.enable_polarity = {self.scan_enable: 1}
        self.enable_cells = []
        queue = deque([self.scan_enable])
        while queue:
            net = queue.popleft()
            for index, pin in self.loads.get(net, ()):
                instance = self.instances[index]
                kind = self.gate_kind(instance)
                if kind in ("BUF", "INV"):
                    for output in self.output_pins(instance):
                        out_net = instance.pins[output]
                        if out_net not in self.enable_polarity:
                            self.enable_polarity[out_net] = self.enable_polarity[net] ^ (kind == "INV")
                            self.enable_cells.append(index)
                            queue.append(out_net)

    def find_scan_cells(self):
        """Flip-flops whose next state is a multiplexer selected from the scan enable tree."""
        self.mux_shape = {}
        self.scan_pins = {}
        for instance in self.instances:
            cell = instance.cell
            if cell.kind != "flop":
                continue
            if instance.type not in self.mux_shape:
                self.mux_shape[instance.type] = mux_shape(cell.next_state)
            for select, when0, when1 in self.mux_shape[instance.type]:
                net = instance.pins.get(select)
                if net in self.enable_polarity:
                    active = self.enable_polarity[net]
                    scan_pin, scan_inv = when1 if active else when0
                    data_pin, data_inv = when0 if active else when1
                    self.scan_pins[instance.index] = {
                        "select": select, "active": active, "scan": scan_pin, "scan_inv": scan_inv,
                        "data": data_pin, "data_inv": data_inv}
                    break

    def order_cells(self):
        """Topological order of the cells whose outputs follow their inputs in one frame."""
        dependencies = {}
        users = {}
        for instance in self.instances:
            kind = instance.cell.kind
            if kind in ("combinational", "clock_gate"):
                pins = instance.cell.inputs
            elif kind == "flop" and instance.index not in self.scan_pins:
                pins = []
                for expression in (instance.cell.clear, instance.cell.preset):
                    if expression is not None:
                        pins += variables(expression)
            else:
                pins = []
            count = 0
            for pin in pins:
                net = instance.pins.get(pin)
                source = self.driver.get(net)
                if source and isinstance(source[0], int):
                    users.setdefault(source[0], []).append(instance.index)
                    count += 1
            dependencies[instance.index] = count
        ready = deque(index for index, count in dependencies.items() if count == 0)
        self.order = []
        while ready:
            index = ready.popleft()
            self.order.append(index)
            for user in users.get(index, ()):
                dependencies[user] -= 1
                if dependencies[user] == 0:
                    ready.append(user)
        if len(self.order) != len(self.instances):
            stuck = [self.instances[index].name for index, count in dependencies.items() if count > 0][:5]
            raise DesignError("combinational loop through " + ", ".join(stuck))
        self.position = {index: position for position, index in enumerate(self.order)}

    # scan chains

    def follow(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            net, parity, path = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, port_net in self.output_nets.items():
                if port_net == net and port.startswith(self.scan_out_name + "["):
                    found.append(("out", port, parity, path))
            for index, pin in self.loads.get(net, ()):
                instance = self.instances[index]
                kind = self.gate_kind(instance)
                if kind in ("BUF", "INV") and net not in self.enable_polarity:
                    for output in self.output_pins(instance):
                        stack.append((instance.pins[output], parity ^ (kind == "INV"),
                                      path + [(index, pin), (index, output)]))
                elif index in self.scan_pins and self.scan_pins[index]["scan"] == pin:
                    found.append(("cell", index, parity, path + [(index, pin)]))
                elif instance.cell.kind == "latch":
                    found.append(("latch", index, parity, path))
        return found

    def trace_chains(self):
        scan_ins = sorted((port for port in self.netlist.ports
                           if port.startswith(self.scan_in_name + "[") and self.netlist.directions[port] == "input"),
                          key=lambda port: int(port[len(self.scan_in_name) + 1:-1]))
        if not scan_ins:
            raise DesignError(f"no {self.scan_in_name}[k] ports")
        self.chains = []
        on_chain = {}
        for port in scan_ins:
            chain = Chain(int(port[len(self.scan_in_name) + 1:-1]))
            net = port
            while True:
                found = self.follow(net)
                if len(found) != 1:
                    what = ", ".join(f"{kind} {self.instances[target].name if kind != 'out' else target}"
                                     for kind, target, _, _ in found) or "nothing"
                    raise DesignError(f"chain from {port}: net {net} reaches {what}, expected one scan input")
                kind, target, parity, path = found[0]
                if kind == "latch":
                    raise DesignError(f"chain from {port}: latch {self.instances[target].name} on the scan path")
                chain.path_pins += path
                if kind == "out":
                    if target != f"{self.scan_out_name}[{chain.index}]":
                        raise DesignError(f"chain from {port} ends at {target}")
                    chain.out_parity = parity
                    break
                if target in on_chain:
                    raise DesignError(f"chain from {port} loops back to {self.instances[target].name}")
                on_chain[target] = chain.index
                instance = self.instances[target]
                scan = self.scan_pins[target]
                chain.cells.append(target)
                chain.hop_parity.append(parity)
                chain.scan_inv.append(scan["scan_inv"])
                outputs = self.output_pins(instance)
                reaching = [(output, self.follow(instance.pins[output])) for output in outputs]
                reaching = [(output, found) for output, found in reaching if found]
                if len(reaching) != 1:
                    raise DesignError(f"chain from {port}: {instance.name} continues on {len(reaching)} outputs")
                output = reaching[0][0]
                chain.out_inv.append(evaluate(instance.cell.functions[output],
                                              {instance.cell.state[0]: 0, instance.cell.state[1]: 1}))
                chain.path_pins.append((target, output))
                net = instance.pins[output]
            self.chains.append(chain)

        # inversion from scan_in to each state, and from each state to scan_out
        for chain in self.chains:
            count = len(chain.cells)
            chain.load_parity = []
            running = 0
            for position in range(count):
                running ^= chain.hop_parity[position] ^ chain.scan_inv[position]
                chain.load_parity.append(running)
                running ^= chain.out_inv[position]
            chain.unload_parity = [0] * count
            running = chain.out_parity
            for position in range(count - 1, -1, -1):
                chain.unload_parity[position] = running ^ chain.out_inv[position]
                running = chain.unload_parity[position] ^ chain.hop_parity[position] ^ chain.scan_inv[position]
        self.scan_cells = on_chain
        self.shift = max(len(chain.cells) for chain in self.chains)
        self.unchained = [index for index in self.scan_pins if index not in on_chain]
        self.chain_pins = set()
        for chain in self.chains:
            self.chain_pins.update(chain.path_pins)

    def compare_chains(self, path):
        """Compare the traced chains with a chain file (`chain N CLOCK LENGTH cell ...`)."""
        listed = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] != "chain" or len(words) < 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise DesignError(f"{path}:{number}: cannot read chain line")
                cells = [re.sub(r"\\(.)", r"\1", word) for word in words[4:]]
                if int(words[3]) != len(cells):
                    raise DesignError(f"{path}:{number}: chain {words[1]} lists {len(cells)} cells, length {words[3]}")
                listed[int(words[1])] = (words[2], cells)
        differences = []
        traced = {chain.index: chain for chain in self.chains}
        if sorted(listed) != sorted(traced):
            differences.append(f"chain numbers {sorted(listed)} in the file, {sorted(traced)} traced")
        for index in sorted(set(listed) & set(traced)):
            names = [self.instances[cell].name for cell in traced[index].cells]
            expected = listed[index][1]
            if names != expected:
                first = next((k for k, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
                differences.append(f"chain {index}: traced {len(names)} cells, file {len(expected)}, "
                                   f"first difference at position {first}")
        return differences

    # scan clock network

    def analyse_clocks(self):
        """Clock cone, clock-only cells, each scan cell's clock and the clock gates on its path."""
        self.clock_pin_set = set()
        for instance in self.instances:
            for pin in instance.cell.clock_pins:
                if pin in instance.pins:
                    self.clock_pin_set.add((instance.index, pin))
        cone = set()
        queue = deque(self.instances[index].pins[pin] for index, pin in self.clock_pin_set)
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if not source or not isinstance(source[0], int):
                continue
            instance = self.instances[source[0]]
            if instance.cell.kind == "combinational":
                cone.add(instance.index)
                queue.extend(instance.pins[pin] for pin in instance.cell.inputs)
            elif instance.cell.kind == "clock_gate":
                cone.add(instance.index)
                queue.append(instance.pins[instance.cell.gate_clock])
        self.clock_cone = cone

        # cells of the cone whose outputs reach data pins stay in the capture model
        relevant = set()
        for index in sorted(cone, key=lambda item: -self.position[item]):
            instance = self.instances[index]
            if instance.cell.kind == "clock_gate":
                continue
            for output in self.output_pins(instance):
                net = instance.pins[output]
                if net in self.po_nets:
                    relevant.add(index)
                for load, pin in self.loads.get(net, ()):
                    if (load, pin) in self.clock_pin_set:
                        continue
                    if self.instances[load].cell.kind == "clock_gate" and pin == self.instances[load].cell.gate_clock:
                        continue
                    if load not in cone or load in relevant or self.instances[load].cell.kind == "clock_gate":
                        relevant.add(index)
        self.clock_only = {index for index in cone if index not in relevant}

        # clock view: each cone net as its pair of values with the scan clock low and high
        self.shift_constants = dict(self.constants)
        self.shift_constants[self.scan_enable] = 1
        self.clock_values = {}
        for index in sorted(cone, key=lambda item: self.position[item]):
            for net, pair in self.clock_cell_outputs(self.instances[index], {}).items():
                self.clock_values[net] = pair

        self.scan_gates = {}
        for index in self.scan_cells:
            instance = self.instances[index]
            pins = variables(instance.cell.clock)
            if len(pins) != 1:
                raise DesignError(f"{instance.name}: clocked_on of {instance.type} names {len(pins)} pins")
            pair = self.clock_pair(instance.pins[pins[0]], {})
            edge = tuple(evaluate3(instance.cell.clock, {pins[0]: value}) for value in pair)
            if edge != (0, 1):
                raise DesignError(f"scan cell {instance.name} is not clocked on the rising edge of {self.scan_clock} "
                                  f"in test mode (clock values {pair})")
            self.scan_gates[index] = self.gates_on_path(instance.pins[pins[0]])

    def clock_pair(self, net, changed):
        if net in changed:
            return changed[net]
        if net in self.clock_values:
            return self.clock_values[net]
        if net == self.scan_clock:
            return (0, 1)
        if net in self.shift_constants:
            value = self.shift_constants[net]
            return (value, value)
        if net in self.enable_polarity:
            value = self.enable_polarity[net]
            return (value, value)
        source = self.driver.get(net)
        if source and source[0] == "constant":
            return (source[1], source[1])
        return (X, X)

    def clock_cell_outputs(self, instance, changed, forced=None):
        """Output pairs of a cone cell; forced is an (input pin, value) stuck on the cell."""
        values = [{}, {}]
        for pin in instance.cell.inputs:
            pair = self.clock_pair(instance.pins.get(pin), changed) if pin in instance.pins else (X, X)
            if forced and forced[0] == pin:
                pair = (forced[1], forced[1])
            values[0][pin] = pair[0]
            values[1][pin] = pair[1]
        results = {}
        cell = instance.cell
        for output in self.output_pins(instance):
            if cell.kind == "clock_gate":
                pair = []
                for phase in (0, 1):
                    enable = evaluate_exact(cell.gate_enable_function,
                                       {pin: (X if pin not in self.test_enable_pins(instance) else values[phase][pin])
                                        for pin in cell.gate_enables})
                    pair.append(evaluate3(("and", [("var", "c"), ("var", "e")]),
                                          {"c": values[phase][cell.gate_clock], "e": enable}))
                results[instance.pins[output]] = tuple(pair)
            else:
                function = cell.functions[output]
                results[instance.pins[output]] = (evaluate_exact(function, values[0]),
                                                  evaluate_exact(function, values[1]))
        return results

    def test_enable_pins(self, instance):
        """Clock gate enable pins fed from the scan enable tree."""
        return [pin for pin in instance.cell.gate_enables if instance.pins.get(pin) in self.enable_polarity]

    def gates_on_path(self, net):
        gates = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if not source or not isinstance(source[0], int):
                continue
            instance = self.instances[source[0]]
            if instance.cell.kind == "clock_gate":
                gates.append(instance.index)
                stack.append(instance.pins[instance.cell.gate_clock])
            elif instance.index in self.clock_cone:
                for pin in instance.cell.inputs:
                    pair = self.clock_pair(instance.pins[pin], {})
                    if pair in ((0, 1), (1, 0)):
                        stack.append(instance.pins[pin])
        return sorted(gates)

    def gate_sinks(self, index):
        """Kinds of clock sinks behind a clock gate: scan, sram, nonscan."""
        kinds = set()
        stack = [self.instances[index]]
        seen = set()
        while stack:
            instance = stack.pop()
            for output in self.output_pins(instance):
                for load, pin in self.loads.get(instance.pins[output], ()):
                    if load in seen:
                        continue
                    if load in self.clock_cone:
                        seen.add(load)
                        stack.append(self.instances[load])
                    elif (load, pin) in self.clock_pin_set:
                        if self.instances[load].cell.kind == "macro":
                            kinds.add("sram")
                        elif load in self.scan_cells:
                            kinds.add("scan")
                        else:
                            kinds.add("nonscan")
        return kinds

    def clock_fault(self, index, pin, value):
        """Effect of a stuck pin in the clock cone on shift clocks: stop, unknown, sram, nonscan or none."""
        instance = self.instances[index]
        changed = {}
        effects = set()
        heap = []

        def reach(net):
            for load, load_pin in self.loads.get(net, ()):
                if load in self.clock_cone:
                    heapq.heappush(heap, (self.position[load], load))
                elif (load, load_pin) in self.clock_pin_set:
                    effects.add(self.sink_effect(load, load_pin, changed))

        if (index, pin) in self.clock_pin_set and index not in self.clock_cone:
            effects.add(self.sink_effect(index, pin, {instance.pins[pin]: (value, value)}))
        elif instance.cell.pin_direction(pin) == "output":
            net = instance.pins[pin]
            if self.clock_pair(net, {}) != (value, value):
                changed[net] = (value, value)
                reach(net)
        else:
            for net, pair in self.clock_cell_outputs(instance, {}, (pin, value)).items():
                if pair != self.clock_pair(net, {}):
                    changed[net] = pair
                    reach(net)
        done = set()
        while heap and "stop" not in effects:
            _, load = heapq.heappop(heap)
            if load in done:
                continue
            done.add(load)
            for net, pair in self.clock_cell_outputs(self.instances[load], changed).items():
                if pair != self.clock_pair(net, changed):
                    changed[net] = pair
                    reach(net)
        for effect in ("stop", "unknown", "sram", "nonscan"):
            if effect in effects:
                return effect
        return "none"

    def sink_effect(self, index, pin, changed):
        instance = self.instances[index]
        good = self.clock_pair(instance.pins[pin], {})
        faulty = self.clock_pair(instance.pins[pin], changed)
        if good == faulty:
            return "none"
        if instance.cell.kind == "macro":
            return "sram"
        if index not in self.scan_cells:
            return "nonscan"
        if faulty[0] == faulty[1] and faulty[0] != X:
            return "stop"
        return "unknown"

    # capture-frame model

    def build_model(self):
        model = Model()
        self.model = model
        self.stem = {}
        self.pin_node = {}
        self.output_node = {}
        self.ppi = {}
        self.capture = {}
        self.gate_enable = {}
        self.x_sources = {"sram": [], "nonscan": [], "scan input": []}
        self.sinks = {"sram": set(), "nonscan": set()}
        self.held_inputs = [port for port in self.netlist.ports
                            if self.netlist.directions[port] == "input" and port not in self.constants
                            and port not in (self.scan_clock, self.scan_enable)
                            and not port.startswith(self.scan_in_name + "[")]
        self.strobed_outputs = [port for port in self.netlist.ports
                                if self.netlist.directions[port] == "output"
                                and not port.startswith(self.scan_out_name + "[")]
        self.pi = {}
        for port in self.held_inputs:
            if self.loads.get(port):
                self.pi[port] = model.add("PI")
                self.stem[port] = self.pi[port]
        for chain in self.chains:
            for index in chain.cells:
                self.ppi[index] = model.add("PPI")

        for index in self.order:
            instance = self.instances[index]
            if index in self.clock_only:
                continue
            kind = instance.cell.kind
            if kind == "combinational":
                self.add_combinational(instance)
            elif kind in ("flop", "latch"):
                self.add_state(instance)
            elif kind == "macro":
                for output in self.output_pins(instance):
                    node = model.add("X")
                    self.output_node[(index, output)] = node
                    self.stem[instance.pins[output]] = node
                    self.x_sources["sram"].append(node)

        for index in self.order:
            instance = self.instances[index]
            if instance.cell.kind == "clock_gate":
                pins = {pin: self.input_node(instance, pin) for pin in instance.cell.gate_enables}
                node = template((instance.type, "enable"), instance.cell.gate_enable_function).instantiate(model, pins)
                self.gate_enable[index] = node
                # a gate in front of SRAM or non-scan clocks is seen only there
                reached = self.gate_sinks(index)
                if "sram" in reached and "scan" not in reached:
                    self.sinks["sram"].add(node)
                elif "nonscan" in reached and "scan" not in reached:
                    self.sinks["nonscan"].add(node)
            elif instance.cell.kind == "macro":
                for pin in instance.cell.inputs:
                    if pin in instance.pins and pin not in instance.cell.clock_pins:
                        self.sinks["sram"].add(self.input_node(instance, pin))
            elif instance.cell.kind in ("flop", "latch") and index not in self.scan_cells:
                for pin in instance.cell.inputs:
                    if pin not in instance.cell.clock_pins:
                        self.sinks["nonscan"].add(self.input_node(instance, pin))

        for chain in self.chains:
            for index in chain.cells:
                instance = self.instances[index]
                scan = self.scan_pins[index]
                select = self.input_node(instance, scan["select"])
                data = self.input_node(instance, scan["data"])
                shifted = self.input_node(instance, scan["scan"])
                if scan["data_inv"]:
                    data = model.add("INV", [data])
                if scan["scan_inv"]:
                    shifted = model.add("INV", [shifted])
                if scan["active"]:
                    next_state = model.add("MUX", [select, data, shifted])
                else:
                    next_state = model.add("MUX", [select, shifted, data])
                gates = self.scan_gates[index]
                if gates:
                    enables = [self.gate_enable[gate] for gate in gates]
                    open_node = enables[0] if len(enables) == 1 else model.add("AND", enables)
                    next_state = model.add("MUX", [open_node, self.ppi[index], next_state])
                self.capture[index] = next_state

        for port in self.strobed_outputs:
            model.observes.append((self.net_node(self.output_nets[port]), "po"))
        for chain in self.chains:
            for index in chain.cells:
                model.observes.append((self.capture[index], "ppo"))
        for port, value in self.constants.items():
            if port in self.stem:
                model.constraints[self.stem[port]] = value
        if self.scan_enable in self.stem:
            model.constraints[self.stem[self.scan_enable]] = 0

    def net_node(self, net):
        if net in self.stem:
            return self.stem[net]
        source = self.driver.get(net)
        if source is None:
            raise DesignError(f"net {net} has no driver")
        if source[0] == "constant":
            node = self.model.add("TIE1" if source[1] else "TIE0")
        elif source[0] == "port":
            port = source[1]
            if port == self.scan_clock:
                raise DesignError(f"{self.scan_clock} reaches a data pin")
            if port.startswith(self.scan_in_name + "["):
                node = self.model.add("X")
                self.x_sources["scan input"].append(node)
            else:
                node = self.model.add("PI")
                self.pi[port] = node
        else:
            instance = self.instances[source[0]]
            if source[0] in self.clock_only or instance.cell.kind == "clock_gate":
                raise DesignError(f"clock net {net} of {instance.name} reaches a data pin")
            raise DesignError(f"net {net} is used before its driver {instance.name} is modelled")
        self.stem[net] = node
        return node

    def input_node(self, instance, pin):
        key = (instance.index, pin)
        if key in self.pin_node:
            return self.pin_node[key]
        net = instance.pins[pin]
        node = self.net_node(net)
        if self.fanout(net) > 1:
            node = self.model.add("BUF", [node])
        self.pin_node[key] = node
        return node

    def add_combinational(self, instance):
        for output in self.output_pins(instance):
            function = instance.cell.functions[output]
            shape = template((instance.type, output), function)
            pins = {pin: self.input_node(instance, pin) for pin in shape.inputs}
            node = shape.instantiate(self.model, pins)
            self.output_node[(instance.index, output)] = node
            self.stem[instance.pins[output]] = node
        for pin in instance.cell.inputs:
            self.input_node(instance, pin)

    def add_state(self, instance):
        cell = instance.cell
        index = instance.index
        if index in self.scan_cells:
            if cell.clear is not None or cell.preset is not None:
                raise DesignError(f"scan cell {instance.name} has an asynchronous set or clear")
            state = self.ppi[index]
        else:
            state = self.model.add("X")
            self.x_sources["nonscan"].append(state)
            if cell.kind == "flop":
                # an active asynchronous preset or clear makes the state known
                for expression, value in ((cell.preset, 1), (cell.clear, 0)):
                    if expression is None:
                        continue
                    pins = {pin: self.input_node(instance, pin) for pin in variables(expression)}
                    active = template((instance.type, expression), expression).instantiate(self.model, pins)
                    constant = self.model.add("TIE1" if value else "TIE0")
                    state = self.model.add("MUX", [active, state, constant])
        inverse = self.model.add("INV", [state])
        variables_of = {cell.state[0]: state, cell.state[1]: inverse}
        for output in self.output_pins(instance):
            shape = template((instance.type, output), cell.functions[output])
            node = shape.instantiate(self.model, {name: variables_of[name] for name in shape.inputs})
            self.output_node[(index, output)] = node
            self.stem[instance.pins[output]] = node


def mux_shape(expression):
    """Ways to read a next-state function as a multiplexer: (select, (pin, inverted) when 0, when 1)."""
    names = variables(expression)
    shapes = []
    if len(names) != 3:
        return shapes
    for select in names:
        others = [name for name in names if name != select]
        literals = []
        for select_value in (0, 1):
            found = None
            for pin in others:
                for inverted in (0, 1):
                    if all(evaluate(expression, {select: select_value, pin: value, **{o: extra for o in others if o != pin}})
                           == value ^ inverted for value in (0, 1) for extra in (0, 1)):
                        found = (pin, inverted)
            literals.append(found)
        if literals[0] and literals[1] and literals[0][0] != literals[1][0]:
            shapes.append((select, literals[0], literals[1]))
    return shapes
