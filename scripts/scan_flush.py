#!/usr/bin/env python3
"""Scan flush of a final netlist: trace every chain, shift patterns through it, compare."""

import argparse
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "sim" / "scan"))

import cell_models  # noqa: E402

# exit codes
PASS = 0
CHAIN_FAULT = 1
CANNOT_RUN = 2

SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(DFF|DHL|DLL|ASYNC|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PARTITION = "scmp_channel"
PARTITION_CLOCK_PINS = ("core_clk", "pix_clk", "ring_clk")

# Chain plan of each level: the clock of its own flops, then the partition
# chains that follow them in order, as (instance, partition chain). Chains 0
# to 3 of the top hold no flop of its own.
CHANNEL_PLAN = {
    0: ("core_clk", []),
    1: ("pix_clk", []),
    2: ("ring_clk", []),
}
TOP_PLAN = {channel: (None, [(f"u_channel{channel}", 0)]) for channel in range(4)}
TOP_PLAN[4] = ("core_clk", [])
TOP_PLAN.update({5 + channel: (f"pix_clk{channel}", [(f"u_channel{channel}", 1)]) for channel in range(4)})
TOP_PLAN[9] = ("ring_clk", [(f"u_channel{channel}", 2) for channel in range(4)])

# Every chain shows at least BODY_BITS of its pattern at scan_out once it is full.
ALTERNATING_BITS = 64
MARKER_BITS = 32
BODY_BITS = 512


class Failure(Exception):
    pass


# Netlist reading
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(.)",
    re.S,
)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            tokens.append("\\" + escaped)
        elif word is not None:
            tokens.append(word)
        elif based is not None:
            tokens.append(based)
        elif number is not None:
            tokens.append(number)
        elif symbol is not None:
            tokens.append(symbol)
    return tokens


def range_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "").lower()
    radix = {"b": 2, "h": 16, "o": 8, "d": 10}[base]
    width = int(width) if width else 32
    if "x" in digits or "z" in digits:
        return ["1'bx"] * width
    number = int(digits, radix)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def parse_expression(tokens, index, module):
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = parse_expression(tokens, index, module)
            bits += part
        return bits, index + 1
    if token[0].isdigit() or token[0] == "'":
        return constant_bits(token), index + 1
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        msb = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            return range_bits(token, msb, int(tokens[index + 3])), index + 5
        return [f"{token}[{msb}]"], index + 3
    if token in module.buses:
        return list(module.buses[token]), index
    return [token], index


def parse_netlist(path):
    tokens = tokenize(Path(path).read_text())
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        modules[module.name] = module
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                msb = lsb = None
                if tokens[index] == "[":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    index += 5
                while tokens[index] != ";":
                    name = tokens[index]
                    index += 1
                    if name == ",":
                        continue
                    bits = range_bits(name, msb, lsb) if msb is not None else [name]
                    if msb is not None:
                        module.buses[name] = bits
                    if word != "wire":
                        module.ports[name] = (word, bits)
                index += 1
            elif word == "assign":
                left, index = parse_expression(tokens, index + 1, module)
                if tokens[index] != "=":
                    raise Failure(f"{path}: unparsed assign near token {index}")
                right, index = parse_expression(tokens, index + 1, module)
                if tokens[index] != ";" or len(left) != len(right):
                    raise Failure(f"{path}: unparsed assign near token {index}")
                index += 1
                module.assigns.append((left, right))
            else:
                master = word
                index += 1
                if tokens[index] == "#":
                    raise Failure(f"{path}: parameterized instance of {master} is not expected")
                name = tokens[index]
                if tokens[index + 1] != "(":
                    raise Failure(f"{path}: unparsed statement at {master} {name}")
                index += 2
                connections = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        raise Failure(f"{path}: unparsed connection of {name}")
                    pin = tokens[index + 1]
                    index += 3
                    bits = []
                    if tokens[index] != ")":
                        bits, index = parse_expression(tokens, index, module)
                    if tokens[index] != ")":
                        raise Failure(f"{path}: unparsed connection {name}.{pin}")
                    index += 1
                    connections[pin] = bits
                index += 1
                if tokens[index] != ";":
                    raise Failure(f"{path}: unparsed instance {name}")
                index += 1
                module.instances.append((master, name, connections))
        index += 1
    return modules


