#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the shift testbench's
chain table, the simulation netlist and stubs for hardened partitions."""

import argparse
import re
import sys
from collections import defaultdict

MAX_CHAIN = 1000
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")     # one input A, one output Y
INVERTING = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
KEYWORDS = {"logic", "wire", "reg", "signed", "unsigned", "bit", "tri", "supply0", "supply1"}


# MODELS AND VIEWS

def read_model_directions(paths):
    """Port directions of every module in the given Verilog files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            ports = {}
            direction = None
            depth = 0
            for token in TOKEN.findall(match.group(2)):
                if token.startswith("//") or token.startswith("/*"):
                    continue
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth:
                    continue
                elif token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.match(r"[A-Za-z_]\w*$", token) and token not in KEYWORDS:
                    ports[token] = direction
            directions[match.group(1)] = ports
    return directions


def read_lef_pins(paths):
    """Macros of the given LEF files as {name: {pin base: (direction, width)}}."""
    blocks = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    blocks[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    base, _, index = pin.partition("[")
                    width = int(index.rstrip("]")) + 1 if index else 0
                    old = blocks[macro].get(base, (None, 0))[1]
                    blocks[macro][base] = (words[1].lower(), max(width, old))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return blocks


def write_stub(name, pins, path):
    """Shift model of a hardened partition: scan_out follows scan_in, other
    outputs float."""
    lines = [f"module {name} ("]
    declarations = []
    for base, (direction, width) in sorted(pins.items()):
        if base in ("VDD", "VSS"):
            continue
        bits = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} wire {bits}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  assign scan_out = scan_in;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# NETLIST

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}             # bit name: direction
        self.widths = {}            # bus name: (msb, lsb)
        self.instances = {}         # name: master
        self.pins = defaultdict(dict)   # instance: {pin: [bit nets, msb first]}
        self.aliases = {}


def bits_of(netlist, name):
    if name in netlist.widths:
        msb, lsb = netlist.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    netlist = Netlist()
    with open(path) as handle:
        tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
    position = 0

    def name_at(i):
        token = tokens[i]
        name = token[1:] if token.startswith("\\") else token
        if i + 3 < len(tokens) and tokens[i + 1] == "[" and tokens[i + 3] == "]" and tokens[i + 2].isdigit():
            return f"{name}[{tokens[i + 2]}]", i + 4
        return name, i + 1

    def expression(i):
        """Bit nets of a connection from token i, and the index after it."""
        if tokens[i] == "{":
            nets = []
            i += 1
            while tokens[i] != "}":
                part, i = expression(i)
                nets.extend(part)
                if tokens[i] == ",":
                    i += 1
            return nets, i + 1
        if re.match(r"\d+'", tokens[i]):
            width, value = tokens[i].split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{d}" for d in digits], i + 1
        if tokens[i] == ")":
            return [], i
        name, after = name_at(i)
        if after == i + 1 and tokens[i + 1] == "[" and tokens[i + 3] == ":":
            msb, lsb = int(tokens[i + 2]), int(tokens[i + 4])
            step = -1 if msb >= lsb else 1
            base = name
            return [f"{base}[{k}]" for k in range(msb, lsb + step, step)], i + 6
        if after == i + 1:
            return bits_of(netlist, name), after
        return [name], after

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name, position = name_at(position)
                    if width:
                        netlist.widths[name] = width
                    if token != "wire":
                        for bit in bits_of(netlist, name):
                            netlist.ports[bit] = token
                else:
                    position += 1
            position += 1
        elif token == "assign":
            left, position = expression(position + 1)
            position += 1
            right, position = expression(position)
            for a, b in zip(left, right):
                netlist.aliases[a] = b
            position += 1
        elif token == "endmodule":
            break
        else:
            master = token[1:] if token.startswith("\\") else token
            instance, position = name_at(position + 1)
            netlist.instances[instance] = master
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    nets, position = expression(position + 3)
                    netlist.pins[instance][pin] = nets
                position += 1
            position += 2
    return netlist


