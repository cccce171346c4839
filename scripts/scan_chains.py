#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a shift testbench from them."""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^D[HL]L")
LOW_LATCH = re.compile(r"^DLL")
PLAIN_FLOP = re.compile(r"^DFF")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup == "space":
            continue
        if match.lastgroup == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        yield match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters, which a netlist should not")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module, word)

    def bit_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, kind):
        bits = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind != "wire":
                module.direction[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if re.match(r"^\d*'", word) or word.isdigit():
            return [("const", word)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            if not isinstance(source, tuple):
                module.aliases.append((target, source))

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Netlist:
    """One module with its nets resolved: drivers, loads, aliases."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.union(target, source)
        self.loads = defaultdict(list)
        self.outputs = {}
        self.driver = {}
        self.inputs = defaultdict(dict)
        self.flops = []
        self.plain_flops = defaultdict(int)
        for cell, name, pins in module.instances:
            sub = modules.get(cell)
            if SCAN_FLOP.match(cell):
                self.flops.append(name)
            elif PLAIN_FLOP.match(cell):
                self.plain_flops[cell] += 1
            for pin, bits in pins.items():
                pin_bits = self.pin_bits(sub, pin, len(bits))
                for pin_bit, net in zip(pin_bits, bits):
                    if isinstance(net, tuple):
                        continue
                    net = self.find(net)
                    if self.is_output(sub, pin):
                        self.outputs[(name, pin_bit)] = net
                        self.driver[net] = (cell, name)
                    else:
                        self.loads[net].append((cell, name, pin_bit))
                        self.inputs[name][pin_bit] = net
        self.input_port_of = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in self.port_bits(port):
                    self.input_port_of[self.find(bit)] = bit
        self.port_of = {}
        for port in module.ports:
            if module.direction.get(port) != "output":
                continue
            for bit in self.port_bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def is_output(sub, pin):
        if sub is not None:
            return sub.direction.get(pin) == "output"
        return pin in CELL_OUTPUTS

    @staticmethod
    def pin_bits(sub, pin, width):
        if sub is not None and pin in sub.ranges:
            high, low = sub.ranges[pin]
            step = -1 if high >= low else 1
            return [f"{pin}[{index}]" for index in range(high, low + step, step)]
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]


class Tracer:
    def __init__(self, modules, scan_in, scan_out, clocks):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clocks = set(clocks)
        self.netlists = {}
        self.summaries = {}
        self.roots = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name], self.modules)
        return self.netlists[name]

    def clock_of(self, netlist, net):
        """The functional clock port behind a clock net, through buffers,
        clock gates and the clock muxes, or None where there is not one."""
        key = (netlist.module.name, net)
        if key in self.roots:
            return self.roots[key]
        found = set()
        pending = deque([net])
        seen = set()
        while pending and len(seen) < 256:
            current = pending.popleft()
            if current in seen:
                continue
            seen.add(current)
            if current in netlist.input_port_of:
                if netlist.input_port_of[current] in self.clocks:
                    found.add(netlist.input_port_of[current])
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] in self.modules:
                continue
            cell, name = driver
            pins = netlist.inputs[name]
            if cell.startswith("ICG"):
                pending.append(pins.get("CLK"))
            else:
                pending.extend(pins.values())
        root = found.pop() if len(found) == 1 else None
        self.roots[key] = root
        return root

    def next_stop(self, netlist, net):
        """Search forward from a net through buffers, inverters and latches
        for the next element of a chain. Returns the stops with the parity
        of the inverters and the latches passed on the way."""
        stops = []
        pending = deque([(net, 0, ())])
        seen = set()
        while pending:
            current, parity, latches = pending.popleft()
            if current in seen:
                continue
            seen.add(current)
            for port_bit in netlist.port_of.get(current, []):
                if port_bit.startswith(self.scan_out + "["):
                    stops.append(("port", port_bit, parity, latches))
            for cell, name, pin in netlist.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, parity, latches))
                elif cell in self.modules and pin.startswith(self.scan_in + "["):
                    stops.append(("block", (cell, name, pin), parity, latches))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = netlist.outputs.get((name, "Y"))
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(cell)), latches))
                elif pin == "D" and LATCH.match(cell):
                    output = netlist.outputs.get((name, "Q"))
                    if output is not None:
                        clock = self.clock_of(netlist, netlist.inputs[name].get("CLK"))
                        latch = {"name": name.lstrip("\\"), "cell": cell, "clock": clock}
                        pending.append((output, parity, latches + (latch,)))
        return stops

    def outer_clock(self, netlist, instance, inner_clock):
        """The clock port of this module behind a block's clock pin."""
        clock_net = netlist.inputs[instance].get(inner_clock) if inner_clock else None
        return self.clock_of(netlist, clock_net) if clock_net else None

    def outer_latch(self, netlist, instance, latch):
        """A latch of a block as seen from the module that holds it."""
        plain_instance = instance.lstrip("\\")
        return dict(latch, name=f"{plain_instance}/{latch['name']}",
                    clock=self.outer_clock(netlist, instance, latch["clock"]))

    @staticmethod
    def lockup_fault(latches, launch):
        """Why the latches between two clock trees do not hold the launched
        bit for half a period, or None where they do. Only one latch that
        is open while the launching clock is low adds no shift cycle."""
        if not latches:
            return "no lockup latch"
        if len(latches) > 1:
            return f"{len(latches)} latches in series"
        latch = latches[0]
        if not LOW_LATCH.match(latch["cell"]):
            return f"latch {latch['name']} ({latch['cell']}), which is open while its clock is high"
        if latch["clock"] != launch:
            return f"latch {latch['name']} on {latch['clock'] or 'no known clock'} instead of {launch}"
        return None

    def enter_domain(self, chain, domain, latches, where):
        """Count a flop's clock in the chain, check a change of clock for its
        lockup latch, and keep a latch found where the clock stays."""
        runs = chain["domains"]
        if not runs:
            chain["entry_latches"] = list(latches)
        elif runs[-1][0] != domain:
            fault = self.lockup_fault(latches, runs[-1][0])
            chain["crossings"].append({"from": runs[-1][0], "to": domain, "at": where,
                                       "lockup_latch": fault is None, "fault": fault,
                                       "latches": [latch["name"] for latch in latches]})
        else:
            chain["stray_latches"].extend(latches)
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])

    def trace(self, module_name, start_bit):
        """Follow one chain of a module from its scan_in bit."""
        netlist = self.netlist(module_name)
        net = netlist.find(start_bit)
        chain = {"scan_in": start_bit, "length": 0, "flop_inversions": 0, "inverters": 0,
                 "latches": 0, "first": None, "last": None, "segments": [], "domains": [],
                 "crossings": [], "entry_latches": [], "exit_latches": [], "stray_latches": [],
                 "flops": []}
        carried = []
        visited = set()
        segment_length = 0
        while True:
            stops = self.next_stop(netlist, net)
            if not stops:
                raise NetlistError(f"{module_name}: chain from {start_bit} ends at net {net} "
                                   f"after {chain['length']} flops")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops)
                raise NetlistError(f"{module_name}: chain from {start_bit} forks at net {net} into {names}")
            kind, target, parity, latches = stops[0]
            chain["inverters"] += parity
            chain["latches"] += len(latches)
            latches = carried + list(latches)
            carried = []
            if kind == "port":
                chain["scan_out"] = target
                if chain["domains"]:
                    chain["exit_latches"] = latches
                else:
                    chain["entry_latches"] = latches
                if segment_length:
                    chain["segments"].append({"module": module_name, "length": segment_length})
                chain["inverting"] = bool((chain["flop_inversions"] + chain["inverters"]) % 2)
                return chain

            if kind == "flop":
                if target in visited:
                    raise NetlistError(f"{module_name}: chain from {start_bit} loops at {target}")
                visited.add(target)
                plain_name = target.lstrip("\\")
                clock = self.clock_of(netlist, netlist.inputs[target].get("CLK"))
                self.enter_domain(chain, clock, latches, plain_name)
                chain["length"] += 1
                segment_length += 1
                chain["flops"].append(plain_name)
                chain["first"] = chain["first"] or plain_name
                chain["last"] = plain_name
                output = netlist.outputs.get((target, "QN"))
                if output is not None:
                    chain["flop_inversions"] += 1
                else:
                    output = netlist.outputs.get((target, "Q"))
                if output is None:
                    raise NetlistError(f"{module_name}: flop {target} on the chain from {start_bit} drives nothing")
                net = output
                continue

            cell, instance, pin = target
            if (instance, pin) in visited:
                raise NetlistError(f"{module_name}: chain from {start_bit} enters {instance} {pin} twice")
            visited.add((instance, pin))
            if segment_length:
                chain["segments"].append({"module": module_name, "length": segment_length})
                segment_length = 0
            inner = self.summary(cell)[pin]
            plain_instance = instance.lstrip("\\")
            if not inner["domains"]:
                raise NetlistError(f"{module_name}: {instance} passes {pin} to {inner['scan_out']} through no flop")
            entry = latches + [self.outer_latch(netlist, instance, latch) for latch in inner["entry_latches"]]
            for index, (inner_clock, count) in enumerate(inner["domains"]):
                clock = self.outer_clock(netlist, instance, inner_clock)
                if index == 0:
                    self.enter_domain(chain, clock, entry, f"{plain_instance}/{pin}")
                    chain["domains"][-1][1] += count - 1
                else:
                    chain["domains"].append([clock, count])
            chain["stray_latches"].extend(self.outer_latch(netlist, instance, latch)
                                          for latch in inner["stray_latches"])
            carried = [self.outer_latch(netlist, instance, latch) for latch in inner["exit_latches"]]
            for crossing in inner["crossings"]:
                chain["crossings"].append(dict(crossing, at=f"{plain_instance}/{crossing['at']}",
                                               latches=[f"{plain_instance}/{name}" for name in crossing["latches"]],
                                               **{"from": self.outer_clock(netlist, instance, crossing["from"]),
                                                  "to": self.outer_clock(netlist, instance, crossing["to"])}))
            chain["length"] += inner["length"]
            chain["flop_inversions"] += inner["flop_inversions"]
            chain["inverters"] += inner["inverters"]
            chain["latches"] += inner["latches"]
            chain["first"] = chain["first"] or f"{plain_instance}/{inner['first']}"
            chain["last"] = f"{plain_instance}/{inner['last']}"
            chain["flops"].extend(f"{plain_instance}/{flop}" for flop in inner["flops"])
            chain["segments"].append({"module": cell, "instance": plain_instance, "scan_in": pin,
                                      "scan_out": inner["scan_out"], "length": inner["length"]})
            net = netlist.outputs.get((instance, inner["scan_out"]))
            if net is None:
                raise NetlistError(f"{module_name}: {instance} {inner['scan_out']} drives nothing")

    def summary(self, module_name):
        if module_name not in self.summaries:
            module = self.modules[module_name]
            if self.scan_in not in module.ports or self.scan_out not in module.ports:
                raise NetlistError(f"{module_name} has no {self.scan_in} or {self.scan_out} port")
            netlist = self.netlist(module_name)
            chains = {}
            for bit in netlist.port_bits(self.scan_in):
                chains[bit] = self.trace(module_name, bit)
            self.summaries[module_name] = chains
        return self.summaries[module_name]