class Netlist:
    """Bit-level connectivity of one module, with nets joined through assigns."""

    def __init__(self, module, outputs_of, submodules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)

        self.masters = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        for master, name, connections in module.instances:
            if master in submodules:
                outputs = {pin for pin, (direction, _) in submodules[master].ports.items() if direction == "output"}
                buses = submodules[master].buses
            elif master in outputs_of:
                outputs = outputs_of[master]
                buses = {}
            elif master.startswith("fakeram"):
                outputs = {"rd_out"}
                buses = {}
            elif not any(connections.values()):
                continue
            else:
                raise Failure(f"no model of cell {master} ({name})")
            self.masters[name] = master
            pin_nets = {}
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    if len(bits) > 1 or pin in buses:
                        pin_bit = f"{pin}[{len(bits) - 1 - position}]"
                    else:
                        pin_bit = pin
                    net = self.find(bit)
                    pin_nets[pin_bit] = net
                    if pin in outputs:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.sinks[net].append((name, pin_bit))
            self.pins[name] = pin_nets

        self.inputs = {}
        self.outputs = defaultdict(list)
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.inputs[net] = bit
                else:
                    self.outputs[net].append(bit)
        self.clock_roots = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # a constant stays the root, so that tied nets read as constants
        if b.startswith("1'b"):
            a, b = b, a
        self.parent[b] = a

    def net(self, name, pin):
        return self.pins[name].get(pin)

    def port_net(self, bit):
        return self.find(bit)

    def scan_flops(self):
        return sorted(name for name, master in self.masters.items() if SCAN_FLOP.match(master))

    def other_registers(self):
        return sorted(name for name, master in self.masters.items()
                      if REGISTER.match(master) and not SCAN_FLOP.match(master))

    def endpoints(self, start):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net is None or net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for name, pin in self.sinks.get(net, []):
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", (name, int(pin[8:-1])), inversions))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.net(name, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.net(name, "Y"), inversions + 1))
        return found

    def clock_root(self, start):
        """The input port behind a clock net, through buffers, inverters and gates, and the inversion."""
        steps = []
        net = start
        while net is not None and net not in self.clock_roots and len(steps) < 1000:
            if net in self.inputs:
                self.clock_roots[net] = (self.inputs[net], 0)
                break
            step = self.clock_step(net)
            if step is None:
                self.clock_roots[net] = (None, 0)
                break
            steps.append((net, step[1]))
            net = step[0]
        root, inversion = self.clock_roots.get(net, (None, 0))
        for seen, step_inversion in reversed(steps):
            inversion ^= step_inversion
            self.clock_roots[seen] = (root, inversion)
        return self.clock_roots.get(start, (None, 0))

    def clock_step(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        name = driver[0]
        master = self.masters[name]
        if CLOCK_GATE.match(master):
            return self.net(name, "CLK"), 0
        if BUFFER.match(master):
            return self.net(name, "A"), 0
        if INVERTER.match(master):
            return self.net(name, "A"), 1
        return None


def trace_chain(netlist, chain, chain_lengths):
    """Follow one chain from scan_in[chain]; return its segments and inversions."""
    segments = []
    inversions = 0
    seen = set()
    net = netlist.port_net(f"scan_in[{chain}]")
    while True:
        ends = netlist.endpoints(net)
        if not ends:
            if not segments:
                where = "at scan_in"
            elif segments[-1][0] == "flops":
                where = f"after {segments[-1][1][-1]}"
            else:
                where = f"after {segments[-1][1][0]} scan_out[{segments[-1][1][1]}]"
            raise Failure(f"chain {chain} is cut {where}: that net reaches no scan input or scan_out")
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            raise Failure(f"chain {chain} forks into {len(ends)} scan inputs ({names})")
        kind, what, count = ends[0]
        inversions += count
        if kind == "port":
            if what != f"scan_out[{chain}]":
                raise Failure(f"chain {chain} ends at {what}")
            return segments, inversions
        if kind == "flop":
            if what in seen:
                raise Failure(f"chain {chain} loops at {what}")
            seen.add(what)
            if not segments or segments[-1][0] != "flops":
                segments.append(("flops", []))
            segments[-1][1].append(what)
            net = netlist.net(what, "QN")
            continue
        instance, partition_chain = what
        if (instance, partition_chain) in seen:
            raise Failure(f"chain {chain} enters {instance} chain {partition_chain} twice")
        seen.add((instance, partition_chain))
        if partition_chain not in chain_lengths:
            raise Failure(f"chain {chain} enters {instance} scan_in[{partition_chain}], which has no chain")
        segments.append(("partition", (instance, partition_chain)))
        net = netlist.net(instance, f"scan_out[{partition_chain}]")


def check_structure(netlist, plan, partition_chains, report):
    """Trace every chain and hold it to the plan; return the flops and inverters of each chain."""
    problems = []
    expected = {}
    on_chain = {}
    untraced = False
    for chain, (clock, partitions) in sorted(plan.items()):
        try:
            segments, inversions = trace_chain(netlist, chain, partition_chains)
        except Failure as failure:
            problems.append(str(failure))
            report.append((chain, clock or "core_clk", "-", "-", "-", "trace failed"))
            untraced = True
            continue

        length = 0
        top_flops = []
        entered = []
        for kind, content in segments:
            if kind == "flops":
                if entered:
                    problems.append(f"chain {chain}: {len(content)} flops of this level follow a partition chain")
                top_flops += content
                length += len(content)
            else:
                entered.append(content)
                partition_length, partition_inversions = partition_chains[content[1]]
                length += partition_length
                inversions += partition_inversions
        for flop in top_flops:
            if flop in on_chain:
                problems.append(f"flop {flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain

        if entered != partitions:
            problems.append(f"chain {chain} passes {entered or 'no partition'}, planned {partitions or 'none'}")
        if top_flops and clock is None:
            problems.append(f"chain {chain} holds {len(top_flops)} flops of this level, planned none")
        for flop in top_flops:
            root, inverted = netlist.clock_root(netlist.net(flop, "CLK"))
            if root != clock or inverted:
                problems.append(f"chain {chain} ({clock}) holds {flop}, clocked from "
                                f"{'inverted ' if inverted else ''}{root or 'no clock port'}")
                break
        for instance, partition_chain in entered:
            pin = PARTITION_CLOCK_PINS[partition_chain]
            root, inverted = netlist.clock_root(netlist.net(instance, pin))
            wanted = clock or "core_clk"
            if root != wanted or inverted:
                problems.append(f"chain {chain} enters {instance} chain {partition_chain}, whose {pin} "
                                f"comes from {root}, planned {wanted}")
        if length == 0:
            problems.append(f"chain {chain} holds no flop")

        parts = [f"{len(top_flops)} own"] + [f"{instance}.{index}" for instance, index in entered]
        expected[chain] = (length, inversions)
        report.append((chain, clock or "core_clk", " + ".join(parts), length, inversions, None))

    # Flops of a chain that did not trace are not counted, so orphans are only
    # looked for once every chain traced.
    orphans = [flop for flop in netlist.scan_flops() if flop not in on_chain]
    if orphans and not untraced:
        problems.append(f"{len(orphans)} scan flops on no chain, for example {', '.join(orphans[:3])}")
    return expected, problems


def unlisted_registers(netlist, listing):
    """Registers left out of the chains that the flow's synchronizer list does not name."""
    if not Path(listing).is_file():
        raise Failure(f"missing synchronizer list {listing}")
    listed = {line.strip().split("/", 1)[-1] for line in open(listing) if line.strip()}
    registers = [name[1:] if name.startswith("\\") else name for name in netlist.other_registers()]
    return [name for name in registers if name not in listed]


# Patterns
def chain_pattern(chain, cycles):
    """Alternating bits, a marker unique to the chain, then seeded random bits."""
    bits = [index % 2 for index in range(ALTERNATING_BITS)]
    marker = marker_bits(chain)
    bits += marker
    generator = random.Random(0x5CA9 + chain)
    bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
    return bits


def marker_bits(chain):
    word = 0xC3A50000 | (chain << 8) | (~chain & 0xFF)
    return [(word >> (MARKER_BITS - 1 - index)) & 1 for index in range(MARKER_BITS)]


def as_integer(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


def learn_shift(sent, seen, cycles):
    """The delay and polarity at which scan_out repeats scan_in over the whole window."""
    sent_value = as_integer(sent)
    seen_value = as_integer(seen)
    best = None
    for delay in range(0, cycles - BODY_BITS + 1):
        window = cycles - delay
        mask = (1 << window) - 1
        difference = ((seen_value >> delay) ^ sent_value) & mask
        for polarity in (0, 1):
            errors = (difference ^ (mask if polarity else 0)).bit_count()
            if best is None or errors / window < best[2] / best[3]:
                best = (delay, polarity, errors, window)
            if errors == 0:
                return delay, polarity, 0, window
    return best


def marker_position(chain, seen):
    marker = marker_bits(chain)
    inverted = [1 - bit for bit in marker]
    for index in range(len(seen) - MARKER_BITS + 1):
        window = seen[index:index + MARKER_BITS]
        if window == marker or window == inverted:
            return index - ALTERNATING_BITS
    return None


# Simulation
def run(command, log, timeout, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Failure(f"{command[0]} stopped with exit code {result.returncode} (log {log}):\n" + "\n".join(tail))
    return time.time() - start


def simulate(level, netlists, models, work, chains, cycles, patterns, timeout):
    testbench = ROOT / "tests" / "sim" / "scan" / f"scan_flush_{level}_tb.sv"
    sources = [testbench, models] + netlists
    if level == "top":
        sources.append(ROOT / "tests" / "sim" / "sram_models.sv")
    pattern_file = work / "patterns.txt"
    sample_file = work / "samples.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    if sample_file.exists():
        sample_file.unlink()

    # The shift takes seconds, so the model is compiled without optimization,
    # which halves its build.
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", f"scan_flush_{level}_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(build), "-o", "flush"] + [str(source) for source in sources]
    build_time = run(command, work / "verilator.log", timeout)
    run_time = run([str(build / "flush"), f"+cycles={cycles}", f"+patterns={pattern_file}",
                    f"+samples={sample_file}"], work / "simulation.log", timeout)

    lines = sample_file.read_text().split() if sample_file.exists() else []
    if len(lines) != cycles + 1 or lines[-1] != "done":
        raise Failure(f"the simulation wrote {len(lines)} lines to {sample_file}, expected {cycles} and 'done'")
    seen = {chain: [] for chain in range(chains)}
    for line in lines[:-1]:
        if len(line) != chains or set(line) - {"0", "1"}:
            raise Failure(f"unparsed sample line '{line}' in {sample_file}")
        for chain in range(chains):
            seen[chain].append(int(line[chains - 1 - chain]))
    return seen, build_time, run_time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("channel", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--channel-netlist", help="the partition's final netlist, for the top")
    parser.add_argument("--synchronizers", help="the level's synchronizer list, which stays out of the chains")
    parser.add_argument("--channel-synchronizers", help="the partition's synchronizer list, for the top")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--work", required=True, help="folder for models, logs and the simulation")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    try:
        return check(args)
    except Exception as error:
        print(f"scan flush {args.level}: FAIL, could not run: {error}")
        return CANNOT_RUN


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    report = []
    netlist_files = [Path(args.netlist)]
    if args.level == "top":
        if not args.channel_netlist:
            raise Failure("the top needs --channel-netlist")
        netlist_files.append(Path(args.channel_netlist))
    for path in netlist_files:
        if not path.is_file():
            raise Failure(f"missing netlist {path}")

    models, outputs_of = cell_models.build(args.flow_home, work / "cells", args.timeout)

    # the partition's own chains
    channel_file = netlist_files[-1]
    channel_modules = parse_netlist(channel_file)
    if PARTITION not in channel_modules:
        raise Failure(f"{channel_file} holds no module {PARTITION}")
    channel = Netlist(channel_modules[PARTITION], outputs_of, {})
    channel_report = []
    partition_chains, problems = check_structure(channel, CHANNEL_PLAN, {}, channel_report)

    if args.level == "channel":
        netlist = channel
        plan = CHANNEL_PLAN
        expected = partition_chains
        report = channel_report
    else:
        if problems:
            problems = [f"partition: {problem}" for problem in problems]
        top_modules = parse_netlist(netlist_files[0])
        if "scmp_top" not in top_modules:
            raise Failure(f"{netlist_files[0]} holds no module scmp_top")
        netlist = Netlist(top_modules["scmp_top"], outputs_of, {PARTITION: channel_modules[PARTITION]})
        plan = TOP_PLAN
        expected, top_problems = check_structure(netlist, TOP_PLAN, partition_chains, report)
        problems += top_problems

    levels = [(args.level, netlist, args.synchronizers)]
    if args.level == "top":
        levels.append(("partition", channel, args.channel_synchronizers))
    for name, level_netlist, listing in levels:
        registers = level_netlist.other_registers()
        print(f"{name}: {len(level_netlist.scan_flops())} scan flops, {len(registers)} registers "
              f"out of the chains")
        if listing:
            unlisted = unlisted_registers(level_netlist, listing)
            if unlisted:
                problems.append(f"{name}: {len(unlisted)} registers are neither scanned nor listed "
                                f"synchronizers, for example {', '.join(unlisted[:3])}")
        else:
            print(f"{name}: no synchronizer list given, registers out of the chains not judged")

    chains = len(plan)
    if problems:
        print_report(report, {})
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"scan flush {args.level}: FAIL, the chains break their plan ({time.time() - started:.0f} s)")
        return CHAIN_FAULT

    longest = max(length for length, _ in expected.values())
    cycles = longest + BODY_BITS
    patterns = {chain: chain_pattern(chain, cycles) for chain in range(chains)}
    simulated = netlist_files if args.level == "top" else [channel_file]
    seen, build_time, run_time = simulate(args.level, simulated, models, work, chains, cycles, patterns,
                                          args.timeout)

    results = {}
    failed = False
    for chain in range(chains):
        # every stage inverts once, and nothing else may
        length = expected[chain][0]
        polarity = length % 2
        delay, seen_polarity, errors, window = learn_shift(patterns[chain], seen[chain], cycles)
        marker = marker_position(chain, seen[chain])
        good = errors == 0 and delay == length and seen_polarity == polarity
        failed |= not good
        if errors:
            verdict = f"FAIL no shift repeats the pattern (best {delay} shifts, {errors} of {window} bits differ)"
        elif delay != length:
            verdict = f"FAIL {delay} shifts, traced {length}"
        elif seen_polarity != polarity:
            verdict = f"FAIL {'inverted' if seen_polarity else 'true'}, expected {'inverted' if polarity else 'true'}"
        else:
            verdict = "pass"
        results[chain] = (delay if not errors else None, seen_polarity, marker, verdict)
    print_report(report, results)
    print(f"verilator build {build_time:.0f} s, shift of {cycles} cycles {run_time:.0f} s, "
          f"total {time.time() - started:.0f} s")
    print(f"scan flush {args.level}: {'FAIL' if failed else 'PASS'}")
    return CHAIN_FAULT if failed else PASS


def print_report(report, results):
    print(f"{'chain':>5}  {'clock':<10} {'segments':<60} {'flops':>6} {'inv':>4} {'shifts':>6} {'marker':>6}  result")
    for chain, clock, segments, length, inversions, trace_problem in report:
        delay, polarity, marker, verdict = results.get(chain, (None, None, None, trace_problem or "not simulated"))
        shown = "-" if delay is None else f"{delay}{'i' if polarity else 't'}"
        marker_text = "-" if marker is None else str(marker)
        print(f"{chain:>5}  {clock:<10} {segments:<60} {length:>6} {inversions:>4} {shown:>6} {marker_text:>6}  {verdict}")


if __name__ == "__main__":
    sys.exit(main())
