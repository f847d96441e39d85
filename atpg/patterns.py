"""Good-machine values of the kept patterns and the tester pattern file."""

import gzip
import hashlib
import io
import os

import numpy as np

from simulate import ALL, Simulator, pack, unpack

PHASES = 4


def flush_bit(edge):
    """scan_in of the flush 0011 0011 ... before shift edge edge."""
    return (edge >> 1) & 1


def scan_in_nodes(design):
    """Model node of each chain's scan input (an X source in capture), by chain index."""
    nodes = {}
    for chain in design.chains:
        port = f"{design.scan_in_name}[{chain.index}]"
        node = design.stem.get(design.netlist.resolve(port))
        if node is not None:
            nodes[chain.index] = node
    return nodes


def chain_test_sources(design):
    """Sources of the model over the four phases of the chain test once every chain holds the flush.

    Phase p stands for every edge e with e mod 4 = p: each cell holds the flush bit that entered it,
    scan_in holds flush_bit(e), the held inputs are 0 and scan_en is 1."""
    model = design.model
    sources = {}
    for chain in design.chains:
        for position, index in enumerate(chain.cells):
            bits = [flush_bit((phase - 1 - position) % PHASES) ^ chain.load_parity[position] for phase in range(PHASES)]
            one, zero = pack(np.array([bits]))
            sources[design.ppi[index]] = (one[0], zero[0])
    scan_bits = pack(np.array([[flush_bit(phase) for phase in range(PHASES)]]))
    for node in scan_in_nodes(design).values():
        sources[node] = (scan_bits[0][0], scan_bits[1][0])
    for node, kind in enumerate(model.kinds):
        if kind == "PI" and node not in model.constraints:
            sources[node] = (np.uint64(0), ALL)
    for node, value in model.constraints.items():
        held = 1 if node == design.stem.get(design.scan_enable) else value
        sources[node] = (ALL if held else np.uint64(0), np.uint64(0) if held else ALL)
    return sources


def chain_test(design, simulator=None):
    """The chain test's records from the chains' structure, checked against a simulation of the model.

    Every chain takes the flush from edge 0. The unload is strobed before edges L to 2L - 1, when the
    last cell of a chain of length n holds the flush bit of edge e - n, inverted by the whole chain."""
    shift = design.shift
    symbols = "01"
    loads, shifts, unloads = {}, {}, {}
    for chain in design.chains:
        length = len(chain.cells)
        inversion = chain.load_parity[-1] ^ chain.unload_parity[-1]
        loads[chain.index] = "".join(symbols[flush_bit(edge)] for edge in range(shift))
        shifts[chain.index] = "".join(symbols[flush_bit(edge)] for edge in range(shift, 2 * shift))
        unloads[chain.index] = "".join(symbols[flush_bit(edge - length) ^ inversion]
                                       for edge in range(shift, 2 * shift))

    # the model with scan_en at 1 must shift exactly that
    simulator = simulator or Simulator(design.model)
    one, zero = simulator.run(chain_test_sources(design), 1, constrained=False)

    def values(node):
        return unpack(one[node:node + 1], zero[node:node + 1], PHASES)[0]

    problems = []
    for chain in design.chains:
        for position, index in enumerate(chain.cells):
            want = [flush_bit((phase - position) % PHASES) ^ chain.load_parity[position] for phase in range(PHASES)]
            got = values(design.capture[index]).tolist()
            if got != want:
                problems.append(f"chain {chain.index} cell {design.instances[index].name} shifts in {got}, "
                                f"expected {want}")
        port = f"{design.scan_out_name}[{chain.index}]"
        node = design.stem.get(design.output_nets[port])
        if node is None:
            problems.append(f"{port} has no model node")
            continue
        got = values(node).tolist()
        text = unloads[chain.index]
        for edge in range(shift, 2 * shift):
            if got[edge % PHASES] != int(text[edge - shift]):
                problems.append(f"{port} before edge {edge} is {got[edge % PHASES]} in the model, "
                                f"{text[edge - shift]} from the chain structure")
                break
    return {"force": "0" * len(design.held_inputs), "load": loads, "shift": shifts, "unload": unloads,
            "problems": problems}


