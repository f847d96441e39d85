"""Stuck-at fault list, equivalence collapsing and the classes that need no pattern search."""

import numpy as np

from design import X, evaluate_exact
from patterns import PHASES, chain_test_sources
from simulate import Simulator, pack, unpack

CLASSES = ["DT", "DI", "UT", "UU", "UB", "UR", "AU", "AB", "ND"]
UNDETECTABLE = ("UT", "UU", "UB", "UR")
NAMES = {
    "DT": "detected by the patterns",
    "DI": "detected implicitly by the chain test",
    "UT": "undetectable, tied",
    "UU": "undetectable, unused",
    "UB": "undetectable, blocked by tied logic",
    "UR": "undetectable, redundant",
    "AU": "ATPG untestable",
    "AB": "aborted",
    "ND": "not detected",
}

CONTROLLING = {"AND": 0, "NAND": 0, "OR": 1, "NOR": 1}


class Fault:
    __slots__ = ("cell", "pin", "value", "node", "klass", "cause", "pattern", "group")

    def __init__(self, cell, pin, value):
        self.cell = cell
        self.pin = pin
        self.value = value
        self.node = None
        self.klass = None
        self.cause = ""
        self.pattern = None
        self.group = None


class FaultList:
    def __init__(self, design):
        self.design = design
        self.faults = []
        self.index = {}
        for instance in design.instances:
            if instance.cell.kind == "macro":
                continue
            for pin in instance.cell.inputs + instance.cell.outputs:
                if pin not in instance.pins:
                    continue
                for value in (0, 1):
                    fault = Fault(instance.index, pin, value)
                    self.index[(instance.index, pin, value)] = len(self.faults)
                    self.faults.append(fault)
                    if instance.cell.pin_direction(pin) == "output":
                        fault.node = design.output_node.get((instance.index, pin))
                    else:
                        fault.node = design.pin_node.get((instance.index, pin))
        self.collapse()

    def name(self, fault):
        return f"{self.design.instances[fault.cell].name}/{fault.pin}"

    # equivalence

    def collapse(self):
        parent = list(range(len(self.faults)))

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(first, second):
            first, second = root(first), root(second)
            if first != second:
                if first < second:
                    parent[second] = first
                else:
                    parent[first] = second

        design = self.design
        rules = {"BUF": ((0, 0), (1, 1)), "INV": ((0, 1), (1, 0)), "AND": ((0, 0),), "NAND": ((0, 1),),
                 "OR": ((1, 1),), "NOR": ((1, 0),)}
        for instance in design.instances:
            if instance.cell.kind != "combinational":
                continue
            kind = design.gate_kind(instance)
            if kind not in rules:
                continue
            output = instance.cell.outputs[0]
            if output not in instance.pins:
                continue
            for pin in instance.cell.inputs:
                for input_value, output_value in rules[kind]:
                    join(self.index[(instance.index, pin, input_value)],
                         self.index[(instance.index, output, output_value)])
        # a pin on a fanout-free net is equivalent to the net's driver
        for net, loads in design.loads.items():
            if len(loads) != 1 or net in design.po_nets:
                continue
            source = design.driver.get(net)
            if not source or not isinstance(source[0], int):
                continue
            load, pin = loads[0]
            for value in (0, 1):
                first = self.index.get((source[0], source[1], value))
                second = self.index.get((load, pin, value))
                if first is not None and second is not None:
                    join(first, second)
        self.groups = {}
        for number, fault in enumerate(self.faults):
            fault.group = root(number)
            self.groups.setdefault(fault.group, []).append(number)

    # classes without pattern search

    def classify_structure(self):
        design = self.design
        faults = self.faults
        clock_cells = design.clock_cone
        counts = {}

        # Any three flush bits in a row hold both values, so from L = 3 on the chain test's unload
        # window shows a chain stuck at either value. A shorter window may not.
        shows_stuck = design.shift >= 3
        stuck_class, stuck_note = ("DI", "") if shows_stuck else ("ND", ", the chain test is too short to show it")

        # clock network
        for fault in faults:
            key = (fault.cell, fault.pin)
            instance = design.instances[fault.cell]
            if instance.cell.kind == "clock_gate" and fault.pin in instance.cell.gate_enables:
                continue
            if fault.cell in clock_cells or key in design.clock_pin_set:
                effect = design.clock_fault(fault.cell, fault.pin, fault.value)
                counts[effect] = counts.get(effect, 0) + 1
                if effect == "stop":
                    self.mark(fault, stuck_class, "stops a shift clock" + stuck_note)
                elif fault.cell in design.clock_only or fault.node is None:
                    if effect == "sram":
                        self.mark(fault, "AU", "SRAM shadow")
                    elif effect == "unknown":
                        self.mark(fault, "AU", "clock becomes unknown")
                    elif effect == "nonscan":
                        self.mark(fault, "AU", "non-scan cell")
                    else:
                        self.mark(fault, "AU", "no effect under the test constraints")
        self.clock_effects = counts

        # scan path
        for fault in faults:
            if fault.klass is None and (fault.cell, fault.pin) in design.chain_pins:
                self.mark(fault, stuck_class, "scan path" + stuck_note)

        self.flush()
        self.model_structure()

    def mark(self, fault, klass, cause=""):
        fault.klass = klass
        fault.cause = cause

    def flush(self):
        """Scan enable faults that the pattern file's chain test shows, with its held inputs at 0."""
        design = self.design
        model = design.model
        phases = PHASES
        sources = chain_test_sources(design)
        simulator = Simulator(model)
        self.simulator = simulator
        one, zero = simulator.run(sources, 1, constrained=False)

        # What cell p of a chain of n cells takes at edge e is strobed at scan_out before edge e + n - p,
        # so it is seen for e up to 2L - 1 - n + p. Only edges from L on count, where every chain is full.
        shift = design.shift
        shown = {}
        for chain in design.chains:
            length = len(chain.cells)
            for position, index in enumerate(chain.cells):
                edges = range(shift, min(2 * shift - length + position, shift + phases))
                shown[index] = {edge % phases for edge in edges}

        def values(node):
            return unpack(one[node:node + 1], zero[node:node + 1], phases)[0]

        faulty_data = self.faulty_data(sources, simulator)
        changes = {}
        cell_detects = {}
        for chain in design.chains:
            for index in chain.cells:
                scan = design.scan_pins[index]
                data = faulty_data[index]
                shifted = values(design.pin_node[(index, scan["scan"])])
                state = values(design.ppi[index])
                next_shift = [X if v == X else v ^ scan["scan_inv"] for v in shifted]
                next_data = [X if v == X else v ^ scan["data_inv"] for v in data]
                cell_detects[index] = any(a != X and b != X and a != b and phase in shown[index]
                                          for phase, (a, b) in enumerate(zip(next_shift, next_data)))
                changes[index] = [a != X and b != X and a != b and phase in shown[index]
                                  for phase, (a, b) in enumerate(zip(next_shift, state))]
        behind = {}
        for index, gates in design.scan_gates.items():
            for gate in gates:
                behind.setdefault(gate, []).append(index)
        gate_detects = {}
        for gate, cells in behind.items():
            instance = design.instances[gate]
            test_pins = design.test_enable_pins(instance)
            pin_values = {pin: values(design.pin_node[(gate, pin)]) for pin in instance.cell.gate_enables
                          if pin not in test_pins}
            detected = False
            for phase in range(phases):
                assignment = {pin: int(pin_values[pin][phase]) for pin in pin_values}
                for pin in test_pins:
                    assignment[pin] = 1 - design.enable_polarity[instance.pins[pin]]
                if evaluate_exact(instance.cell.gate_enable_function, assignment) == 0:
                    if any(changes[cell][phase] for cell in cells):
                        detected = True
                        break
            gate_detects[gate] = detected
        self.flush_cells = cell_detects
        self.flush_gates = gate_detects

        # enable tree: a net stuck at its inactive value disables every scan enable below it
        self.enable_inactive = set()
        below = {}
        for index in reversed(design.enable_cells):
            instance = design.instances[index]
            detected = False
            for output in design.output_pins(instance):
                detected |= self.enable_net_detects(instance.pins[output], below)
            below[index] = detected
        for fault in self.faults:
            if fault.klass is not None:
                continue
            instance = design.instances[fault.cell]
            net = instance.pins[fault.pin]
            if net not in design.enable_polarity or fault.value == design.enable_polarity[net]:
                continue
            if instance.cell.pin_direction(fault.pin) == "output":
                detected = self.enable_net_detects(net, below)
            elif fault.cell in below:
                detected = below[fault.cell]
            elif fault.cell in cell_detects and design.scan_pins[fault.cell]["select"] == fault.pin:
                detected = cell_detects[fault.cell]
            elif fault.cell in gate_detects:
                detected = gate_detects[fault.cell]
            else:
                detected = False
            if detected:
                self.mark(fault, "DI", "scan enable, chain test")
            else:
                self.enable_inactive.add(id(fault))

    def faulty_data(self, sources, simulator):
        """D of every scan cell in the four chain test phases as its own scan enable stuck-at-0 leaves it.

        The faulty cell takes D on every edge, so it and the cells after it on its chain hold what it took
        before, not the flush. Those cells are unknown here. Lane 4p + phase of chain k stands for the cell
        at position p."""
        design = self.design
        phases = PHASES
        rows = {node: unpack(np.array([node_one]).reshape(1, 1), np.array([node_zero]).reshape(1, 1), phases)[0]
                for node, (node_one, node_zero) in sources.items()}
        result = {}
        for chain in design.chains:
            count = len(chain.cells)
            lanes = phases * count
            nodes = list(rows)
            bits = np.tile(np.array([rows[node] for node in nodes], dtype=np.uint8), (1, count))
            row_of = {node: row for row, node in enumerate(nodes)}
            for position, index in enumerate(chain.cells):
                bits[row_of[design.ppi[index]], :phases * (position + 1)] = X
            one, zero = pack(bits)
            words = one.shape[1]
            lane_sources = {node: (one[row], zero[row]) for row, node in enumerate(nodes)}
            all_one, all_zero = simulator.run(lane_sources, words, constrained=False)
            data_nodes = [design.pin_node[(index, design.scan_pins[index]["data"])] for index in chain.cells]
            data = unpack(all_one[data_nodes], all_zero[data_nodes], lanes)
            for position, index in enumerate(chain.cells):
                result[index] = data[position, phases * position:phases * (position + 1)].tolist()
        return result

    def enable_net_detects(self, net, below):
        design = self.design
        for load, pin in design.loads.get(net, ()):
            if load in below and below[load]:
                return True
            if load in self.flush_cells and design.scan_pins[load]["select"] == pin and self.flush_cells[load]:
                return True
            if load in self.flush_gates and pin in design.test_enable_pins(design.instances[load]) \
                    and self.flush_gates[load]:
                return True
        return False

    def model_structure(self):
        """Tied, unused and blocked faults, and the SRAM shadow, from the model's structure."""
        design = self.design
        model = design.model
        count = len(model)
        kinds = model.kinds
        fanins = model.fanins

        one, zero = self.simulator.run({}, 1, constrained=False)
        tie = np.full(count, X, dtype=np.uint8)
        tie[(one[:, 0] & np.uint64(1)) == 1] = 1
        tie[(zero[:, 0] & np.uint64(1)) == 1] = 0

        observed = np.zeros(count, dtype=bool)
        for node, _ in model.observes:
            observed[node] = True
        reach = observed.copy()
        reach_tie = observed.copy()
        reach_sram = np.zeros(count, dtype=bool)
        reach_nonscan = np.zeros(count, dtype=bool)
        for node in design.sinks["sram"]:
            reach_sram[node] = True
        for node in design.sinks["nonscan"]:
            reach_nonscan[node] = True
        for node in range(count - 1, -1, -1):
            inputs = fanins[node]
            if not inputs:
                continue
            kind = kinds[node]
            for position, fanin in enumerate(inputs):
                reach[fanin] |= reach[node]
                reach_sram[fanin] |= reach_sram[node]
                reach_nonscan[fanin] |= reach_nonscan[node]
                if reach_tie[node] and not reach_tie[fanin]:
                    if not blocked(kind, inputs, position, tie):
                        reach_tie[fanin] = True

        controllable = np.zeros(count, dtype=bool)
        from_sram = np.zeros(count, dtype=bool)
        from_nonscan = np.zeros(count, dtype=bool)
        sram_sources = set(design.x_sources["sram"])
        nonscan_sources = set(design.x_sources["nonscan"])
        for node in range(count):
            kind = kinds[node]
            if kind in ("PI", "PPI"):
                controllable[node] = True
            elif kind == "X":
                from_sram[node] = node in sram_sources
                from_nonscan[node] = node in nonscan_sources
            else:
                for fanin in fanins[node]:
                    controllable[node] |= controllable[fanin]
                    from_sram[node] |= from_sram[fanin]
                    from_nonscan[node] |= from_nonscan[fanin]

        for fault in self.faults:
            if fault.klass is not None:
                continue
            node = fault.node
            if node is None:
                self.mark(fault, "UU", "pin outside the capture model")
                continue
            if tie[node] == fault.value:
                self.mark(fault, "UT")
            elif not reach[node]:
                if reach_sram[node]:
                    self.mark(fault, "AU", "SRAM shadow")
                elif reach_nonscan[node]:
                    self.mark(fault, "AU", "non-scan cell")
                else:
                    self.mark(fault, "UU")
            elif not reach_tie[node]:
                self.mark(fault, "UB")
            elif not controllable[node] and tie[node] == X:
                if from_sram[node]:
                    self.mark(fault, "AU", "SRAM shadow")
                elif from_nonscan[node]:
                    self.mark(fault, "AU", "non-scan cell")
                else:
                    self.mark(fault, "UB")

    def attribute_constraints(self):
        """Split ATPG-untestable faults from the search by what stops them: held test-mode values or X sources."""
        model = self.design.model
        count = len(model)
        one, zero = self.simulator.run({}, 1, constrained=True)
        held = [X] * count
        for node in range(count):
            if one[node, 0] & np.uint64(1):
                held[node] = 1
            elif zero[node, 0] & np.uint64(1):
                held[node] = 0
        reach = [False] * count
        for node, _ in model.observes:
            reach[node] = True
        kinds, fanins = model.kinds, model.fanins
        for node in range(count - 1, -1, -1):
            if not reach[node]:
                continue
            inputs = fanins[node]
            for position, fanin in enumerate(inputs):
                if not reach[fanin] and not blocked(kinds[node], inputs, position, held):
                    reach[fanin] = True
        self.held = held
        for fault in self.faults:
            if fault.klass != "AU" or not fault.cause.startswith("test constraints"):
                continue
            note = ", search without constraints aborted" if "aborted" in fault.cause else ""
            if id(fault) in self.enable_inactive:
                # shifting the patterns themselves usually shows these, but only the chain test is credited
                fault.cause = "scan enable stuck inactive, not shown by the chain test" + note
            elif held[fault.node] == fault.value:
                fault.cause = "held at the stuck value in test mode" + note
            elif not reach[fault.node]:
                fault.cause = "blocked by values held in test mode" + note
            else:
                fault.cause = "X sources (SRAM outputs, non-scan cells, scan inputs)" + note

    def held_cells(self):
        """Non-scan cells whose outputs the test mode holds at a known value, with that value."""
        design = self.design
        found = []
        for instance in design.instances:
            if instance.cell.kind in ("flop", "latch") and instance.index not in design.scan_cells:
                for output in design.output_pins(instance):
                    node = design.output_node.get((instance.index, output))
                    if node is not None and self.held[node] != X:
                        found.append((instance.name, output, self.held[node]))
        return found

    def engine_faults(self):
        """One representative per equivalence group of the faults that still need pattern search."""
        chosen = {}
        for number, fault in enumerate(self.faults):
            if fault.klass is None and fault.group not in chosen:
                chosen[fault.group] = number
        return chosen

    def apply(self, results, chosen):
        """results maps a representative's number to (class, cause, pattern)."""
        for group, number in chosen.items():
            klass, cause, pattern = results[number]
            for member in self.groups[group]:
                fault = self.faults[member]
                if fault.klass is None:
                    fault.klass, fault.cause, fault.pattern = klass, cause, pattern
        missing = [number for number, fault in enumerate(self.faults) if fault.klass is None]
        if missing:
            raise RuntimeError(f"{len(missing)} faults left without a class")

    def group_class(self, group):
        members = [self.faults[number] for number in self.groups[group]]
        ranked = sorted(members, key=lambda fault: CLASSES.index(fault.klass))
        return ranked[0]

    def disagreements(self):
        count = 0
        for group, members in self.groups.items():
            if len({self.faults[number].klass for number in members}) > 1:
                count += 1
        return count


def blocked(kind, inputs, position, tie):
    if kind in CONTROLLING:
        control = CONTROLLING[kind]
        return any(tie[other] == control for k, other in enumerate(inputs) if k != position)
    if kind == "MUX":
        select, first, second = inputs
        if position == 0:
            return tie[first] != X and tie[first] == tie[second]
        if position == 1:
            return tie[select] == 1
        return tie[select] == 0
    return False