# CONNECTIVITY

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.root = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.unknown = set()
        for a, b in netlist.aliases.items():
            self.union(a, b)
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[self.find(bit)] = ("PORT", bit, 0)
            else:
                self.loads[self.find(bit)].append(("PORT", bit, 0))
        for instance, master in netlist.instances.items():
            model = directions.get(rvt(master))
            if model is None:
                self.unknown.add(master)
                continue
            for pin, nets in netlist.pins[instance].items():
                for k, net in enumerate(reversed(nets)):
                    end = (instance, pin, k)
                    if model.get(pin) == "output":
                        self.driver[self.find(net)] = end
                    else:
                        self.loads[self.find(net)].append(end)

    def find(self, net):
        path = []
        while net in self.root or net in self.netlist.aliases:
            path.append(net)
            net = self.root.get(net) or self.netlist.aliases[net]
        for item in path:
            self.root[item] = net
        return net

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.root[ra] = rb

    def net(self, instance, pin, bit=0):
        nets = self.netlist.pins[instance].get(pin)
        if not nets:
            return None
        return self.find(nets[len(nets) - 1 - bit])

    def master(self, instance):
        return self.netlist.instances[instance]

    def clock_port(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin, _ = self.driver[net]
            if source == "PORT":
                return pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net(source, "CLK")
            elif PASS_CELLS.match(master):
                net = self.net(source, "A")
            else:
                return None
        return None

    def forward(self, net):
        """Scan inputs, ports and partition pins that a net reaches through
        buffers and inverters, each with the inversions on the way."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversions = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin, bit in self.loads.get(current, []):
                if instance == "PORT":
                    found.append(("port", pin, inversions))
                elif pin == "SI":
                    found.append(("flop", instance, inversions))
                elif pin == "scan_in" and not PASS_CELLS.match(self.master(instance)):
                    found.append(("partition", (instance, bit), inversions))
                elif pin == "A" and PASS_CELLS.match(self.master(instance)):
                    step = 1 if INVERTING.match(self.master(instance)) else 0
                    todo.append((self.net(instance, "Y"), inversions + step))
        return found


# TRACE

class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.expected_clock = clock
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.partition = None
        self.faults = []


def trace_own(graph, chain, on_chain):
    net = graph.find(f"scan_in[{chain.index}]")
    while True:
        reached = graph.forward(net)
        flops = [r for r in reached if r[0] == "flop"]
        ends = [r for r in reached if r[0] == "port" and r[1].startswith("scan_out[")]
        own_end = [r for r in ends if r[1] == f"scan_out[{chain.index}]"]
        for kind, name, _ in reached:
            if kind == "port" and name.startswith("scan_out[") and name != f"scan_out[{chain.index}]":
                chain.faults.append(f"reaches {name}")
            if kind == "partition":
                chain.faults.append(f"reaches partition pin {name[0]}/scan_in[{name[1]}]")
        if own_end and flops:
            chain.faults.append(f"forks after {len(chain.flops)} flops to scan_out and to {flops[0][1]}")
            return
        if own_end:
            chain.inversions += own_end[0][2]
            return
        if len(flops) != 1:
            what = "no scan input or scan_out" if not flops else f"{len(flops)} scan inputs"
            chain.faults.append(f"breaks after {len(chain.flops)} flops: reaches {what}")
            return
        _, flop, inversions = flops[0]
        if flop in on_chain:
            chain.faults.append(f"loops back to {flop} (on chain {on_chain[flop]})")
            return
        if len(chain.flops) > 2 * MAX_CHAIN + 1:
            chain.faults.append("runs on past twice the longest allowed chain")
            return
        on_chain[flop] = chain.index
        chain.flops.append(flop)
        chain.clocks.add(graph.clock_port(flop))
        chain.inversions += inversions
        if graph.net(flop, "QN") is not None:
            chain.inversions += 1
            net = graph.net(flop, "QN")
        else:
            net = graph.net(flop, "Q")


def trace_partition(graph, chain, instance, pin_index):
    chain.partition = (instance, pin_index)
    reached = graph.forward(graph.find(f"scan_in[{chain.index}]"))
    wanted = [r for r in reached if r[0] == "partition" and r[1] == (instance, pin_index)]
    others = [r for r in reached if r[0] != "partition" or r[1] != (instance, pin_index)]
    if len(wanted) != 1 or others:
        names = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
        chain.faults.append(f"scan_in[{chain.index}] should reach only {instance}/scan_in[{pin_index}], "
                            f"reaches {names}")
        return
    chain.inversions = wanted[0][2]
    reached = graph.forward(graph.net(instance, "scan_out", pin_index))
    ends = [r for r in reached if r[0] == "port" and r[1] == f"scan_out[{chain.index}]"]
    if len(ends) != 1 or len(reached) != 1:
        names = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
        chain.faults.append(f"{instance}/scan_out[{pin_index}] should reach only scan_out[{chain.index}], "
                            f"reaches {names}")
        return
    chain.inversions += ends[0][2]


def rvt(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# OUTPUTS

def write_table(chains, path):
    with open(path, "w") as handle:
        handle.write("chain clock flops inverted first last\n")
        for chain in chains:
            clock = chain.expected_clock if chain.partition is None else f"{chain.partition[0]}"
            first = chain.flops[0] if chain.flops else "-"
            last = chain.flops[-1] if chain.flops else "-"
            handle.write(f"{chain.index} {clock} {len(chain.flops)} {chain.inversions % 2} {first} {last}\n")


def write_chain_header(module, chains, path):
    def array(values):
        return "'{" + ", ".join(str(v) for v in values) + "}"

    domains = [0 if c.partition else 1 if c.expected_clock == "clk" else 2 for c in chains]
    longest = max(len(c.flops) for c in chains)
    with open(path, "w") as handle:
        handle.write(f"`define SCAN_DUT {module}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = {array(len(c.flops) for c in chains)};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = {array(c.inversions % 2 for c in chains)};\n")
        handle.write("// 0: through a partition, 1: clk, 2: ring_clk\n")
        handle.write(f"localparam int DOMAIN [CHAINS] = {array(domains)};\n")


def write_simulation_netlist(source, path):
    """The kit's models exist for the RVT flavour alone, and the three
    flavours share their logic, so every cell is simulated as its RVT twin."""
    with open(source) as reader, open(path, "w") as writer:
        for line in reader:
            words = line.split(None, 1)
            if words and VT_SUFFIX.search(words[0]):
                line = line.replace(words[0], rvt(words[0]), 1)
            writer.write(line)


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog cell or macro model")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    parser.add_argument("--chains", type=int, required=True, help="own chains, the last on ring_clk")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER:BASE[,BASE...]: first top chain of each copy, copies in name order")
    parser.add_argument("--settings", help="the layout's record of the chains it stitched")
    parser.add_argument("--out", required=True, help="folder for the table, header, netlist and stubs")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    directions = read_model_directions(args.model)
    blocks = read_lef_pins(args.lef)
    for name, pins in blocks.items():
        directions[name] = {base: direction for base, (direction, _) in pins.items()}
        write_stub(name, pins, f"{args.out}/{name}_stub.v")
    graph = Graph(netlist, directions)
    failures = []
    if graph.unknown:
        failures.append(f"no model for {', '.join(sorted(graph.unknown))}")

    # OWN CHAINS
    chains = []
    on_chain = {}
    for index in range(args.chains):
        chain = Chain(index, "ring_clk" if index == args.chains - 1 else "clk")
        trace_own(graph, chain, on_chain)
        chains.append(chain)

    # PARTITION CHAINS
    for entry in args.partition:
        master, bases = entry.split(":")
        copies = sorted((i for i, m in netlist.instances.items() if m == master), key=natural_key)
        bases = [int(b) for b in bases.split(",")]
        if len(copies) != len(bases):
            failures.append(f"{len(copies)} copies of {master} for {len(bases)} chain groups")
            continue
        width = blocks.get(master, {}).get("scan_in", (None, 0))[1]
        if not width:
            failures.append(f"no scan_in pins for {master} in the LEF given")
            continue
        for instance, base in zip(copies, bases):
            for pin_index in range(width):
                chain = Chain(base + pin_index, None)
                trace_partition(graph, chain, instance, pin_index)
                chains.append(chain)
    chains.sort(key=lambda c: c.index)
    expected_ports = len([p for p in netlist.ports if p.startswith("scan_in[")])
    if [c.index for c in chains] != list(range(expected_ports)):
        failures.append(f"chains traced for bits {[c.index for c in chains]}, "
                        f"the netlist has {expected_ports} scan_in bits")

    # CHAIN RULES
    recorded = {}
    if args.settings:
        with open(args.settings) as handle:
            for line in handle:
                if line.startswith("scan_chains "):
                    for index, clock, length in re.findall(r"\{(\d+) (\S+) (\d+)\}", line):
                        recorded[int(index)] = (clock, int(length))
        if not recorded:
            failures.append(f"no scan_chains record in {args.settings}")
    for chain in chains:
        if chain.partition is None:
            if not chain.flops and not chain.faults:
                chain.faults.append("holds no flop")
            if len(chain.flops) > MAX_CHAIN:
                chain.faults.append(f"holds {len(chain.flops)} flops, over {MAX_CHAIN}")
            if chain.flops and chain.clocks != {chain.expected_clock}:
                names = ", ".join(sorted(str(c) for c in chain.clocks))
                chain.faults.append(f"clocked by {names}, not {chain.expected_clock} alone")
            if args.settings and recorded.get(chain.index) != (chain.expected_clock, len(chain.flops)):
                chain.faults.append(f"layout record {recorded.get(chain.index)} differs from the trace")
        where = chain.partition[0] if chain.partition else chain.expected_clock
        status = "FAIL" if chain.faults else "ok"
        print(f"chain {chain.index:2d} {where:18s} {len(chain.flops):5d} flops "
              f"{'inverted' if chain.inversions % 2 else 'straight':8s} {status}")
        for fault in chain.faults:
            failures.append(f"chain {chain.index} {fault}")

    pins_of = {i: directions.get(rvt(m), {}) for i, m in netlist.instances.items()}
    scan_flops = [i for i, pins in pins_of.items() if "SI" in pins]
    plain_flops = [i for i, pins in pins_of.items() if "CLK" in pins and "D" in pins and "SI" not in pins]
    stray = [f for f in scan_flops if f not in on_chain]
    if stray:
        failures.append(f"{len(stray)} scan flops on no chain (first {stray[0]})")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan (first {plain_flops[0]})")
    own = [c for c in chains if c.partition is None]
    print(f"{len(own)} own chains hold {sum(len(c.flops) for c in own)} of {len(scan_flops)} scan flops, "
          f"longest {max(len(c.flops) for c in own)}; {len(chains) - len(own)} chains pass through partitions")

    write_table(chains, f"{args.out}/chains.txt")
    write_chain_header(netlist.module, chains, f"{args.out}/chains.svh")
    write_simulation_netlist(args.netlist, f"{args.out}/netlist_rvt.v")
    with open(f"{args.out}/netlist.f", "w") as handle:
        for name in sorted(blocks):
            handle.write(f"{args.out}/{name}_stub.v\n")
        handle.write(f"{args.out}/netlist_rvt.v\n")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