def good_machine(design, simulator, inputs, patterns):
    """Observe values (rows: observes, columns: patterns; 0/1/2) and the input values by node."""
    count = len(patterns)
    if count == 0:
        return np.zeros((len(design.model.observes), 0), dtype=np.uint8), {}
    bits = np.frombuffer("".join(patterns).encode(), dtype=np.uint8).reshape(count, len(inputs)) - ord("0")
    one, zero = pack(bits.T)
    words = one.shape[1]
    sources = {node: (one[row], zero[row]) for row, node in enumerate(inputs)}
    all_one, all_zero = simulator.run(sources, words)
    observes = [node for node, _ in design.model.observes]
    values = unpack(all_one[observes], all_zero[observes], count)
    by_node = {node: bits[:, row] for row, node in enumerate(inputs)}
    return values, by_node


def compare(values, good):
    """Rows of mismatches between our simulation and the engine's good-machine lines."""
    if not good:
        return []
    engine = np.frombuffer("".join(good).encode(), dtype=np.uint8).reshape(len(good), -1).T.copy()
    engine[engine == ord("X")] = 2 + ord("0")
    engine -= ord("0")
    differences = np.argwhere(engine != values)
    return differences


def netlist_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def write(path, design, configuration, netlist_path, generator, version, values, by_node, test):
    """Write the gzip pattern file; returns the number of patterns."""
    chains = design.chains
    shift = design.shift
    observes = design.model.observes
    count = values.shape[1]
    text = io.StringIO()
    text.write("# rre stuck-at patterns\n")
    text.write(f"generator {generator} {version}\n")
    text.write(f"configuration {configuration}\n")
    text.write(f"netlist {os.path.basename(netlist_path)} sha256 {netlist_digest(netlist_path)}\n")
    text.write(f"chains {len(chains)} shift {shift}\n")
    for chain in chains:
        text.write(f"chain {chain.index} length {len(chain.cells)} in {design.scan_in_name}[{chain.index}] "
                   f"out {design.scan_out_name}[{chain.index}]\n")
    text.write(f"inputs {len(design.held_inputs)}{''.join(' ' + port for port in design.held_inputs)}\n")
    text.write(f"outputs {len(design.strobed_outputs)}{''.join(' ' + port for port in design.strobed_outputs)}\n")
    for port in design.constants:
        if port != design.scan_enable:
            text.write(f"constant {port} {design.constants[port]}\n")

    symbols = np.array([ord("0"), ord("1"), ord("X")], dtype=np.uint8)
    po_rows = [row for row, (_, kind) in enumerate(observes) if kind == "po"]
    ppo_row = {node: row for row, (node, kind) in enumerate(observes) if kind == "ppo"}
    zero_column = np.zeros(count, dtype=np.uint8)
    force_columns = np.stack([by_node.get(design.pi.get(port), zero_column) for port in design.held_inputs], axis=1) \
        if design.held_inputs else np.zeros((count, 0), dtype=np.uint8)
    expect_columns = values[po_rows, :].T if po_rows else np.zeros((count, 0), dtype=np.uint8)

    loads, unloads = [], []
    for chain in chains:
        length = len(chain.cells)
        load = np.zeros((count, shift), dtype=np.uint8)
        unload = np.full((count, shift), 2, dtype=np.uint8)
        for position, index in enumerate(chain.cells):
            load[:, shift - 1 - position] = by_node[design.ppi[index]] ^ chain.load_parity[position]
            captured = values[ppo_row[design.capture[index]], :]
            unloaded = np.where(captured == 2, 2, captured ^ chain.unload_parity[position])
            unload[:, length - 1 - position] = unloaded
        loads.append(symbols[load])
        unloads.append(symbols[unload])
    forces = symbols[force_columns]
    expects = symbols[expect_columns]

    text.write("chaintest\n")
    text.write(f"force {test['force']}\n")
    for record in ("load", "shift", "unload"):
        for chain in chains:
            text.write(f"{record} {chain.index} {test[record][chain.index]}\n")
    text.write("end\n")

    for pattern in range(count):
        text.write(f"pattern {pattern}\n")
        for chain, load in zip(chains, loads):
            text.write(f"load {chain.index} {load[pattern].tobytes().decode()}\n")
        text.write(f"force {forces[pattern].tobytes().decode()}\n")
        text.write(f"expect {expects[pattern].tobytes().decode()}\n")
        for chain, unload in zip(chains, unloads):
            text.write(f"unload {chain.index} {unload[pattern].tobytes().decode()}\n")
        text.write("end\n")
    data = text.getvalue().encode()
    with open(path, "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", compresslevel=9, fileobj=raw, mtime=0) as handle:
            handle.write(data)
    return count
