#!/usr/bin/env python3
# Scan chain check

import argparse
import re
import sys
from collections import defaultdict

# Output pins of the ASAP7 cells. Every other pin of a kit cell is taken as an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def cell_kind(cell, modules):
    if cell in modules:
        return "module"
    if re.match(r"SDF[HL]x\d", cell):
        return "scan_flop"
    if re.match(r"(DFF|DHL|DLL)", cell):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUFx|HB\dx|CKBUF)", cell):
        return "buffer"
    if re.match(r"(INVx|CKINV)", cell):
        return "inverter"
    if cell.startswith("fakeram"):
        return "macro"
    return "logic"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


# Read Verilog netlists

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def parse_constant(token):
    width, value = token.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        return parse_constant(token), position + 1
    if token.isdigit():
        return parse_constant(f"32'd{token}"), position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse_netlist(text, modules):
    tokens = tokenize(text)
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            if tokens[position] not in "(),":
                module.ports.append(plain(tokens[position]))
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            position = parse_statement(tokens, position, module)
        modules[module.name] = module
        position += 1


def parse_statement(tokens, position, module):
    keyword = tokens[position]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        position += 1
        span = None
        if tokens[position] == "[":
            span = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while tokens[position] != ";":
            if tokens[position] != ",":
                name = plain(tokens[position])
                if span:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.direction[name] = keyword
            position += 1
        return position + 1
    if keyword == "assign":
        left, position = parse_expression(tokens, position + 1, module)
        right, position = parse_expression(tokens, position + 1, module)
        module.assigns.append((left, right))
        return position + 1
    cell = plain(keyword)
    position += 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
            if depth == 0:
                break
    name = plain(tokens[position])
    position += 2
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise SystemExit(f"scan_chains: {module.name}/{name} uses positional ports")
        pin = plain(tokens[position + 1])
        position += 3
        bits = []
        if tokens[position] != ")":
            bits, position = parse_expression(tokens, position, module)
        pins[pin] = bits
        position += 1
    module.instances.append((cell, name, pins))
    return position + 2


# Build the connectivity of one module