def report(tracer, top):
    chains = tracer.summary(top)
    problems = []
    unchained = {}
    for name, module_chains in tracer.summaries.items():
        on_chain = set()
        for chain in module_chains.values():
            on_chain.update(flop for flop in chain["flops"] if "/" not in flop)
        flops = set(flop.lstrip("\\") for flop in tracer.netlist(name).flops)
        unchained[name] = sorted(flops - on_chain)
        if unchained[name]:
            problems.append(f"{len(unchained[name])} scan flops of {name} are on no chain, "
                            f"such as {unchained[name][0]}")
    netlist = tracer.netlist(top)
    for chain in sorted(chains.values(), key=lambda chain: bit_index(chain["scan_in"])):
        if bit_index(chain["scan_in"]) != bit_index(chain["scan_out"]):
            problems.append(f"the chain from {chain['scan_in']} ends at {chain['scan_out']}")
        chain["tree_changes"] = len(chain["crossings"])
        chain["lockup_latches"] = sum(crossing["lockup_latch"] for crossing in chain["crossings"])
        if not tracer.clocks:
            continue

        # Clock trees
        # A latch before the first flop or after the last one has no
        # launching flop on this chain, so it counts as misplaced too.
        if any(clock is None for clock, count in chain["domains"]):
            problems.append(f"the chain from {chain['scan_in']} holds flops of no single clock "
                            f"among {' '.join(sorted(tracer.clocks))}")
        for crossing in chain["crossings"]:
            if crossing["fault"]:
                problems.append(f"the chain from {chain['scan_in']} passes from {crossing['from']} to "
                                f"{crossing['to']} at {crossing['at']} with {crossing['fault']}")
        for latch in chain["entry_latches"] + chain["stray_latches"] + chain["exit_latches"]:
            problems.append(f"the chain from {chain['scan_in']} has latch {latch['name']} where "
                            f"it does not change clock tree")
    blocks = {}
    for name in tracer.summaries:
        if name != top:
            blocks[name] = {bit: {key: chain[key] for key in ("length", "scan_out", "inverting")}
                            for bit, chain in tracer.summaries[name].items()}
    result = {
        "top": top,
        "scan_flops": len(netlist.flops),
        "plain_flops": dict(netlist.plain_flops),
        "unchained": len(unchained[top]),
        "blocks": blocks,
        "chains": [{key: value for key, value in chain.items() if key != "flops"}
                   for chain in sorted(chains.values(), key=lambda chain: bit_index(chain["scan_in"]))],
        "problems": problems,
    }
    return result


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def declaration(module, port):
    kind = {"input": "logic", "output": "wire"}[module.direction[port]]
    if port in module.ranges:
        high, low = module.ranges[port]
        return f"    {kind} [{high}:{low}] {port}"
    return f"    {kind} {port}"


