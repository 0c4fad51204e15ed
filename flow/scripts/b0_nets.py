"""Finds the nets and loads of an A0 routed database that the B0 ECO connects to, by their logic function."""

import argparse
import gzip
import random
import re
import sys

import odb

WIDTH = 8192
SEED = 2024


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", found.group(1))
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def plain(name):
    return name.replace("\\", "")


class Simulation:
    """Bit-parallel simulation of the combinational logic, cut at registers, macros and ports."""

    def __init__(self, block, functions):
        self.block = block
        self.mask = (1 << WIDTH) - 1
        self.random = random.Random(SEED)
        self.functions = functions
        self.compiled = {}
        self.values = {}
        self.leaves = set()
        self.overrides = {}
        self.registers = {}
        for inst in block.getInsts():
            self.registers.setdefault(plain(inst.getName()).split("$")[0], inst)

    # Draws in which a bit is 1 with a probability of 1/8 (low) or 7/8 (high)
    def draw(self, high):
        first, second, third = (self.random.getrandbits(WIDTH) for _ in range(3))
        return first | second | third if high else first & second & third

    def driver_of(self, iterm):
        for other in iterm.getInst().getITerms():
            if other.isOutputSignal():
                return other
        return iterm

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def code(self, iterm):
        cell = re.sub(r"_ASAP7_75t_\w+$", "", iterm.getInst().getMaster().getName())
        key = (cell, iterm.getMTerm().getName())
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(key[1])
            if text is None or "IQ" in text:
                self.compiled[key] = None
            else:
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", text))
                self.compiled[key] = compile(text.strip(), cell, "eval")
        return self.compiled[key]

    def inputs(self, iterm):
        return [other for other in iterm.getInst().getITerms() if other.isInputSignal()]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getName() in self.values:
                stack.pop()
                continue
            iterm = self.driver(current)
            code = self.code(iterm) if iterm is not None else None
            if code is None:
                self.values[current.getName()] = self.random.getrandbits(WIDTH)
                self.leaves.add(current.getName())
                stack.pop()
                continue
            missing = [pin.getNet() for pin in self.inputs(iterm)
                       if self.key(pin) not in self.overrides
                       and pin.getNet() is not None and pin.getNet().getName() not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {}
            for pin in self.inputs(iterm):
                if self.key(pin) in self.overrides:
                    pins[pin.getMTerm().getName()] = self.overrides[self.key(pin)]
                else:
                    pins[pin.getMTerm().getName()] = self.values[pin.getNet().getName()] if pin.getNet() else 0
            pins.update(ONE=self.mask, ZERO=0)
            self.values[current.getName()] = eval(code, {}, pins) & self.mask
            stack.pop()
        return self.values[net.getName()]

    def key(self, iterm):
        return (iterm.getInst().getName(), iterm.getMTerm().getName())

    # Values of the logic are dropped, those of registers, ports and macros kept, so that the
    # next values read the netlist as the overrides change it.
    def forget(self):
        self.values = {name: value for name, value in self.values.items() if name in self.leaves}

    def outputs(self, inst):
        return [iterm for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None and self.code(iterm) is not None]

    # Whether any of the named nets lies in the fan-out of a net, up to the registers
    def reaches(self, net, names):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current.getName() in names:
                return True
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for iterm in current.getITerms():
                if iterm.isInputSignal():
                    stack.extend(output.getNet() for output in self.outputs(iterm.getInst()))
        return False

    def cone(self, net):
        seen = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current.getName() in seen:
                continue
            seen[current.getName()] = current
            iterm = self.driver(current)
            if iterm is None or self.code(iterm) is None:
                continue
            stack.extend(pin.getNet() for pin in self.inputs(iterm) if pin.getNet() is not None)
        return seen

    def output(self, name):
        inst = self.registers.get(name)
        if inst is None:
            sys.exit(f"FAIL register {name} is not in the database")
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm
        sys.exit(f"FAIL register {name} drives no net")

    def register(self, name):
        iterm = self.output(name)
        value = self.value(iterm.getNet())
        return ~value & self.mask if iterm.getMTerm().getName() == "QN" else value

    def preset(self, name, value):
        iterm = self.output(name)
        self.values[iterm.getNet().getName()] = ~value & self.mask if iterm.getMTerm().getName() == "QN" else value
        self.leaves.add(iterm.getNet().getName())

    def port(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"FAIL port {name} is not in the database")
        return self.value(bterm.getNet())


class Finder:
    def __init__(self, simulation, roots):
        self.simulation = simulation
        self.nets = {}
        for root in roots:
            self.nets.update(simulation.cone(root))
        self.found = {}
        self.cells = {}
        self.moves = {}
        self.failed = []

    # A spare gate never reads a port net, since every port must meet its input buffer first.
    def hits(self, reference):
        return [net for net in self.nets.values()
                if self.simulation.value(net) == reference and not net.getBTerms()]

    # A register output that no cone reaches comes in with the nets of its first two gates
    def add_fanout(self, register):
        nets = [self.simulation.output(register).getNet()]
        for _ in range(2):
            following = []
            for net in nets:
                self.nets.setdefault(net.getName(), net)
                for iterm in net.getITerms():
                    if iterm.isInputSignal() and self.simulation.code(self.simulation.driver_of(iterm)) is not None:
                        following.append(self.simulation.driver_of(iterm).getNet())
            nets = [net for net in following if net is not None]
        for net in nets:
            self.nets.setdefault(net.getName(), net)

    # The net that computes the function first: no other net of the same function lies in its fan-in cone.
    def first(self, role, reference, single=False):
        hits = self.hits(reference)
        names = {net.getName() for net in hits}
        firsts = [net for net in hits
                  if not any(other in names for other in self.simulation.cone(net) if other != net.getName())]
        if not firsts or (single and len(firsts) > 1):
            self.failed.append(f"no net for {role}")
            print(f"FAIL {role}: {len(firsts)} first nets among {len(hits)} of its function")
            return None
        self.found[role] = firsts[0].getName()
        print(f"{role}: {firsts[0].getName()} (first of {len(hits)} nets of its function)")
        return firsts[0]

    # Of the nets that compute the function, the one with the fewest loads, so that a new gate
    # adds to a lightly loaded wire. The write bit's first net, an INVx1 across 40 um, went from
    # 182 to 355 ps of slew at SS with two B0 loads on it (run b0_02_top).
    def lightest(self, role, reference):
        hits = self.hits(reference)
        if not hits:
            self.failed.append(f"no net for {role}")
            print(f"FAIL {role}: no net of its function")
            return None

        def loads(net):
            return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        best = min(hits, key=lambda net: (loads(net), net.getName()))
        self.found[role] = best.getName()
        print(f"{role}: {best.getName()} ({loads(best)} loads, the fewest of {len(hits)} nets of its function)")
        return best

    # Gate inputs on a register's output and its buffered or inverted copies, other than the
    # copies themselves and the inputs whose fan-out reaches the nets in keep. Each comes with
    # whether its net is inverted.
    def loads(self, register, keep):
        simulation = self.simulation
        value = simulation.register(register)
        inverse = ~value & simulation.mask
        found = []
        first = simulation.output(register).getNet()
        copies = {first.getName(): first}
        stack = [first]
        while stack:
            net = stack.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                outputs = simulation.outputs(iterm.getInst())
                if not outputs:
                    continue
                following = [output.getNet() for output in outputs
                             if simulation.value(output.getNet()) in (value, inverse)]
                if following:
                    for copy in following:
                        if copy.getName() not in copies:
                            copies[copy.getName()] = copy
                            stack.append(copy)
                    continue
                if any(simulation.reaches(output.getNet(), keep) for output in outputs):
                    continue
                found.append((iterm, simulation.value(net) == inverse))
        return found

    def anchor(self, what, net, reference):
        same = self.simulation.value(net) == reference
        print(f"{'PASS' if same else 'FAIL'} A0 {what} follows its RTL on {WIDTH} random inputs")
        if not same:
            self.failed.append(f"A0 {what}")


def bits(simulation, name, count, first=0):
    return [simulation.register(f"{name}[{first + index}]") for index in range(count)]


def at_most(a, b, mask):
    # a <= b for unsigned bit lists, least significant bit first
    result = mask
    for bit_a, bit_b in zip(a, b):
        result = ((~bit_a & bit_b) | (~(bit_a ^ bit_b) & result)) & mask
    return result


def quadrant(simulation, block):
    mask = simulation.mask
    simulation.preset("x_entry[15]", simulation.draw(high=True))
    entry = bits(simulation, "x_entry", 16)
    stamp = entry[:12]
    tick = bits(simulation, "x_data", 12, 36)
    polarity = simulation.register("x_data[21]")
    phase_match = simulation.register("x_match")
    low = bits(simulation, "x_low_limit", 13)
    high = bits(simulation, "x_high_limit", 13)
    burst = bits(simulation, "x_burst_limit", 13)
    enable = simulation.port("cfg_enable")

    # aff_quad_decide of A0 and B0
    wrapped = ~at_most(stamp, tick, mask) & mask

    def at_least(limit):
        reached = at_most(stamp, limit[:12], mask)
        return ((wrapped & (~limit[12] | reached)) | (~wrapped & ~limit[12] & reached)) & mask

    empty = (~entry[15] | at_least(tick[:11] + [~tick[11] & mask] * 2)) & mask
    same = ~(entry[14] ^ polarity) & mask
    transition = ~empty & ~same & mask
    match = transition & phase_match & at_least(low) & ~at_least(high) & mask
    in_burst = ~empty & same & ~at_least(burst) & mask
    high_bit, low_bit = entry[13], entry[12]
    select = (empty | ~same) & mask
    suppress = enable & (match | (in_burst & (high_bit | low_bit)))
    updated_high = (select & match & (high_bit | low_bit)) | (~select & high_bit)
    updated_low = (select & match & (~low_bit | high_bit)) | (~select & low_bit)

    roots = [block.findNet(name) for name in ("suppress", "transition", "updated_entry\\[13\\]",
                                              "updated_entry\\[12\\]")]
    if None in roots:
        sys.exit("FAIL the ports of u_decide are not among the nets")
    finder = Finder(simulation, roots)
    finder.anchor("suppress", roots[0], suppress)
    finder.anchor("transition", roots[1], transition)
    finder.anchor("updated[13]", roots[2], updated_high)
    finder.anchor("updated[12]", roots[3], updated_low)

    # Count field of the word written back, slot by slot
    slots = [simulation.register(f"x_slot[{slot}]") for slot in range(8)]
    words = {}
    for slot in range(8):
        for bit in (12, 13):
            index = 16 * slot + bit
            words[index] = (block.findNet(f"result_word\\[{index}\\]"), block.findNet(f"source_word\\[{index}\\]"))
    if any(None in nets for nets in words.values()):
        sys.exit("FAIL result_word and source_word of u_decide are not among the nets")

    def word_misses(high_value, low_value):
        misses = []
        for index, (result, source) in words.items():
            slot = slots[index // 16]
            updated_bit = high_value if index % 16 == 13 else low_value
            if simulation.value(result) != ((slot & updated_bit) | (~slot & simulation.value(source))) & mask:
                misses.append(f"result_word[{index}]")
        return misses

    misses = word_misses(updated_high, updated_low)
    print(f"{'FAIL' if misses else 'PASS'} A0 count field of result_word follows its RTL in {len(words) - len(misses)}"
          f" of {len(words)} bits on {WIDTH} random inputs")
    finder.failed.extend(misses)

    finder.first("suppress", suppress, single=True)
    finder.first("updated_high", updated_high, single=True)
    finder.first("updated_low", updated_low, single=True)
    finder.first("transition", transition)
    nonzero = (high_bit | low_bit) & mask
    burst_count = in_burst & nonzero
    finder.first("burst_count", burst_count)
    finder.first("count_nonzero", nonzero)
    finder.first("count_high", high_bit)
    finder.first("count_low", low_bit)
    if finder.failed:
        return finder

    # B0 feeds the entry's count c to the new-entry logic as c & (t | b), which clears the
    # count on a repeat after the burst window and leaves the A0 update as it is otherwise.
    # The other nets that the new gates read must keep the ungated count.
    ungated = ["transition", "burst_count", "count_nonzero", "suppress"]
    keep = {finder.found[role] for role in ungated}
    plans = [(role, bit, finder.loads(register, keep))
             for role, register, bit in (("count_high", "x_entry[13]", high_bit), ("count_low", "x_entry[12]", low_bit))]
    moved = []
    for role, bit, loads in plans:
        gated = bit & (transition | burst_count) & mask
        moved.extend(loads)
        for iterm, inverted in loads:
            simulation.overrides[simulation.key(iterm)] = ~gated & mask if inverted else gated
            name = f"{role}_n" if inverted else role
            finder.moves.setdefault(name, []).append((iterm.getInst().getName(), iterm.getMTerm().getName()))
            print(f"{name}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} (on {iterm.getNet().getName()})"
                  f" takes the gated count")

    # A moved load inside the cone of one of those nets would close a loop through the new
    # gates. The simulation below cannot see that, because such a loop settles on the same values.
    feeding = set()
    for role in ungated:
        feeding.update(simulation.cone(block.findNet(finder.found[role])))
    looped = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
              for iterm, _ in moved if any(output.getNet().getName() in feeding
                                           for output in simulation.outputs(iterm.getInst()))]
    print(f"{'FAIL' if looped else 'PASS'} B0 {len(moved) - len(looped)} of {len(moved)} moved loads lie outside"
          f" the cones of {', '.join(ungated)}")
    finder.failed.extend(f"loop through {name}" for name in looped)

    # The A0 netlist with those loads moved, against the patched RTL. The new suppress is
    # s & ((nz & t) | c[1]) from the A0 suppress s and the nonzero count nz, as the ECO builds it.
    simulation.forget()
    new_high = (select & match & nonzero) | (~select & in_burst & high_bit)
    new_low = (select & match & (~low_bit | high_bit)) | (~select & in_burst & low_bit)
    new_suppress = enable & ((match & nonzero) | (in_burst & high_bit))
    net = {role: block.findNet(finder.found[role]) for role in ("suppress", "count_nonzero", "count_high")}
    built_suppress = (simulation.value(net["suppress"]) & ((simulation.value(net["count_nonzero"])
                      & simulation.value(roots[1])) | simulation.value(net["count_high"])))
    checks = [("updated[13] takes the B0 rule", simulation.value(roots[2]), new_high),
              ("updated[12] takes the B0 rule", simulation.value(roots[3]), new_low),
              ("suppress from the A0 nets takes the B0 rule", built_suppress, new_suppress)]
    for what, value, reference in checks:
        print(f"{'PASS' if value == reference else 'FAIL'} B0 {what} on {WIDTH} random inputs")
        if value != reference:
            finder.failed.append(f"B0 {what}")
    misses = word_misses(new_high, new_low)
    print(f"{'FAIL' if misses else 'PASS'} B0 count field of result_word takes the B0 rule in"
          f" {len(words) - len(misses)} of {len(words)} bits on {WIDTH} random inputs")
    finder.failed.extend(misses)
    return finder


def top(simulation, block):
    mask = simulation.mask
    # Most draws fall in the register space near STATUS
    for index in range(2, 16):
        simulation.preset(f"u_registers/request_address[{index}]", simulation.draw(high=index == 3))

    address = {index: simulation.register(f"u_registers/request_address[{index}]") for index in range(2, 16)}
    write = simulation.register("u_registers/memory_write")
    strobe = simulation.register("u_registers/memory_write_strobe[0]")
    data = simulation.register("u_registers/memory_write_data[1]")
    pulse = simulation.register("u_registers/count_pulse[18]")
    state = [simulation.register(f"u_registers/state[{index}]") for index in range(4)]
    scan_mode = simulation.port("scan_mode")
    reset_port = simulation.port("rst_n")
    leaf = simulation.register("g_leaf[13].u_leaf/stage")
    reset = ((scan_mode & ~reset_port) | (~scan_mode & leaf)) & mask

    register_space = mask
    for index in range(8, 16):
        register_space &= ~address[index]
    upper_index = ~address[4] & ~address[5] & ~address[6] & ~address[7] & mask
    status_index = upper_index & address[3] & ~address[2] & mask

    gate = simulation.registers.get("u_registers/u_config_gate/u_icg")
    ack = simulation.registers.get("u_registers/ack_data[1]")
    if gate is None or ack is None:
        sys.exit("FAIL the configuration clock gate or ack_data[1] is not in the database")
    enable_net = gate.findITerm("ENA").getNet()
    data_net = ack.findITerm("D").getNet()
    finder = Finder(simulation, [enable_net, data_net])

    # EXECUTE is the state bit that opens the configuration clock gate (config_write | reset)
    # with a register write.
    execute = [index for index, bit in enumerate(state)
               if simulation.value(enable_net) == ((bit & write & register_space) | reset) & mask]
    if len(execute) != 1:
        sys.exit(f"FAIL {len(execute)} state bits open the configuration clock gate as EXECUTE does")
    execute_index = execute[0]
    execute = state[execute_index]
    print("PASS A0 configuration clock gate follows its RTL with one state bit as EXECUTE")

    # Synthesis may fold EXECUTE, the register space and the write bit into one gate, as it
    # does for config_write, so that EXECUTE in the register space is no net of its own. The
    # ECO builds it from the state bit and the register space decode, and reads the write bit
    # behind its first inverter.
    for register in ("u_registers/memory_write_strobe[0]", "u_registers/memory_write_data[1]",
                     "u_registers/count_pulse[18]", "u_registers/state[1]", "u_registers/memory_write"):
        finder.add_fanout(register)
    finder.first("reset", reset)
    finder.first("execute_low", ~execute & mask)
    finder.first("register_space_low", ~register_space & mask)
    finder.first("upper_index_zero", upper_index)
    finder.first("address_3", address[3])
    finder.first("address_2_low", ~address[2] & mask)
    finder.first("strobe_0_low", ~strobe & mask)
    finder.first("data_1", data)
    finder.lightest("write_low_copy", ~write & mask)
    finder.first("pulse_low", ~pulse & mask)
    finder.first("state_1", state[1])
    finder.found["ack_data"] = data_net.getName()
    finder.cells["ack_data"] = ack.getName()
    print(f"ack_data: {data_net.getName()} (at the D pin of {ack.getName()})")
    if finder.failed:
        return finder

    # The nets above are found over every code of the state register, the unreachable ones
    # too, since equivalence compares those as well. The RTL holds one state at a time, so
    # the checks below draw again with the state register one-hot, EXECUTE in half the draws,
    # and with most strobes and data bits set, so that clearing writes are not rare.
    simulation.forget()
    simulation.preset("u_registers/memory_write_strobe[0]", simulation.draw(high=True))
    simulation.preset("u_registers/memory_write_data[1]", simulation.draw(high=True))
    strobe = simulation.register("u_registers/memory_write_strobe[0]")
    data = simulation.register("u_registers/memory_write_data[1]")
    execute = simulation.random.getrandbits(WIDTH)
    second, third = simulation.random.getrandbits(WIDTH), simulation.random.getrandbits(WIDTH)
    codes = [~second, second & ~third, second & third]
    others = [index for index in range(4) if index != execute_index]
    simulation.preset(f"u_registers/state[{execute_index}]", execute)
    for index, code in zip(others, codes):
        simulation.preset(f"u_registers/state[{index}]", ~execute & code & mask)

    # A0 answers 0 in bit 1 of a STATUS read
    status_read = ~reset & execute & register_space & status_index & ~write & mask
    ack_next = simulation.value(data_net)
    same = (ack_next & status_read) == 0
    print(f"{'PASS' if same else 'FAIL'} A0 ack_data[1] takes 0 on a STATUS read in {bin(status_read).count('1')}"
          f" of {WIDTH} random inputs")
    if not same:
        finder.failed.append("A0 ack_data[1] on a STATUS read")

    # The new bit and its read as top_b0_eco.tcl builds them from the A0 nets, against the
    # patched RTL. The spare flop's output is a draw of its own.
    lock = simulation.random.getrandbits(WIDTH)
    net = {role: simulation.value(block.findNet(name)) for role, name in finder.found.items()}
    status_access = (~(net["execute_low"] | net["register_space_low"]) & net["upper_index_zero"]
                     & net["address_3"] & net["address_2_low"])
    lock_kept = ~net["reset"] & lock
    write_copy = ~net["write_low_copy"]
    built_ack = net["ack_data"] | (status_access & lock_kept & ~net["state_1"] & ~write_copy)
    clear_data = ~net["strobe_0_low"] & write_copy & net["data_1"]
    built_lock = (~net["reset"] & ~net["pulse_low"]) | (lock_kept & ~(status_access & clear_data))
    clear = execute & write & register_space & status_index & strobe & data
    checks = [("lock_lost next state", built_lock, ~reset & (pulse | (lock & ~clear))),
              ("ack_data[1] next state", built_ack, (status_read & lock) | (~status_read & ack_next))]
    for what, value, reference in checks:
        same = ((value ^ reference) & mask) == 0
        print(f"{'PASS' if same else 'FAIL'} B0 {what} follows the patched RTL on {WIDTH} random inputs")
        if not same:
            finder.failed.append(f"B0 {what}")

    # Draws that reach the new logic, so that the checks above cannot pass on none
    for what, cases in (("set lock_lost reads", status_read & lock), ("clearing writes of a set lock_lost",
                                                                      ~reset & ~pulse & lock & clear & mask)):
        count = bin(cases).count("1")
        print(f"{'PASS' if count else 'FAIL'} {count} of the draws are {what}")
        if not count:
            finder.failed.append(f"no draw of {what}")
    return finder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["quad", "top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    simulation = Simulation(block, liberty_functions(arguments.liberty))
    finder = (quadrant if arguments.level == "quad" else top)(simulation, block)
    if finder.failed:
        sys.exit(f"FAIL {', '.join(finder.failed)}")
    with open(arguments.out, "w") as stream:
        stream.write(f"# Generated by b0_nets.py from {arguments.odb}\n")
        for role, name in finder.found.items():
            stream.write(f"set b0_net({role}) {{{name}}}\n")
        for role, name in finder.cells.items():
            stream.write(f"set b0_cell({role}) {{{name}}}\n")
        for role, loads in finder.moves.items():
            stream.write(f"set b0_loads({role}) {{}}\n")
            for inst, pin in loads:
                stream.write(f"lappend b0_loads({role}) {{{{{inst}}} {pin}}}\n")
    moved = sum(len(loads) for loads in finder.moves.values())
    print(f"PASS {len(finder.found)} nets and {moved} loads to move found")


if __name__ == "__main__":
    main()
