#!/usr/bin/env python3
"""Stuck-at faults of the generator's list, switched into a netlist copy one at a time and judged by the pattern simulation.

Every fault runs the file's chain test and then the patterns. The judge fails when a fault that the generator
counts detected passes (DT: the patterns up to its first detecting one; DI: the chain test), or when a fault
that it proves undetectable (UT, UU, UB, UR) fails the chain test or any pattern. A fault in AU (the SRAM
shadow included), AB or ND that the simulation detects is a disagreement in the safe direction: it is listed
with its cause in the table and the log and counted, and the judge does not fail on it."""

import argparse
import collections
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist_reader  # noqa: E402

DETECTED = {"DT"}
CHAIN_TEST = {"DI"}
UNDETECTABLE = {"UT", "UU", "UB", "UR"}
SAFE = {"AU", "AU-shadow", "AB", "ND"}
INSTANCE = re.compile(r"^ *(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
SELECT = "rre_pattern_fault::select"
FLOATING = "1'bz"
ASYNCHRONOUS = {"SETN", "RESETN"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unit_of(netlist, instance, cache):
    """First name component, or for a cell without one, the unit of the first named cell that it drives."""
    if instance in cache:
        return cache[instance]
    head = instance.split(".", 1)[0]
    if head.startswith("u_"):
        cache[instance] = head
        return head
    seen = {instance}
    frontier = [instance]
    for _ in range(16):
        following = []
        for current in frontier:
            for net in netlist.output_nets(current):
                for load, _ in netlist.loads.get(net, ()):
                    if load.split(".", 1)[0].startswith("u_"):
                        cache[instance] = load.split(".", 1)[0]
                        return cache[instance]
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
        frontier = following
    cache[instance] = "ports and repair buffers"
    return cache[instance]


def read_faults(path, netlist):
    faults = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or words[1] not in ("0", "1") or "/" not in words[0]:
            sys.exit(f"pattern_faults: cannot read line {number} of {path}: '{line.strip()[:80]}'")
        instance, pin = words[0].rsplit("/", 1)
        if instance not in netlist.cells:
            sys.exit(f"pattern_faults: line {number} of {path} names {instance}, which {netlist.path} lacks")
        first = int(words[3]) if re.match(r"^\d+$", words[3]) else None
        faults.append({"pin": words[0], "instance": instance, "port": pin, "value": words[1],
                       "class": words[2], "first": first, "unit": None})
    if not faults:
        sys.exit(f"pattern_faults: no faults in {path}")
    return faults


def draw(faults, count, seed):
    """At least count faults over every class and, inside each class, round robin over its units."""
    rng = random.Random(seed)
    by_class = collections.defaultdict(lambda: collections.defaultdict(list))
    for fault in faults:
        by_class[fault["class"]][fault["unit"]].append(fault)
    classes = sorted(by_class)
    # detected faults take half, the other classes share the rest
    others = [name for name in classes if name not in DETECTED]
    quota = {name: (count // 2 if name in DETECTED else (count - count // 2) // max(len(others), 1)) for name in classes}
    if not others:
        quota = {name: count for name in classes}
    chosen = []
    for name in classes:
        units = {unit: rng.sample(items, len(items)) for unit, items in sorted(by_class[name].items())}
        taken = []
        while len(taken) < quota[name] and any(units.values()):
            for unit in sorted(units):
                if units[unit] and len(taken) < quota[name]:
                    taken.append(units[unit].pop())
        chosen += taken
    # top up at random where small classes fell short
    taken_ids = {id(fault) for fault in chosen}
    left = [fault for fault in faults if id(fault) not in taken_ids]
    rng.shuffle(left)
    while len(chosen) < count and left:
        chosen.append(left.pop())
    return chosen


def mutate(netlist_path, faults, out_path, unarmed):
    """The netlist with a fault switch on each drawn pin. An input pin takes the stuck value in place
    of its net, an output pin's net takes it in place of the cell's output, while select names the fault."""
    text = pathlib.Path(netlist_path).read_text()
    starts = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        starts[unescape(match.group(2))] = match.start()
    by_pin = collections.defaultdict(list)
    for fault in faults:
        if fault["select"] in unarmed:
            continue
        if fault["instance"] not in starts:
            sys.exit(f"pattern_faults: no instance {fault['instance']} in {netlist_path}")
        by_pin[(fault["instance"], fault["port"])].append(fault)

    statements = {}
    wires = []
    assigns = []
    for index, ((instance, port), group) in enumerate(sorted(by_pin.items())):
        start = starts[instance]
        end = text.index(");", start) + 2
        statement = statements.get(start, (end, text[start:end]))[1]
        cell = statement.split()[0]
        match = re.search(rf"\.{port}\s*\(((?:\\\S+\s|[^()])*)\)", statement)
        wire = f"rre_fault_{index}"
        wires.append(wire)
        if match is None:
            # an unlisted pin is open: connect it to the switch alone
            statement = statement[:-2].rstrip() + f",\n    .{port}({wire}));"
            original = ""
        else:
            original = match.group(1).strip()
            if original.startswith("{") or "," in original:
                sys.exit(f"pattern_faults: {instance}/{port} has a bus connection")
            if original.startswith("\\"):
                original += " "
            statement = statement[:match.start()] + f".{port}({wire})" + statement[match.end():]
        statements[start] = (end, statement)
        choice = " : ".join(f"({SELECT} == {fault['select']}) ? 1'b{fault['value']}" for fault in group)
        if is_output(cell, port):
            if original and re.match(r"^\w+\[\d+\]$", original):
                # An assign onto one bit of a port bus slowed the simulation a hundredfold, so a buffer
                # cell drives the bit, as in the netlist.
                wires.append(f"{wire}_switched")
                assigns.append(f"  assign {wire}_switched = {choice} : {wire};")
                assigns.append(f"  BUFx2_ASAP7_75t_R {wire}_buffer (.A({wire}_switched), .Y({original}));")
            elif original:
                assigns.append(f"  assign {original} = {choice} : {wire};")
        else:
            assigns.append(f"  assign {wire} = {choice} : {original or FLOATING};")
    edits = [(start, end, statement) for start, (end, statement) in statements.items()]

    pieces = []
    position = 0
    for start, end, statement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])
    mutated = "".join(pieces)
    header_end = mutated.index(";", mutated.index("module")) + 1
    tail = mutated.rindex("endmodule")
    mutated = (mutated[:header_end] + "\n  // fault switches of scripts/pattern_faults.py\n"
               + "".join(f"  wire {wire};\n" for wire in wires) + mutated[header_end:tail]
               + "\n" + "\n".join(assigns) + "\n" + mutated[tail:])
    pathlib.Path(out_path).write_text(mutated)
    return len(by_pin)


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def is_output(cell, port):
    if port in OUTPUT_PINS:
        return True
    if port in ("SE", "SI", "CLK", "ENA", "RESETN", "SETN", "CI") or re.match(r"^[A-E]\d?$", port):
        return False
    sys.exit(f"pattern_faults: pin {port} of {cell} is neither a known input nor output")


def command_draw(args):
    netlist = netlist_reader.Netlist(args.netlist)
    faults = read_faults(args.faults, netlist)
    cache = {}
    for fault in faults:
        fault["unit"] = unit_of(netlist, fault["instance"], cache)
    chosen = draw(faults, args.count, args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for select, fault in enumerate(chosen, 1):
        fault["select"] = select
        # Detected faults run up to their first detecting pattern, the others over every pattern
        fault["last"] = fault["first"] if fault["class"] in DETECTED and fault["first"] is not None else -1
    unarmed = {fault["select"] for fault in chosen if fault["class"] in DETECTED}
    unarmed = set(sorted(unarmed)[:args.unarmed])

    with open(out / "drawn.tsv", "w") as stream:
        stream.write("select\tpin\tstuck\tclass\tunit\tfirst\tlast\tunarmed\n")
        for fault in chosen:
            stream.write(f"{fault['select']}\t{fault['pin']}\t{fault['value']}\t{fault['class']}\t{fault['unit']}\t"
                         f"{'-' if fault['first'] is None else fault['first']}\t{fault['last']}\t"
                         f"{'yes' if fault['select'] in unarmed else 'no'}\n")
    # shards of about equal work: the faults that run every pattern are dealt out first
    order = sorted(chosen, key=lambda fault: (fault["last"] >= 0, -(fault["last"])))
    shards = [[] for _ in range(args.shards)]
    for index, fault in enumerate(order):
        shards[index % args.shards].append(fault)
    # each shard compiles a copy with its own faults' switches alone: one copy with all 120 took the
    # simulator past 30 GB on one grade, where copies of 60 switches stayed under 1 GB
    switched = 0
    for index, shard in enumerate(shards):
        with open(out / f"shard-{index}.txt", "w") as stream:
            for fault in shard:
                stream.write(f"{fault['select']} {fault['last'] if fault['last'] >= 0 else 'all'}\n")
        switched += mutate(args.netlist, shard, out / f"netlist-{index}.v", unarmed)
    counts = collections.Counter(fault["class"] for fault in chosen)
    units = len({fault["unit"] for fault in chosen})
    print(f"pattern_faults: {len(chosen)} of {len(faults)} faults drawn with seed {args.seed} "
          f"({', '.join(f'{name} {count}' for name, count in sorted(counts.items()))}) over {units} units, "
          f"{switched} pins switched in {out}/netlist-*.v (one copy a shard), {len(unarmed)} unarmed, "
          f"{args.shards} shards")


def asynchronous_target(netlist, instance, pin):
    """The first non-scan register whose asynchronous set or clear the fault site reaches through logic."""
    if pin in ASYNCHRONOUS and not netlist.cells[instance][0].startswith("SDF"):
        return f"{instance}/{pin}"
    if pin not in netlist_reader.OUTPUT_PINS:
        nets = netlist.output_nets(instance)
    else:
        nets = netlist.cells[instance][1].get(pin, [])
    seen = set()
    for _ in range(8):
        following = []
        for net in nets:
            for load, load_pin in netlist.loads.get(net, ()):
                if load_pin in ASYNCHRONOUS and netlist.kind(load) == "sequential":
                    return f"{load}/{load_pin}"
                if netlist.kind(load) in ("logic", "buffer") and load not in seen:
                    seen.add(load)
                    following += netlist.output_nets(load)
        nets = following
    return None


def command_judge(args):
    netlist = netlist_reader.Netlist(args.netlist)
    out = pathlib.Path(args.out)
    drawn = {}
    with open(out / "drawn.tsv") as stream:
        keys = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(keys, line.rstrip("\n").split("\t")))
            drawn[int(row["select"])] = row
    results = {}
    problems = []
    for index in range(args.shards):
        log = out / f"shard-{index}.log"
        status = out / f"shard-{index}.status"
        text = log.read_text() if log.exists() else ""
        code = status.read_text().split()[0] if status.exists() else "missing"
        listed = [int(line.split()[0]) for line in open(out / f"shard-{index}.txt") if line.strip()]
        if code != "0" or not re.search(r"^PASS pattern-sim", text, re.M) \
                or not re.search(r"^PASS chaintest", text, re.M):
            problems.append(f"shard {index}: exit {code}, no fault-free PASS lines, log {log}")
        if not re.search(rf"^faults: {len(listed)} run$", text, re.M):
            problems.append(f"shard {index}: the run did not finish its {len(listed)} faults, log {log}")
        for match in re.finditer(r"^fault (\d+) (.*)$", text, re.M):
            results[int(match.group(1))] = match.group(2)

    rows = []
    failing = []
    safe = []
    for select, row in sorted(drawn.items()):
        line = results.get(select)
        if line is None:
            problems.append(f"fault {select} {row['pin']} has no result")
            continue
        test = re.search(r"chaintest (detected|undetected)", line)
        patterns = re.search(r"patterns (detected|undetected)", line)
        first = re.search(r"patterns detected at pattern (\d+)", line)
        if patterns is None or test is None:
            problems.append(f"fault {select}: cannot read '{line}'")
            continue
        klass = row["class"]
        by_test = test.group(1) == "detected"
        by_patterns = patterns.group(1) == "detected"
        verdict = line
        cause = ""
        if klass in DETECTED:
            agree = by_patterns
            if not agree:
                cause = "the generator calls it detected, the patterns up to its first pattern do not fail"
        elif klass in CHAIN_TEST:
            agree = by_test
            if not agree:
                cause = "the generator credits it to the chain test, which passes"
        elif klass in UNDETECTABLE | SAFE:
            agree = not by_test and not by_patterns
            if not agree:
                cause = undetected_cause(netlist, row, by_test)
        else:
            problems.append(f"fault {select}: unknown class {klass}")
            continue
        if klass in DETECTED and first and row["first"] != "-" and int(first.group(1)) != int(row["first"]):
            cause = f"first fails at pattern {first.group(1)}, the generator's first is {row['first']}"
        if not agree and row["unarmed"] == "yes":
            cause = "unarmed on purpose: the netlist copy has no switch for this fault"
        if agree:
            judged = "yes"
        elif klass in SAFE:
            judged = "no, safe direction"
            safe.append((select, row, verdict, cause))
        else:
            judged = "no"
            failing.append((select, row, verdict, cause))
        rows.append((select, row, verdict, first.group(1) if first else "-", judged, cause))

    table = out / "table.tsv"
    with open(table, "w") as stream:
        stream.write("select\tfault\tstuck\tclass\tunit\tfirst pattern\tpatterns run\tsimulation verdict\t"
                     "simulation first\tagree\tcause\n")
        for select, row, verdict, first, judged, cause in rows:
            run = "chain test, " + (f"0..{row['last']}" if int(row["last"]) >= 0 else "all")
            stream.write(f"{select}\t{row['pin']}\t{row['stuck']}\t{row['class']}\t{row['unit']}\t{row['first']}\t"
                         f"{run}\t{verdict}\t{first}\t{judged}\t{cause}\n")
    for problem in problems:
        print(f"pattern-faults: {problem}")
    for select, row, verdict, cause in failing:
        print(f"disagreement: fault {select} {row['pin']} stuck-at-{row['stuck']} {row['class']}: {verdict}; {cause}")
    for select, row, verdict, cause in safe:
        print(f"safe disagreement: fault {select} {row['pin']} stuck-at-{row['stuck']} {row['class']}: {verdict}; "
              f"{cause}")
    agreed = sum(1 for row in rows if row[4] == "yes")
    classes = collections.Counter(row[1]["class"] for row in rows)
    units = len({row[1]["unit"] for row in rows})
    missed = sum(1 for item in failing if item[1]["class"] in DETECTED | CHAIN_TEST)
    passed = not problems and not failing and len(rows) >= args.minimum
    print(f"{'PASS' if passed else 'FAIL'} pattern-faults: {agreed} of {len(drawn)} faults agree with the generator "
          f"({', '.join(f'{name} {count}' for name, count in sorted(classes.items()))}; {units} units); "
          f"{len(failing)} failing disagreements ({missed} counted detected (DT, DI) but passing, "
          f"{len(failing) - missed} proved undetectable (UT, UU, UB, UR) but failing); "
          f"{len(safe)} in the safe direction (AU, AB or ND failing: listed, not failed on); table {table}")
    return 0 if passed else 1


def undetected_cause(netlist, row, by_test):
    """Why a fault that the generator leaves undetected fails the simulation, where a rule explains it."""
    instance, pin = row["pin"].rsplit("/", 1)
    where = "The chain test shows it." if by_test else "The patterns show it, the chain test does not."
    if pin == "SE" and row["stuck"] == "0" and netlist.cells[instance][0].startswith("SDF"):
        return (f"{where} A scan enable stuck-at-0 makes the cell take D on every shift edge. The generator credits "
                "the chain test with it only where its shift simulation shows it from every start state of the "
                "cell (the other states unknown), and credits the patterns with no scan enable fault. Each fault "
                "run of the bench starts from the state that the run before it left, not from an unknown one")
    target = asynchronous_target(netlist, instance, pin)
    if target:
        return (f"{where} The fault moves the asynchronous set or clear {target} of a non-scan register, "
                "which scan mode holds set or cleared; the register leaves that value (or takes its D on the shift "
                "clocks), which the generator holds unknown or blocked")
    return f"{where} The generator calls it undetected and no rule explains it"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="draw the faults, write the netlist copy and the shard lists")
    drawing.add_argument("--faults", required=True, help="the generator's faults.txt")
    drawing.add_argument("--netlist", required=True)
    drawing.add_argument("--count", type=int, default=120)
    drawing.add_argument("--seed", type=int, default=1)
    drawing.add_argument("--shards", type=int, default=8)
    drawing.add_argument("--unarmed", type=int, default=0,
                         help="leave the switches of this many detected faults out, to see the judge fail")
    drawing.add_argument("--out", required=True)
    judging = commands.add_parser(
        "judge", help="read the shard logs, write the table and the verdict. It fails when a DT or DI fault passes "
        "or a UT, UU, UB or UR fault fails; an AU (SRAM shadow included), AB or ND fault that fails is a safe-"
        "direction disagreement, listed with its cause and counted, and not failed on",
        description="Read the shard logs and write the table and the verdict. The check fails when a fault that the "
        "generator counts detected passes (DT: its patterns; DI: the chain test) or a fault that it proves "
        "undetectable (UT, UU, UB, UR) fails. A fault in AU (SRAM shadow included), AB or ND that the simulation "
        "detects is a disagreement in the safe direction: it is listed with its cause and counted, and not failed on.")
    judging.add_argument("--out", required=True)
    judging.add_argument("--netlist", required=True)
    judging.add_argument("--shards", type=int, default=8)
    judging.add_argument("--minimum", type=int, default=100)
    args = parser.parse_args()
    if args.command == "draw":
        command_draw(args)
        return 0
    return command_judge(args)


if __name__ == "__main__":
    sys.exit(main())