def testbench(module, result, scan_clocks, held_high, scan_in, scan_out):
    chains = sorted(result["chains"], key=lambda chain: bit_index(chain["scan_in"]))
    count = len(chains)
    if [bit_index(chain["scan_in"]) for chain in chains] != list(range(count)):
        raise NetlistError("scan_in bits are not numbered from 0 without gaps")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverting = ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains)
    outputs = ", ".join(str(bit_index(chain["scan_out"])) for chain in chains)
    unknown = [port for port in scan_clocks + held_high if port not in module.direction]
    if unknown:
        raise NetlistError(f"{module.name} has no port {' '.join(unknown)}")

    lines = [
        f"// Scan shift of {module.name}, made from its netlist by scripts/scan_chains.py",
        "module scan_shift_tb;",
        "",
        "    timeunit 1ns;",
        "    timeprecision 1ps;",
        "",
        f"    localparam int CHAINS = {count};",
        f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"    localparam bit INVERTING [CHAINS] = '{{{inverting}}};",
        f"    localparam int OUTPUT [CHAINS] = '{{{outputs}}};",
        f"    localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        "    localparam int EDGES = 4 * LONGEST;",
        "",
        "    logic scan_clock = 1'b0;",
    ]
    for port in module.ports:
        if module.direction[port] == "input" and port in scan_clocks:
            lines.append(declaration(module, port).replace("logic", "wire") + ";")
        elif module.direction[port] == "input":
            value = "'1" if port in held_high else "'0"
            lines.append(declaration(module, port) + f" = {value};")
        else:
            lines.append(declaration(module, port) + ";")
    lines.append("")
    for port in scan_clocks:
        lines.append(f"    assign {port} = scan_clock;")
    lines += ["", f"    {module.name} dut ("]
    connections = [f"        .{port} ({port})" for port in module.ports]
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    // Scan clock, 10 ns",
        "    initial begin",
        "        #2.5;",
        "        forever begin",
        "            scan_clock = 1'b1;",
        "            #5.0;",
        "            scan_clock = 1'b0;",
        "            #5.0;",
        "        end",
        "    end",
        "",
        "    // Flush pattern of one chain",
        "    // A chain of n flops gets n zeros, n ones, n alternating bits and",
        "    // zeros after that, so its length shows as the edge of the first one.",
        "    function automatic logic stream(int chain, int position);",
        "        if (position < LENGTH[chain])",
        "            return 1'b0;",
        "        if (position < 2 * LENGTH[chain])",
        "            return 1'b1;",
        "        if (position < 3 * LENGTH[chain])",
        "            return position[0];",
        "        return 1'b0;",
        "    endfunction",
        "",
        "    int checked [CHAINS];",
        "    int miscompares [CHAINS];",
        "    int first_miscompare [CHAINS];",
        "    int measured [CHAINS];",
        "    bit seen_zero [CHAINS];",
        "",
        "    // Shift",
        "    // scan_in changes at the falling edge and scan_out is sampled there,",
        "    // after the rising edge that moved the chain.",
        "    initial begin",
        "        int failures;",
        "        logic expected;",
        "        logic observed;",
        "",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            measured[chain] = -1;",
        "            first_miscompare[chain] = -1;",
        f"            {scan_in}[chain] = stream(chain, 0);",
        "        end",
        "",
        "        for (int edge_index = 0; edge_index < EDGES; edge_index++) begin",
        "            @(posedge scan_clock);",
        "            @(negedge scan_clock);",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        f"                observed = {scan_out}[OUTPUT[chain]];",
        "                if (edge_index >= LENGTH[chain] - 1) begin",
        "                    expected = stream(chain, edge_index - LENGTH[chain] + 1) ^ INVERTING[chain];",
        "                    checked[chain]++;",
        "                    if (observed !== expected) begin",
        "                        miscompares[chain]++;",
        "                        if (first_miscompare[chain] < 0) begin",
        "                            first_miscompare[chain] = edge_index;",
        "                            $display(\"scan: chain %0d gives %b at edge %0d, expected %b\",",
        "                                     chain, observed, edge_index, expected);",
        "                        end",
        "                    end",
        "                end",
        "                if (observed === INVERTING[chain])",
        "                    seen_zero[chain] = 1'b1;",
        "                else if (seen_zero[chain] && observed === !INVERTING[chain] && measured[chain] < 0)",
        "                    measured[chain] = edge_index - LENGTH[chain] + 1;",
        f"                {scan_in}[chain] = stream(chain, edge_index + 1);",
        "            end",
        "        end",
        "",
        "        failures = 0;",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            $display(\"scan: chain %0d to scan_out[%0d], %0d flops traced, %0d measured, %s, %0d checked, %0d miscompares\",",
        "                     chain, OUTPUT[chain], LENGTH[chain], measured[chain],",
        "                     INVERTING[chain] ? \"inverting\" : \"not inverting\", checked[chain], miscompares[chain]);",
        "            if (miscompares[chain] != 0 || measured[chain] != LENGTH[chain] || checked[chain] < 3 * LENGTH[chain])",
        "                failures++;",
        "        end",
        "",
        "        if (failures != 0) begin",
        "            $display(\"BENCH FAIL\");",
        "            $error(\"scan: %0d of %0d chains failed\", failures, CHAINS);",
        "        end else begin",
        "            $display(\"scan: %0d chains shifted over %0d edges\", CHAINS, EDGES);",
        "            $display(\"BENCH PASS\");",
        "        end",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's and its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[],
                        help="functional clock port, repeatable; chains are checked for changes between them")
    parser.add_argument("--json", help="write the trace here")
    parser.add_argument("--testbench", help="write a shift testbench here")
    parser.add_argument("--scan-clock", action="append", default=[],
                        help="input driven by the scan clock, repeatable")
    parser.add_argument("--high", action="append", default=[],
                        help="input held at 1 during shift, repeatable; other inputs are 0")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as handle:
                modules.update(Parser(handle.read()).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        tracer = Tracer(modules, arguments.scan_in, arguments.scan_out, arguments.clock)
        result = report(tracer, arguments.top)
        result["netlists"] = arguments.netlists
        if arguments.testbench:
            text = testbench(modules[arguments.top], result, arguments.scan_clock, arguments.high,
                             arguments.scan_in, arguments.scan_out)
            with open(arguments.testbench, "w") as handle:
                handle.write(text)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    for chain in result["chains"]:
        pieces = " + ".join(str(segment["length"]) for segment in chain["segments"])
        print(f"scan_chains: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops ({pieces}), "
              f"{chain['inverters']} inverters, {chain['latches']} latches, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}")
        if arguments.clock:
            runs = ", ".join(f"{clock or 'unknown'} {count}" for clock, count in chain["domains"])
            print(f"scan_chains: {chain['scan_in']} clocks in order: {runs}")
            print(f"scan_chains: {chain['scan_in']} tree changes {chain['tree_changes']}, "
                  f"lockup latches {chain['lockup_latches']}")
    print(f"scan_chains: {result['scan_flops']} scan flops in {arguments.top}, {result['unchained']} on no chain")
    for cell, count in sorted(result["plain_flops"].items()):
        print(f"scan_chains: {count} {cell} without scan in {arguments.top}")
    for problem in result["problems"]:
        print(f"scan_chains: {problem}", file=sys.stderr)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    return 1 if result["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())
