#!/usr/bin/env python3
"""Scan shift simulation of every chain of an ASAP7 netlist, traced from the netlist itself."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
CONSTANT = "const"


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [(CONSTANT, bit) for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        width = module.widths.get(name)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def module(self):
        self.take("module")
        module = Module(name_of(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(name_of(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = name_of(self.take())
                    module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                cell = name_of(token)
                if self.peek() == "#":
                    raise ValueError(f"parameters on instance of {cell} are not supported")
                instance = name_of(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = name_of(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokens_of(open(path).read()))
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


# Flattening

class Design:
    """Flat connectivity: every net bit of the hierarchy is a number, joined across ports and assigns."""

    def __init__(self, modules, top, cell_ports, macro_ports):
        self.modules = modules
        self.cell_ports = cell_ports
        self.macro_ports = macro_ports
        self.parent = []
        self.cells = []
        self.constants = {}
        self.top = modules[top]
        top_bits = {}
        for port in self.top.ports:
            for bit in self.port_bits(self.top, port):
                top_bits[bit] = self.new_net()
        self.top_bits = top_bits
        self.elaborate(self.top, "", dict(top_bits))
        self.ports = {}
        for bit, net in top_bits.items():
            self.ports.setdefault(self.find(net), []).append(bit)

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    @staticmethod
    def port_bits(module, port):
        width = module.widths.get(port)
        if width is None:
            return [(port, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(port, index) for index in range(msb, lsb + step, step)]

    def net_of(self, local, bit):
        if bit[0] == CONSTANT:
            if bit[1] not in self.constants:
                self.constants[bit[1]] = self.new_net()
            return self.constants[bit[1]]
        if bit not in local:
            local[bit] = self.new_net()
        return local[bit]

    def elaborate(self, module, path, local):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(self.net_of(local, first), self.net_of(local, second))
        for cell, instance, pins in module.instances:
            name = path + instance
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    for port_bit, bit in zip(self.port_bits(child, pin), bits):
                        inner[port_bit] = self.net_of(local, bit)
                self.elaborate(child, name + "/", inner)
                continue
            connections = {}
            for pin, bits in pins.items():
                connections[pin] = [self.net_of(local, bit) for bit in bits]
            self.cells.append((name, cell, connections))

    def index(self):
        """Driver and loads of every net, after all joins."""
        self.drivers = {}
        self.loads = {}
        self.by_name = {}
        for name, cell, connections in self.cells:
            self.by_name[name] = (cell, connections)
            directions = self.directions(cell)
            for pin, nets in connections.items():
                for net in nets:
                    net = self.find(net)
                    if directions.get(pin) == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def directions(self, cell):
        if cell in self.macro_ports:
            return {port: kind for port, kind, _ in self.macro_ports[cell]}
        model = self.cell_ports.get(gatesim.SUFFIX.sub("_ASAP7_75t_R", cell))
        if model is None:
            if gatesim.PHYSICAL.match(cell):
                return {}
            gatesim.fail(f"no model gives the pins of cell {cell}")
        return dict(model)

    def pin_net(self, name, pin):
        nets = self.by_name[name][1].get(pin)
        return self.find(nets[0]) if nets else None


# Chain tracing

def output_pin(cell):
    return "QN" if "QN" in dict(cell) else "Q"


def follow(design, net, parity):
    """Chain ends reached from a net through buffers and inverters: scan inputs and ports."""
    ends = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.ports.get(net, []):
            if port[0] == "scan_out":
                ends.append(("port", port, parity))
        for name, pin in design.loads.get(net, []):
            cell = gatesim.base_name(design.by_name[name][0])
            if BUFFER.match(cell) and pin == "A":
                stack.append((design.pin_net(name, "Y"), parity))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((design.pin_net(name, "Y"), parity ^ 1))
            elif pin == "SI" and STORAGE.match(cell):
                ends.append(("flop", name, parity))
    return ends


def source_port(design, net):
    """Top port and inversion behind a net, through buffers and inverters."""
    parity = 0
    for _ in range(100):
        ports = [port for port in design.ports.get(net, []) if design.top.directions.get(port[0]) == "input"]
        if ports:
            return ports[0], parity
        driver = design.drivers.get(net)
        if driver is None:
            return None, parity
        name, _ = driver
        cell = gatesim.base_name(design.by_name[name][0])
        if BUFFER.match(cell):
            net = design.pin_net(name, "A")
        elif INVERTER.match(cell):
            net = design.pin_net(name, "A")
            parity ^= 1
        else:
            return None, parity
    return None, parity


def trace_chains(design, count):
    chains = []
    problems = []
    on_chain = set()
    for index in range(count):
        start = design.find(design.top_bits[("scan_in", index)])
        net, parity, flops = start, 0, []
        while True:
            ends = follow(design, net, parity)
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                what = "ends nowhere" if not ends else f"forks into {len(ends)} ends"
                problems.append(f"chain {index} {what} after {where} (stage {len(flops)})")
                flops = None
                break
            kind, target, parity = ends[0]
            if kind == "port":
                if target != ("scan_out", index):
                    problems.append(f"chain {index} ends on {target[0]}[{target[1]}]")
                    flops = None
                break
            if target in on_chain:
                problems.append(f"chain {index} reaches {target} a second time")
                flops = None
                break
            on_chain.add(target)
            flops.append(target)
            cell = design.by_name[target][0]
            pin = output_pin(design.cell_ports[gatesim.SUFFIX.sub("_ASAP7_75t_R", cell)])
            net = design.pin_net(target, pin)
            if net is None:
                problems.append(f"chain {index} stops at {target}, whose {pin} is open")
                flops = None
                break
            if pin == "QN":
                parity ^= 1
        chains.append((flops, parity))
    return chains, on_chain, problems


def check_structure(design, on_chain):
    """Storage that no chain reaches, and scan enables that are not scan_en."""
    problems = []
    off_chain = []
    bad_enable = []
    for name, cell, _ in design.cells:
        base = gatesim.base_name(cell)
        if STORAGE.match(base):
            if name not in on_chain:
                off_chain.append(name)
        if (STORAGE.match(base) and "SE" in design.by_name[name][1]) or base.startswith("ICG"):
            port, parity = source_port(design, design.pin_net(name, "SE"))
            if port != ("scan_en", None) or parity:
                bad_enable.append(name)
    if off_chain:
        problems.append(f"{len(off_chain)} flops or latches on no chain, for example {', '.join(off_chain[:3])}")
    if bad_enable:
        problems.append(f"{len(bad_enable)} cells take SE from elsewhere than scan_en, "
                        f"for example {', '.join(bad_enable[:3])}")
    return problems


# Stimulus

def stimulus(lengths):
    """Per chain: a flush of zeros, a walking one, a short mixed run, then ones with a
    walking zero, and enough ones after it for every pattern bit to come out. Each chain's
    markers sit one cycle later than the previous chain's, so that two swapped chains of
    equal length show. Long constant runs keep the simulation fast, because in a chain of
    inverting stages a constant input leaves every flop still."""
    longest = max(lengths)
    flush = longest + 8
    total = flush + longest + 96
    streams = []
    for index in range(len(lengths)):
        bits = [0] * flush + [1] * (longest + 96)
        bits[flush:flush + 48] = [0] * 48
        bits[flush + index] = 1
        for offset, bit in enumerate("0011010011"):
            bits[flush + 24 + offset] = int(bit)
        bits[flush + 64 + index] = 0
        streams.append(bits[:total])
    return streams, flush


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("quad", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--quad-netlist", help="the quadrant netlist, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    gatesim.log_to(args.out)

    netlists = [args.netlist] + ([args.quad_netlist] if args.level == "top" else [])
    for path in netlists:
        if not path or not os.path.exists(path):
            gatesim.fail(f"netlist {path} not found")
    top = "aff_quad" if args.level == "quad" else "aff_top"
    count = 4 if args.level == "quad" else 20

    # Trace
    _, cell_ports = gatesim.read_cell_models()
    modules = read_netlists(netlists)
    if top not in modules or (args.level == "top" and "aff_quad" not in modules):
        gatesim.fail(f"{' and '.join(netlists)} do not hold {top} and its quadrant")
    design = Design(modules, top, cell_ports, gatesim.macro_ports())
    design.index()
    chains, on_chain, problems = trace_chains(design, count)
    problems += check_structure(design, on_chain)
    print(f"{len(on_chain)} scan flops in {sum(flops is not None for flops, _ in chains)} traced chains")
    for index, (flops, parity) in enumerate(chains):
        if flops is not None:
            first, last = (flops[0], flops[-1]) if flops else ("-", "-")
            kind = "inverting" if parity else "non-inverting"
            print(f"chain {index}: {len(flops)} stages, {kind}, {first} ... {last}")
    for problem in problems:
        print(f"problem: {problem}")

    # Simulate the chains that trace
    traced = [index for index, (flops, _) in enumerate(chains) if flops is not None]
    mismatches = []
    if traced:
        lengths = [len(chains[index][0]) if index in traced else 0 for index in range(count)]
        streams, flush = stimulus(lengths)
        cycles = len(streams[0])
        stimulus_path = os.path.join(args.out, "scan_in.mem")
        with open(stimulus_path, "w") as handle:
            for cycle in range(cycles):
                word = 0
                for index in range(count):
                    word |= streams[index][cycle] << index
                handle.write(f"{word:x}\n")

        files = gatesim.prepare(netlists, os.path.join(args.out, "sim"))
        harness = os.path.join(gatesim.REPOSITORY, "tb", f"aff_{args.level}_scan_tb.sv")
        lines = gatesim.run_icarus([harness] + files, f"aff_{args.level}_scan_tb", os.path.join(args.out, "sim"),
                                   [f"+stimulus={os.path.abspath(stimulus_path)}", f"+cycles={cycles}"],
                                   args.timeout)
        observed = {}
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "SHIFT":
                observed[int(fields[1])] = fields[2][::-1]
        if len(observed) != cycles:
            gatesim.fail(f"the simulation printed {len(observed)} of {cycles} cycles")

        for index in traced:
            flops, parity = chains[index]
            length = len(flops)
            wrong = []
            for cycle in range(length, cycles):
                expected = str(streams[index][cycle - length] ^ parity)
                if observed[cycle][index] != expected:
                    wrong.append(cycle)
            background = observed[flush - 1][index]
            arrival = next((cycle for cycle in range(flush, cycles)
                            if observed[cycle][index] != background), None)
            measured = arrival - flush - index if arrival is not None else None
            status = "pass" if not wrong and measured == length else "FAIL"
            print(f"chain {index}: {cycles - length} bits compared, {len(wrong)} wrong, "
                  f"marker after {measured} shifts against {length} traced stages, {status}")
            if wrong or measured != length:
                mismatches.append(index)

    untraced = [index for index, (flops, _) in enumerate(chains) if flops is None]
    if problems or mismatches or untraced:
        print(f"SCAN SHIFT FAIL: {len(mismatches)} chains mismatch, {len(untraced)} do not trace, "
              f"{len(problems)} problems")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {count} chains, {len(on_chain)} flops")


if __name__ == "__main__":
    main()
