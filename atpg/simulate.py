"""Three-valued good-machine simulation of the model, 64 patterns a word."""

import numpy as np

ALL = np.uint64(0xFFFFFFFFFFFFFFFF)


def pack(bits):
    """Pack a (rows, patterns) array of 0/1/2 (2 is X) into one and zero planes of shape (rows, words)."""
    bits = np.asarray(bits, dtype=np.uint8)
    rows, patterns = bits.shape
    words = max(1, (patterns + 63) // 64)
    padded = np.zeros((rows, words * 64), dtype=np.uint8)
    padded[:, :patterns] = bits == 1
    one = np.packbits(padded.reshape(rows, words, 64)[:, :, ::-1], axis=2).view(">u8").reshape(rows, words)
    padded[:, :patterns] = bits == 0
    zero = np.packbits(padded.reshape(rows, words, 64)[:, :, ::-1], axis=2).view(">u8").reshape(rows, words)
    return one.astype(np.uint64), zero.astype(np.uint64)


def unpack(one, zero, patterns):
    """Back to a (rows, patterns) array of 0/1/2."""
    rows, words = one.shape

    def bits(plane):
        as_bytes = plane.astype(">u8").view(np.uint8).reshape(rows, words, 8)
        return np.unpackbits(as_bytes, axis=2)[:, :, ::-1].reshape(rows, words * 64)[:, :patterns]

    ones = bits(one)
    zeros = bits(zero)
    result = np.full((rows, patterns), 2, dtype=np.uint8)
    result[ones == 1] = 1
    result[zeros == 1] = 0
    return result


class Simulator:
    def __init__(self, model):
        self.model = model
        count = len(model)
        kinds = model.kinds
        fanins = model.fanins
        level = [0] * count
        for node in range(count):
            if fanins[node]:
                level[node] = 1 + max(level[fanin] for fanin in fanins[node])
        self.level = level
        groups = {}
        for node in range(count):
            if kinds[node] in ("PI", "PPI", "TIE0", "TIE1", "X"):
                continue
            key = (level[node], kinds[node], len(fanins[node]))
            groups.setdefault(key, []).append(node)
        self.groups = []
        for (node_level, kind, arity), nodes in sorted(groups.items()):
            matrix = np.array([fanins[node] for node in nodes], dtype=np.int64)
            self.groups.append((kind, np.array(nodes, dtype=np.int64), matrix))
        self.inputs = [node for node in range(count) if kinds[node] in ("PI", "PPI")]
        self.tie0 = np.array([node for node in range(count) if kinds[node] == "TIE0"], dtype=np.int64)
        self.tie1 = np.array([node for node in range(count) if kinds[node] == "TIE1"], dtype=np.int64)

    def run(self, source_values, words, constrained=True):
        """source_values maps a source node to a (one, zero) pair of word arrays; absent sources are X.

        Constrained PIs take their held value unless constrained is False."""
        count = len(self.model)
        one = np.zeros((count, words), dtype=np.uint64)
        zero = np.zeros((count, words), dtype=np.uint64)
        for node, (node_one, node_zero) in source_values.items():
            one[node] = node_one
            zero[node] = node_zero
        if constrained:
            for node, value in self.model.constraints.items():
                one[node] = ALL if value else 0
                zero[node] = 0 if value else ALL
        one[self.tie1] = ALL
        zero[self.tie1] = 0
        one[self.tie0] = 0
        zero[self.tie0] = ALL
        for kind, nodes, matrix in self.groups:
            a_one = one[matrix]
            a_zero = zero[matrix]
            if kind == "BUF":
                r_one, r_zero = a_one[:, 0], a_zero[:, 0]
            elif kind == "INV":
                r_one, r_zero = a_zero[:, 0], a_one[:, 0]
            elif kind in ("AND", "NAND"):
                r_one = np.bitwise_and.reduce(a_one, axis=1)
                r_zero = np.bitwise_or.reduce(a_zero, axis=1)
                if kind == "NAND":
                    r_one, r_zero = r_zero, r_one
            elif kind in ("OR", "NOR"):
                r_one = np.bitwise_or.reduce(a_one, axis=1)
                r_zero = np.bitwise_and.reduce(a_zero, axis=1)
                if kind == "NOR":
                    r_one, r_zero = r_zero, r_one
            elif kind in ("XOR", "XNOR"):
                r_one, r_zero = a_one[:, 0], a_zero[:, 0]
                for position in range(1, matrix.shape[1]):
                    b_one, b_zero = a_one[:, position], a_zero[:, position]
                    r_one, r_zero = (r_one & b_zero) | (r_zero & b_one), (r_one & b_one) | (r_zero & b_zero)
                if kind == "XNOR":
                    r_one, r_zero = r_zero, r_one
            elif kind == "MUX":
                s_one, s_zero = a_one[:, 0], a_zero[:, 0]
                x_one, x_zero = a_one[:, 1], a_zero[:, 1]
                y_one, y_zero = a_one[:, 2], a_zero[:, 2]
                r_one = (s_zero & x_one) | (s_one & y_one) | (x_one & y_one)
                r_zero = (s_zero & x_zero) | (s_one & y_zero) | (x_zero & y_zero)
            else:
                raise ValueError(f"unknown node kind {kind}")
            one[nodes] = r_one
            zero[nodes] = r_zero
        return one, zero
