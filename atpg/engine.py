"""Run the pattern search engine on the model and read back its patterns and fault states."""

import os
import subprocess


class EngineError(Exception):
    pass


def run(binary, model_path, out_dir, backtracks, seed, threads, log_path, extra=()):
    if not os.path.isfile(binary) or not os.access(binary, os.X_OK):
        raise EngineError(f"engine {binary} not found; build it with make first")
    command = [binary, "--model", model_path, "--out", out_dir, "--backtracks", str(backtracks),
               "--seed", str(seed), "--threads", str(threads)] + list(extra)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise EngineError(f"engine exited with {result.returncode}:\n{tail}")
    return command


def run_shift(binary, model_path, test_path, out_dir, threads, log_path):
    """The engine's sequential simulation of the chain test (shift.txt in out_dir)."""
    if not os.path.isfile(binary) or not os.access(binary, os.X_OK):
        raise EngineError(f"engine {binary} not found; build it with make first")
    command = [binary, "--model", model_path, "--out", out_dir, "--shift", test_path, "--threads", str(threads)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise EngineError(f"engine exited with {result.returncode} in the shift simulation:\n{tail}")
    return command


def read_patterns(path, model):
    inputs = observes = None
    patterns, good = [], []
    with open(path) as handle:
        lines = iter(handle)
        if next(lines, "").split() != ["rre-atpg-patterns", "1"]:
            raise EngineError(f"{path}: expected header 'rre-atpg-patterns 1'")
        for number, line in enumerate(lines, 2):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "inputs":
                inputs = [int(word) for word in words[2:]]
                if len(inputs) != int(words[1]):
                    raise EngineError(f"{path}:{number}: input count")
            elif words[0] == "observes":
                observes = [int(word) for word in words[2:]]
                if len(observes) != int(words[1]):
                    raise EngineError(f"{path}:{number}: observe count")
            elif words[0] in ("pattern", "good") and len(words) == 3:
                target = patterns if words[0] == "pattern" else good
                if int(words[1]) != len(target):
                    raise EngineError(f"{path}:{number}: {words[0]} {words[1]} out of order")
                target.append(words[2])
            else:
                raise EngineError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    expected_inputs = [node for node, kind in enumerate(model.kinds) if kind in ("PI", "PPI")]
    if inputs != expected_inputs:
        raise EngineError(f"{path}: input list differs from the model")
    if observes != [node for node, _ in model.observes]:
        raise EngineError(f"{path}: observe list differs from the model")
    if len(patterns) != len(good):
        raise EngineError(f"{path}: {len(patterns)} patterns but {len(good)} good-machine lines")
    for text in patterns:
        if len(text) != len(inputs) or set(text) - set("01"):
            raise EngineError(f"{path}: a pattern is not {len(inputs)} values of 0 and 1")
    for text in good:
        if len(text) != len(observes) or set(text) - set("01X"):
            raise EngineError(f"{path}: a good-machine line is not {len(observes)} values of 0, 1 and X")
    return inputs, patterns, good


def read_faults(path, expected):
    states = {}
    with open(path) as handle:
        lines = iter(handle)
        if next(lines, "").split() != ["rre-atpg-faults", "1"]:
            raise EngineError(f"{path}: expected header 'rre-atpg-faults 1'")
        for number, line in enumerate(lines, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[1] not in ("DT", "UT", "UR", "AB", "ND"):
                raise EngineError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            states[words[0]] = (words[1], words[2])
    missing = set(expected) - set(states)
    if missing:
        raise EngineError(f"{path}: {len(missing)} faults have no state")
    return states


def read_summary(path):
    summary = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if len(words) == 2:
                    summary[words[0]] = words[1].strip()
    return summary