class Netlist:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = {}
        self.kind = {}
        self.cell = {}
        for cell, name, pins in module.instances:
            self.cell[name] = cell
            self.kind[name] = cell_kind(cell, modules)
            if self.kind[name] == "logic" and any(pin.startswith("scan_in") for pin in pins):
                self.kind[name] = "module"
            callee = modules.get(cell)
            expanded = {}
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else (callee.bits(pin) if callee else
                                                      [f"{pin}[{i}]" for i in reversed(range(len(bits)))])
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    expanded[pin_bit] = net
                    if self.is_output(name, pin_bit):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
            self.pins[name] = expanded
        self.port_of = defaultdict(list)
        for port in module.ports:
            for bit in module.bits(port):
                net = self.find(bit)
                self.port_of[net].append(bit)
                if module.direction.get(port) == "input":
                    self.driver[net] = ("port", bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def is_output(self, instance, pin):
        callee = self.modules.get(self.cell[instance])
        if callee:
            return callee.direction.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
        return pin in OUTPUT_PINS or pin.startswith("rd_out")

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def inputs(self, instance):
        return [net for pin, net in self.pins[instance].items()
                if not self.is_output(instance, pin) and not net.startswith("1'b")]

    def clock_roots(self, net):
        roots = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            instance, pin = source
            if instance == "port":
                roots.add(pin)
                continue
            kind = self.kind[instance]
            if kind == "clock_gate":
                follow = ["CLK"]
            elif self.cell[instance].startswith("AO22"):
                follow = ["A1", "B1"]
            elif kind in ("buffer", "inverter"):
                follow = ["A"]
            else:
                roots.add(instance)
                continue
            pending.extend(self.net(instance, name) for name in follow if self.net(instance, name))
        return "/".join(sorted(roots))

    def cone_domains(self, net, memo):
        pending = [(net, False)]
        while pending:
            net, expanded = pending.pop()
            if net in memo:
                continue
            source = self.driver.get(net)
            if source is None or source[0] == "port" or self.kind[source[0]] in ("module", "macro", "clock_gate"):
                memo[net] = frozenset()
                continue
            instance = source[0]
            if self.kind[instance] in ("flop", "scan_flop"):
                memo[net] = frozenset([self.clock_roots(self.net(instance, "CLK"))])
                continue
            inputs = self.inputs(instance)
            if expanded:
                memo[net] = frozenset().union(*(memo.get(name, frozenset()) for name in inputs))
            else:
                pending.append((net, True))
                pending.extend((name, False) for name in inputs if name not in memo)
        return memo[net]


# Walk the chains

class Checker:
    def __init__(self, modules, sync_pattern):
        self.modules = modules
        self.sync_pattern = re.compile(sync_pattern)
        self.netlists = {}
        self.segments = {}
        self.failures = []
        self.domain_memo = defaultdict(dict)

    def fail(self, message):
        self.failures.append(message)
        print(f"scan_chains: FAIL {message}")

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name], self.modules)
        return self.netlists[name]

    def scan_count(self, module):
        return len(module.bits("scan_in")) if "scan_in" in module.direction else 0

    def sync_first_stage(self, netlist, flop):
        if self.sync_pattern.search(flop):
            return True
        own = netlist.clock_roots(netlist.net(flop, "CLK"))
        data = netlist.net(flop, "D")
        if data is None or data.startswith("1'b"):
            return False
        return any(domain != own for domain in netlist.cone_domains(data, self.domain_memo[netlist.module.name]))

    def next_stops(self, netlist, net):
        stops = []
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            for bit in netlist.port_of.get(net, []):
                if bit.startswith("scan_out"):
                    stops.append(("port", bit, parity))
            for instance, pin in netlist.loads.get(net, []):
                kind = netlist.kind[instance]
                if kind in ("buffer", "inverter") and pin == "A":
                    output = netlist.net(instance, "Y")
                    if output:
                        pending.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    stops.append(("flop", instance, parity))
                elif kind == "module" and pin.startswith("scan_in"):
                    stops.append(("module", (instance, pin), parity))
        return stops

    def walk(self, module_name, index):
        key = (module_name, index)
        if key in self.segments:
            return self.segments[key]
        module = self.modules[module_name]
        netlist = self.netlist(module_name)
        label = f"{module_name} scan_in[{index}]"
        print(f"scan_chains: walking {label}")
        segment = {"own": [], "parts": [], "length": 0, "parity": 0, "ends": [], "broken": False,
                   "own_after_part": False}
        self.segments[key] = segment
        net = netlist.find(module.bits("scan_in")[::-1][index])
        last_flop = None
        seen = set()
        while True:
            stops = self.next_stops(netlist, net)
            if len(stops) != 1:
                where = f"after {last_flop}" if last_flop else "at its input"
                if stops:
                    names = ", ".join(str(stop[1]) for stop in stops[:4])
                    self.fail(f"{label}: chain branches {where} to {names}")
                else:
                    self.fail(f"{label}: chain is broken {where}")
                segment["broken"] = True
                return segment
            kind, target, parity = stops[0]
            segment["parity"] ^= parity
            if kind == "port":
                if target != f"scan_out[{index}]" and target != "scan_out":
                    self.fail(f"{label}: chain leaves through {target}")
                if last_flop:
                    segment["ends"].append(last_flop)
                return segment
            if kind == "flop":
                if target in seen:
                    self.fail(f"{label}: chain loops at {target}")
                    segment["broken"] = True
                    return segment
                if segment["parts"]:
                    segment["own_after_part"] = True
                segment["own"].append(target)
                seen.add(target)
                # SDFH has only QN, so every stage inverts.
                segment["length"] += 1
                segment["parity"] ^= 1
                last_flop = target
                net = netlist.net(target, "QN")
                if net is None:
                    self.fail(f"{label}: {target} has no QN net")
                    segment["broken"] = True
                    return segment
                continue
            instance, pin = target
            callee = netlist.cell[instance]
            if callee not in self.modules or not self.modules[callee].instances:
                self.fail(f"{label}: no netlist for {callee} ({instance}), so pass its Verilog as well")
                segment["broken"] = True
                return segment
            if last_flop:
                segment["ends"].append(last_flop)
            last_flop = None
            local = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            inner = self.walk(callee, local)
            segment["parts"].append((instance, local, inner["length"]))
            segment["length"] += inner["length"]
            segment["parity"] ^= inner["parity"]
            segment["broken"] |= inner["broken"]
            net = netlist.net(instance, f"scan_out[{local}]") or netlist.net(instance, "scan_out")
            if net is None:
                self.fail(f"{label}: {instance} scan_out[{local}] is not connected")
                segment["broken"] = True
                return segment

    def check_module(self, module_name):
        module = self.modules[module_name]
        netlist = self.netlist(module_name)
        count = self.scan_count(module)
        segments = [self.walk(module_name, index) for index in range(count)]
        on_chain = {flop for segment in segments for flop in segment["own"]}

        # Require every flop to be a scan flop on a chain
        unscanned = [name for name, kind in netlist.kind.items() if kind == "flop"]
        if unscanned:
            self.fail(f"{module_name}: {len(unscanned)} flops without scan (first {unscanned[0]})")
        scan_flops = [name for name, kind in netlist.kind.items() if kind == "scan_flop"]
        missing = [name for name in scan_flops if name not in on_chain]
        if missing:
            self.fail(f"{module_name}: {len(missing)} scan flops on no chain (first {missing[0]})")

        # Trace each scan enable back to the port: every scan flop's, and
        # every hardened module's scan_enable pin. The functional SDC holds
        # the port at 0 and takes the scan inputs' setup paths as false, which
        # stands only if no register can select its scan input then.
        enable_net = netlist.find("scan_enable")
        wrong = []
        enable_pins = [(flop, "SE") for flop in scan_flops]
        enable_pins += [(name, "scan_enable") for name, kind in netlist.kind.items()
                        if kind == "module" and "scan_enable" in netlist.pins[name]]
        for flop, pin in enable_pins:
            net = netlist.net(flop, pin)
            inverted = False
            while net and net != enable_net:
                source = netlist.driver.get(net)
                if source is None or source[0] == "port" or netlist.kind[source[0]] not in ("buffer", "inverter"):
                    net = None
                else:
                    inverted ^= netlist.kind[source[0]] == "inverter"
                    net = netlist.net(source[0], "A")
            if net is None or inverted:
                wrong.append(flop)
        if wrong:
            self.fail(f"{module_name}: {len(wrong)} scan enable pins off scan_enable (first {wrong[0]})")

        # Keep segment ends off synchronizer first stages
        for index, segment in enumerate(segments):
            for flop in segment["ends"]:
                if self.sync_first_stage(netlist, flop):
                    self.fail(f"{module_name} segment {index}: ends on synchronizer first stage {flop}")
            if segment["own_after_part"]:
                self.fail(f"{module_name} segment {index}: own flops follow the partition segment")

        # Compare the lengths of this level's own segments
        own = [len(segment["own"]) for segment in segments]
        if own and max(own) - min(own) > 1:
            self.fail(f"{module_name}: own segments run from {min(own)} to {max(own)} flops")
        return segments


