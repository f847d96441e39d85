#!/usr/bin/env python3
"""Reference checks of the engine's results on small models, and random small models to check on."""

import argparse
import random
import sys

KINDS = {"PI", "PPI", "TIE0", "TIE1", "X", "BUF", "INV", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MUX"}


class Model:
    def __init__(self, path):
        self.kind, self.fanin, self.constraint = [], [], {}
        self.observes, self.faults = [], []
        with open(path) as handle:
            lines = [line.split() for line in handle]
        lines = [words for words in lines if words and not words[0].startswith("#")]
        if lines[0] != ["rre-atpg-model", "1"]:
            raise ValueError("bad header")
        for words in lines[1:]:
            if words[0] == "node":
                assert int(words[1]) == len(self.kind) and words[2] in KINDS
                self.kind.append(words[2])
                self.fanin.append([int(w) for w in words[3:]])
            elif words[0] == "constrain":
                self.constraint[int(words[1])] = int(words[2])
            elif words[0] == "observe":
                self.observes.append(int(words[1]))
            elif words[0] == "fault":
                self.faults.append((words[1], int(words[2]), int(words[3])))
            else:
                raise ValueError("unknown record " + words[0])
        self.inputs = [n for n, k in enumerate(self.kind) if k in ("PI", "PPI")]

    def evaluate(self, sources, mask, site=None, stuck=0):
        """Three-valued values (one, zero) of every node, bit-parallel over the bits of mask."""
        values = []
        for n, kind in enumerate(self.kind):
            ins = [values[f] for f in self.fanin[n]]
            if kind in ("PI", "PPI", "X"):
                v = sources.get(n, (0, 0))
            elif kind == "TIE0":
                v = (0, mask)
            elif kind == "TIE1":
                v = (mask, 0)
            elif kind == "BUF":
                v = ins[0]
            elif kind == "INV":
                v = (ins[0][1], ins[0][0])
            elif kind in ("AND", "NAND"):
                one, zero = mask, 0
                for a in ins:
                    one &= a[0]
                    zero |= a[1]
                v = (one, zero) if kind == "AND" else (zero, one)
            elif kind in ("OR", "NOR"):
                one, zero = 0, mask
                for a in ins:
                    one |= a[0]
                    zero &= a[1]
                v = (one, zero) if kind == "OR" else (zero, one)
            elif kind in ("XOR", "XNOR"):
                one, zero = ins[0]
                for a in ins[1:]:
                    one, zero = (one & a[1]) | (zero & a[0]), (one & a[0]) | (zero & a[1])
                v = (one, zero) if kind == "XOR" else (zero, one)
            else:
                s, a, b = ins
                v = ((s[1] & a[0]) | (s[0] & b[0]) | (a[0] & b[0]), (s[1] & a[1]) | (s[0] & b[1]) | (a[1] & b[1]))
            if n == site:
                v = (mask, 0) if stuck else (0, mask)
            values.append(v)
        return values

    def detected(self, good, bad):
        seen = 0
        for o in self.observes:
            g, b = good[o], bad[o]
            seen |= (g[0] & b[1]) | (g[1] & b[0])
        return seen


def read_patterns(path):
    patterns, goods, inputs, observes = [], [], None, None
    with open(path) as handle:
        header = handle.readline().split()
        assert header == ["rre-atpg-patterns", "1"], "bad pattern header"
        for line in handle:
            words = line.split()
            if words[0] == "inputs":
                inputs = [int(w) for w in words[2:]]
            elif words[0] == "observes":
                observes = [int(w) for w in words[2:]]
            elif words[0] == "pattern":
                assert int(words[1]) == len(patterns)
                patterns.append(words[2])
            elif words[0] == "good":
                assert int(words[1]) == len(goods)
                goods.append(words[2])
    return inputs, observes, patterns, goods


def read_faults(path):
    result = {}
    with open(path) as handle:
        assert handle.readline().split() == ["rre-atpg-faults", "1"], "bad fault header"
        for line in handle:
            words = line.split()
            result[words[0]] = words[1:]
    return result


def check(model_path, result_dir, sample=0):
    """Returns a list of problems with the engine's results for one model."""
    model = Model(model_path)
    inputs, observes, patterns, goods = read_patterns(result_dir + "/patterns.txt")
    faults = read_faults(result_dir + "/faults.txt")
    problems = []
    if inputs != model.inputs:
        problems.append("input list differs from the model")
    if observes != model.observes:
        problems.append("observe list differs from the model")
    if set(faults) != {f[0] for f in model.faults}:
        problems.append("fault list differs from the model")
        return problems

    # patterns, packed one bit a pattern
    count = len(patterns)
    mask = (1 << count) - 1
    sources = {}
    for k, n in enumerate(model.inputs):
        one = zero = 0
        for p, text in enumerate(patterns):
            if text[k] == "1":
                one |= 1 << p
            elif text[k] == "0":
                zero |= 1 << p
            else:
                problems.append(f"pattern {p} input {n} is {text[k]}")
        sources[n] = (one, zero)
        if n in model.constraint and sources[n] != ((mask, 0) if model.constraint[n] else (0, mask)):
            problems.append(f"constrained input {n} does not hold its value")
    good = model.evaluate(sources, mask)
    for p in range(count):
        expect = "".join("1" if good[o][0] >> p & 1 else "0" if good[o][1] >> p & 1 else "X" for o in model.observes)
        if goods[p] != expect:
            problems.append(f"pattern {p} good values {goods[p]}, reference {expect}")

    # exhaustive over the free inputs, then over every input and X source
    constrained_free = [n for n in model.inputs if n not in model.constraint]
    all_free = [n for n, k in enumerate(model.kind) if k in ("PI", "PPI", "X")]
    exhaustive = len(all_free) <= 16 and not sample

    def space(free, held):
        size = 1 << len(free)
        full = (1 << size) - 1
        src = {}
        for i, n in enumerate(free):
            one = 0
            for a in range(size):
                if a >> i & 1:
                    one |= 1 << a
            src[n] = (one, full & ~one)
        for n, v in held.items():
            if n not in src:
                src[n] = (full, 0) if v else (0, full)
        return src, full

    if exhaustive:
        space_c = space(constrained_free, model.constraint)
        space_f = space(all_free, {})
        good_c = model.evaluate(*space_c)
        good_f = model.evaluate(*space_f)

    checked = model.faults
    if sample:
        step = max(1, len(model.faults) // sample)
        checked = model.faults[::step]
    for name, node, stuck in checked:
        status = faults[name]
        bad = model.evaluate(sources, mask, node, stuck)
        seen = model.detected(good, bad)
        if status[0] == "DT":
            p = int(status[1])
            if not seen >> p & 1:
                problems.append(f"{name}: DT by pattern {p}, which misses it")
            elif seen & ((1 << p) - 1):
                problems.append(f"{name}: DT by pattern {p}, but an earlier pattern detects it")
        elif seen:
            problems.append(f"{name}: {status[0]} but the patterns detect it")
        if not exhaustive or status[0] == "DT":
            continue
        testable_c = model.detected(good_c, model.evaluate(*space_c, node, stuck)) != 0
        testable_f = model.detected(good_f, model.evaluate(*space_f, node, stuck)) != 0
        if status[0] == "UT":
            if testable_c:
                problems.append(f"{name}: UT but testable under the constraints")
            if status[1] == "free-detected" and not testable_f:
                problems.append(f"{name}: UT free-detected but untestable when free")
        elif status[0] == "UR" and (testable_c or testable_f):
            problems.append(f"{name}: UR but testable")
    return problems


def random_model(path, seed, gates):
    """A small random circuit with constraints, ties, X sources and reconvergence."""
    rng = random.Random(seed)
    lines = ["rre-atpg-model 1"]
    kinds = []
    pis = rng.randint(3, 6)
    for _ in range(pis):
        kinds.append("PI")
    for _ in range(rng.randint(1, 5)):
        kinds.append("PPI")
    if rng.random() < 0.7:
        kinds.append("X")
    if rng.random() < 0.4:
        kinds.append(rng.choice(["TIE0", "TIE1"]))
    for n, k in enumerate(kinds):
        lines.append(f"node {n} {k}")
    count = len(kinds)
    gate_kinds = ["BUF", "INV", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MUX"]
    for _ in range(gates):
        k = rng.choice(gate_kinds)
        width = {"BUF": 1, "INV": 1, "MUX": 3}.get(k, rng.randint(2, 3))
        low = max(0, count - 8)
        ins = [rng.randrange(low, count) if rng.random() < 0.7 else rng.randrange(count) for _ in range(width)]
        lines.append(f"node {count} {k} " + " ".join(map(str, ins)))
        kinds.append(k)
        count += 1
    for n in range(pis):
        if rng.random() < 0.3:
            lines.append(f"constrain {n} {rng.randint(0, 1)}")
    for n in range(count - rng.randint(1, 4), count):
        lines.append(f"observe {n} {rng.choice(['po', 'ppo'])}")
    for n in range(count - 4):
        if rng.random() < 0.1:
            lines.append(f"observe {n} ppo")
    fault = 0
    for n in range(count):
        for v in (0, 1):
            lines.append(f"fault f{fault} {n} {v}")
            fault += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    c = sub.add_parser("check", help="check one result folder against its model")
    c.add_argument("model")
    c.add_argument("result")
    c.add_argument("--expect", help="file of '<fault> <status> [free result]' lines")
    c.add_argument("--sample", type=int, default=0, help="check only about this many faults, evenly spread")
    r = sub.add_parser("random", help="write a random small model")
    r.add_argument("path")
    r.add_argument("--seed", type=int, required=True)
    r.add_argument("--gates", type=int, default=20)
    args = parser.parse_args()

    if args.command == "random":
        random_model(args.path, args.seed, args.gates)
        return 0

    problems = check(args.model, args.result, args.sample)
    if args.expect:
        faults = read_faults(args.result + "/faults.txt")
        with open(args.expect) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                got = faults.get(words[0])
                if got is None:
                    problems.append(f"{words[0]}: not in the results")
                elif got[0] != words[1] or (len(words) > 2 and got[1] != words[2]):
                    problems.append(f"{words[0]}: {' '.join(got)}, expected {' '.join(words[1:])}")
    for p in problems:
        print(f"{args.model}: {p}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
