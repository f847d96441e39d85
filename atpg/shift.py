"""Scan enable faults shown by the chain test, from a sequential simulation of its every shift edge.

The flush analysis in faults.py judges a scan enable stuck inactive from the four flush phases and
leaves the cells after a faulty cell unknown. Here the engine shifts the whole chain test through the
model instead: scan_in takes the flush from edge 0, the held inputs are 0, scan_en is 1 and every
state takes its modelled next state (the scan multiplexer and the clock gates, faults included) at each
edge, from all-X. A fault counts where a scan output that the pattern file strobes (edges L to 2L - 1)
is known in both machines and differs. SRAM outputs and non-scan cells stay X, so the credit is never
more than the chain test shows in a four-state simulation of the model."""

import os

import engine
from patterns import PHASES, chain_test, flush_bit, scan_in_nodes

CAUSE = "scan enable, chain test shift simulation"
FLUSH_CAUSE = "scan enable, chain test"


class ShiftError(Exception):
    pass


def write_test(path, design):
    model = design.model
    shift = design.shift
    lines = ["rre-atpg-shift 1", f"cycles {2 * shift}", f"strobe {shift} {2 * shift - 1}"]
    for chain in design.chains:
        for index in chain.cells:
            lines.append(f"state {design.ppi[index]} {design.capture[index]}")
    flush = "".join(str(flush_bit(edge)) for edge in range(PHASES))
    for node in scan_in_nodes(design).values():
        lines.append(f"drive {node} {flush}")
    enable = design.stem.get(design.scan_enable)
    for node, kind in enumerate(model.kinds):
        if kind == "PI" and node not in model.constraints:
            lines.append(f"drive {node} 0")
    for node, value in sorted(model.constraints.items()):
        lines.append(f"drive {node} {1 if node == enable else value}")
    observes = []
    for chain in design.chains:
        port = f"{design.scan_out_name}[{chain.index}]"
        node = design.stem.get(design.output_nets[port])
        if node is None:
            raise ShiftError(f"{port} has no model node")
        observes.append((chain.index, node))
        lines.append(f"observe {node}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return observes


MAX_SPLIT = 5


def splitter(design):
    """A function from a fault to the states whose start values its lanes enumerate, at most MAX_SPLIT of
    them: the last affected cell of each chain that the fault touches, since a cell that takes D may hold
    its own value for the whole test; for a clock gate's test enable, the states that its functional
    enable reads; then the other affected cells from the chains' ends. Affected are the scan cells whose
    select the fault holds, and those behind a clock gate whose test enable it holds."""
    enable_cells = set(design.enable_cells)
    behind = {}
    for index, gates in design.scan_gates.items():
        for gate in gates:
            behind.setdefault(gate, []).append(index)
    place = {}
    for chain in design.chains:
        for position, index in enumerate(chain.cells):
            place[index] = (chain.index, position)
    below_cache = {}

    def below(net):
        if net in below_cache:
            return below_cache[net]
        below_cache[net] = cells = set()
        for load, pin in design.loads.get(net, ()):
            instance = design.instances[load]
            if load in enable_cells:
                for output in design.output_pins(instance):
                    cells |= below(instance.pins[output])
            elif load in design.scan_pins and design.scan_pins[load]["select"] == pin:
                cells.add(load)
            elif load in behind and pin in design.test_enable_pins(instance):
                cells.update(behind[load])
        return cells

    def affected(fault):
        instance = design.instances[fault.cell]
        if instance.cell.pin_direction(fault.pin) == "output":
            return below(instance.pins[fault.pin])
        if fault.cell in enable_cells:
            cells = set()
            for output in design.output_pins(instance):
                cells |= below(instance.pins[output])
            return cells
        if fault.cell in design.scan_pins and design.scan_pins[fault.cell]["select"] == fault.pin:
            return {fault.cell}
        return set(behind.get(fault.cell, ()))

    model = design.model

    def enable_states(gate):
        """States in the fanin cone of a clock gate's functional enables."""
        found, stack, seen = [], [design.gate_enable[gate]], set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if model.kinds[node] == "PPI":
                found.append(node)
            stack.extend(model.fanins[node])
        return sorted(found)

    def states(fault):
        cells = affected(fault)
        last = {}
        for index in cells:
            if index in place:
                chain, position = place[index]
                if chain not in last or position > place[last[chain]][1]:
                    last[chain] = index
        chosen = [design.ppi[last[chain]] for chain in sorted(last)]
        # a clock gate's own enable may start unknown and keep its cells closed
        gate = fault.cell if fault.cell in behind else None
        if gate is not None and gate in design.gate_enable:
            chosen += [node for node in enable_states(gate) if node not in chosen]
        # then the other affected cells, from the end of each chain
        rest = sorted((index for index in cells if index in place and design.ppi[index] not in chosen),
                      key=lambda index: (-place[index][1], place[index][0]))
        chosen += [design.ppi[index] for index in rest]
        return chosen[:MAX_SPLIT]

    return states


def read_result(path, observes, expected, ids):
    goods, states = {}, {}
    with open(path) as handle:
        lines = iter(handle)
        if next(lines, "").split() != ["rre-atpg-shift-result", "1"]:
            raise ShiftError(f"{path}: expected header 'rre-atpg-shift-result 1'")
        for number, line in enumerate(lines, 2):
            words = line.split()
            if len(words) != 3:
                raise ShiftError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            if words[0] == "good":
                goods[int(words[1])] = words[2]
            elif words[1] in ("DI", "ND"):
                states[words[0]] = words[1]
            else:
                raise ShiftError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    # the good machine must unload exactly the pattern file's chain test
    for chain_index, node in observes:
        if goods.get(node) != expected[chain_index]:
            raise ShiftError(f"the shift simulation unloads scan_out[{chain_index}] unlike the chain test")
    missing = set(ids) - set(states)
    if missing:
        raise ShiftError(f"{path}: {len(missing)} faults have no state")
    return states


def credit(design, fault_list, binary, work, threads):
    """Every scan enable fault stuck inactive takes its class from the simulation: DI where the chain test
    shows it, AU otherwise, whatever the flush analysis said. Writes work/faults.tsv."""
    os.makedirs(work, exist_ok=True)
    faults = fault_list.faults
    candidates = [fault for fault in faults if id(fault) in fault_list.enable_inactive and fault.klass == "AU"]
    flushed = [fault for fault in faults if fault.klass == "DI" and fault.cause == FLUSH_CAUSE]
    representative = {}
    for fault in candidates + flushed:
        if fault.node is not None:
            representative.setdefault((fault.node, fault.value), fault)
    pairs = sorted(representative)
    ids = [f"s{number}" for number in range(len(pairs))]
    model_path = os.path.join(work, "model.txt")
    test_path = os.path.join(work, "test.txt")
    design.model.write(model_path, [(ids[number], node, value) for number, (node, value) in enumerate(pairs)])
    observes = write_test(test_path, design)
    split_states = splitter(design)
    with open(test_path, "a") as handle:
        for number, pair in enumerate(pairs):
            states = split_states(representative[pair])
            if states:
                handle.write(f"split {ids[number]} {' '.join(str(node) for node in states)}\n")
    expected = chain_test(design, fault_list.simulator)["unload"]
    engine.run_shift(binary, model_path, test_path, work, threads, os.path.join(work, "engine.log"))
    states = read_result(os.path.join(work, "shift.txt"), observes, expected, ids)
    shown = {pair for number, pair in enumerate(pairs) if states[ids[number]] == "DI"}

    rows = []
    credited = withdrawn = 0
    for fault in flushed + candidates:
        was = "DI flush" if fault.klass == "DI" else "AU"
        seen = fault.node is not None and (fault.node, fault.value) in shown
        if seen and fault.klass == "AU":
            fault.klass, fault.cause = "DI", CAUSE
            fault_list.enable_inactive.discard(id(fault))
            credited += 1
        elif seen:
            fault.cause = CAUSE
        elif fault.klass == "DI":
            # attribute_constraints names the cause of these
            fault.klass, fault.cause = "AU", "test constraints or X sources"
            fault_list.enable_inactive.add(id(fault))
            withdrawn += 1
        rows.append(f"{fault_list.name(fault)}\t{fault.value}\t{was}\t{'shown' if seen else 'not shown'}")
    with open(os.path.join(work, "faults.tsv"), "w") as handle:
        handle.write("pin\tstuck\tbefore\tshift simulation\n" + "\n".join(sorted(rows)) + "\n")
    return {
        "cycles": 2 * design.shift,
        "flush_credited": len(flushed),
        "flush_credits_withdrawn": withdrawn,
        "candidates": len(candidates),
        "candidates_without_node": sum(1 for fault in candidates if fault.node is None),
        "credited": credited,
        "simulated_sites": len(pairs),
    }