def main():
    parser = argparse.ArgumentParser(description="Walk and check the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="Verilog from OpenROAD, the top and each hardened partition")
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--chains", type=int, help="expected number of chains")
    parser.add_argument("--sync-pattern", default=r"\bstage1\b|\.stage1",
                        help="regular expression for synchronizer first stages")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        print(f"scan_chains: reading {path}")
        with open(path) as netlist_file:
            parse_netlist(netlist_file.read(), modules)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    top = arguments.top or next((name for name in modules if name not in used), None)
    if top not in modules:
        raise SystemExit(f"scan_chains: top module {top} not found")

    checker = Checker(modules, arguments.sync_pattern)
    count = checker.scan_count(modules[top])
    print(f"scan_chains: {top} has {count} chains")
    if arguments.chains is not None and count != arguments.chains:
        checker.fail(f"{top}: {count} chains, expected {arguments.chains}")
    chains = checker.check_module(top)

    # Check the partitions and the chain order
    partitions = sorted({instance for chain in chains for instance, _, _ in chain["parts"]},
                        key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])
    for callee in sorted({checker.netlist(top).cell[name] for name in partitions}):
        for index, segment in enumerate(checker.check_module(callee)):
            parity = "inverting" if segment["parity"] else "true"
            print(f"scan_chains: {callee} segment {index}: {segment['length']} flops, {parity}")
    per_partition = count // len(partitions) if partitions else 0
    for index, chain in enumerate(chains):
        if not partitions or chain["broken"]:
            continue
        expected = (partitions[index // per_partition], index % per_partition)
        found = [(instance, local) for instance, local, _ in chain["parts"]]
        if found != [expected]:
            passed = ", ".join(f"{instance} segment {local}" for instance, local in found) or "no partition"
            checker.fail(f"chain {index}: passes {passed}, expected {expected[0]} segment {expected[1]}")

    # Report lengths and parity
    print(f"scan_chains: {'chain':>5} {'own':>6} {'partition':>18} {'length':>7} {'total':>7}  parity")
    totals = []
    for index, chain in enumerate(chains):
        where, length = "-", "-"
        if chain["parts"]:
            instance, local, length = chain["parts"][0]
            where = f"{instance}/{local}"
        parity = "inverting" if chain["parity"] else "true"
        print(f"scan_chains: {index:>5} {len(chain['own']):>6} {where:>18} {length:>7} {chain['length']:>7}  {parity}")
        if not chain["broken"]:
            totals.append(chain["length"])

    # Check the balance within 5%
    if totals and max(totals) > 1.05 * min(totals):
        checker.fail(f"chains run from {min(totals)} to {max(totals)} flops, more than 5% apart")

    if checker.failures:
        print(f"scan_chains: FAILED with {len(checker.failures)} errors")
        return 1
    print(f"scan_chains: PASS, {count} chains of {min(totals)} to {max(totals)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
