"""Gate list of the ring overwrite patch, built on the start's own nets.

usage: patch_gates.py NETLIST SYNTH_LOG GATES REPORT

Synthesis numbers the top's nets afresh, so the patch finds the nets that it
taps by their function: the start's netlist is simulated with biased random
values on every register, port and macro output, and a net is taken when its
values equal those of the wanted function, in either polarity. Whatever the
netlist lacks is built from register outputs. The patched next states are
then simulated against the RTL change before the list is written, and
signoff's equiv proves the result on the layout.
"""

import glob
import itertools
import gzip
import os
import re
import sys

import numpy as np

WORDS = 64
SEED = 20261222
LIBRARY_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")


def read_functions():
    functions = {}
    for path in sorted(glob.glob(LIBRARY_DIR + "/asap7sc7p5t_*_SS_nldm_*.lib*")):
        if "SRAM" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for number, match in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*output\s*;(.*?)function\s*:\s*"([^"]*)"',
                                   body, re.S):
                outputs[pin.group(1)] = pin.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[match.group(1)] = outputs
    return functions


def evaluate(expression, inputs, words):
    result = eval(expression, {}, inputs)
    if isinstance(result, int):
        return np.zeros(words, np.uint64) if result == 0 else ~np.zeros(words, np.uint64)
    return result


class Netlist:
    def __init__(self, path, functions):
        with open(path) as file:
            text = file.read()
        body = text[text.find(");") + 2:]
        self.functions = functions
        self.cells = []
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "inout", "module", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", connections)}
            self.cells.append((master, name, pins))
        self.inputs = []
        for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+);", body, re.M):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                self.inputs += ["%s[%d]" % (match.group(4), bit) for bit in range(low, high + 1)]
            else:
                self.inputs.append(match.group(4))
        if not self.cells or not self.inputs:
            raise SystemExit("patch_gates: %s has no cells or no inputs" % path)

        self.registers = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in self.cells:
            outputs = functions.get(master, {})
            if master.startswith(SEQUENTIAL):
                register = name.lstrip("\\").split("$")[0]
                self.registers.setdefault(register, []).append((master, name, pins))
            for pin, net in pins.items():
                if pin in outputs or pin in ("Q", "QN", "GCLK"):
                    self.driver[net] = (master, name, pins)
                else:
                    self.loads.setdefault(net, []).append((master, name, pin))

    def simulate(self, scenarios):
        """Random values, with each scenario's nets held in its own share of the words."""
        generator = np.random.default_rng(SEED)
        bias = generator.choice([0.5, 0.5, 0.1, 0.9, 0.03, 0.97], size=64 * WORDS)
        share = WORDS // (len(scenarios) + 1)
        held = {}
        for number, scenario in enumerate(scenarios):
            for net, value in scenario.items():
                held.setdefault(net, []).append((slice((number + 1) * share, (number + 2) * share), value))

        def random_values(net=None):
            bits = (generator.random(64 * WORDS) < bias).astype(np.uint8)
            values = np.packbits(bits, bitorder="little").view(np.uint64).copy()
            for words, value in held.get(net, []):
                values[words] = ~np.uint64(0) if value else np.uint64(0)
            return values

        self.random_values = random_values
        self.values = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": ~np.zeros(WORDS, np.uint64)}
        for net in self.inputs:
            self.values[net] = random_values(net)
        combinational = {}
        for master, name, pins in self.cells:
            outputs = self.functions.get(master)
            if master.startswith(SEQUENTIAL) or not outputs:
                for pin in ("Q", "QN", "GCLK"):
                    if pin in pins:
                        self.values[pins[pin]] = random_values(pins[pin])
                continue
            for pin in outputs:
                if pin in pins:
                    combinational[pins[pin]] = (master, pins, outputs)
        unknown = set(held) - set(self.values)
        if unknown:
            raise SystemExit("patch_gates: scenario nets that no register or port drives: %s" % sorted(unknown)[:5])
        # macro outputs and undriven nets
        for master, pins, outputs in combinational.values():
            for pin, net in pins.items():
                if pin not in outputs and net not in combinational and net not in self.values:
                    self.values[net] = random_values(net)
        sys.setrecursionlimit(200000)

        def value(net):
            if net in self.values:
                return self.values[net]
            master, pins, outputs = combinational[net]
            inputs = {pin: value(other) for pin, other in pins.items() if pin not in outputs}
            for pin, expression in outputs.items():
                if pin in pins:
                    self.values[pins[pin]] = evaluate(expression, inputs, WORDS)
            return self.values[net]

        for net in list(combinational):
            value(net)
        self.combinational = combinational
        self.index = {}
        for net, values in self.values.items():
            if net.startswith("1'b"):
                continue
            self.index.setdefault(values.tobytes(), []).append(net)

    def register(self, name):
        cells = self.registers.get(name, [])
        if len(cells) != 1:
            raise SystemExit("patch_gates: no single register %s" % name)
        return cells[0]

    def resimulate(self, forced):
        """Values of every net with some nets forced, for cones that are compared under a substitution."""
        values = dict(self.values)
        values.update(forced)
        cache = {}

        def value(net):
            if net in forced:
                return forced[net]
            if net in cache:
                return cache[net]
            if net not in self.combinational:
                return values[net]
            master, pins, outputs = self.combinational[net]
            inputs = {pin: value(other) for pin, other in pins.items() if pin not in outputs}
            for pin, expression in outputs.items():
                if pin in pins:
                    cache[pins[pin]] = evaluate(expression, inputs, WORDS)
            return cache[net]

        return value


class Signal:
    """A net and whether it carries the wanted value inverted."""

    def __init__(self, net, inverted, values):
        self.net = net
        self.inverted = inverted
        self.values = values

    def true(self):
        return ~self.values if self.inverted else self.values


class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.gates = []
        self.lines = []
        self.found = []
        self.built = []
        self.carries = {}
        self.chains = {}

    def reg(self, name):
        master, cell, pins = self.netlist.register(name)
        net = pins["QN"]
        return Signal(net, True, self.netlist.values[net])

    def find(self, label, values):
        """An existing net with these values in either polarity, preferring a driver that is not a buffer."""
        if not values.any() or not (~values).any():
            raise SystemExit("patch_gates: the simulation never toggles %s" % label)
        for inverted, wanted in ((False, values), (True, ~values)):
            nets = self.netlist.index.get(wanted.tobytes(), [])
            nets = [net for net in nets if net in self.netlist.driver]
            if nets:
                nets.sort(key=lambda net: (self.netlist.driver[net][0].startswith("BUF"), net))
                self.found.append((label, nets[0], inverted))
                return Signal(nets[0], inverted, wanted)
        return None

    def gate(self, name, master, **pins):
        outputs = self.netlist.functions[master + "_ASAP7_75t_L"]
        inputs = {pin: signal.values for pin, signal in pins.items()}
        values = evaluate(outputs["Y"], inputs, WORDS)
        net = "eco_%s_y" % name
        self.gates.append(name)
        self.lines.append(" ".join(["gate", name, master] + ["%s %s" % (pin, signal.net) for pin, signal in pins.items()]))
        self.built.append(name)
        return Signal(net, False, values)

    def gate_at_d(self, register, name, master, old_pin="A", **pins):
        """A gate between the register's D pin and its old driver."""
        master_name, cell, register_pins = self.netlist.register(register)
        old = register_pins["D"]
        pins[old_pin] = Signal(old, False, self.netlist.values[old])
        signal = self.gate(name, master, **pins)
        self.lines[-1] = "at_d %s %s" % (register, self.lines[-1])
        return signal

    def positive(self, name, signal):
        if not signal.inverted:
            return signal
        return self.gate(name, "INVx1", A=Signal(signal.net, False, signal.values))

    def negative(self, name, signal):
        if signal.inverted:
            return Signal(signal.net, False, signal.values)
        return self.gate(name, "INVx1", A=signal)


def adder(occupancy, count):
    """Sum bits and carries of occupancy[7:0] + count, least significant first."""
    sums = []
    carries = []
    carry = np.zeros(WORDS, np.uint64)
    for a, b in zip(occupancy, count):
        sums.append(a ^ b ^ carry)
        carry = (a & b) | (a & carry) | (b & carry)
        carries.append(carry)
    return sums, carries


def fsm_bit(synth_log, register, code):
    with open(synth_log) as file:
        text = file.read()
    start = text.find("Recoding FSM `$fsm$\\%s$" % register)
    if start < 0:
        raise SystemExit("patch_gates: no FSM table of %s in %s" % (register, synth_log))
    for line in text[start:].split("\n")[2:]:
        match = re.match(r"^\s+([01]+) -> ([-1]+)$", line)
        if not match:
            break
        if match.group(1) == code:
            onehot = match.group(2)
            return len(onehot) - 1 - onehot.find("1")
    raise SystemExit("patch_gates: state %s of %s not in its FSM table" % (code, register))


def bank_terms(patch, bank):
    """Terms whose OR is sum[7:0] != 0 for one bank, as single signals or pairs to AND."""
    a = [patch.reg("u_cycle_table.g_ring[%d].occupancy[%d]" % (bank, bit)) for bit in range(9)]
    c = [patch.reg("record_count[%d]" % (bank * 8 + bit)) for bit in range(8)]
    sums, carries = adder([signal.true() for signal in a[:8]], [signal.true() for signal in c])
    propagate = [x.true() ^ y.true() for x, y in zip(a[:8], c)]
    generate = [x.true() & y.true() for x, y in zip(a[:8], c)]
    label = "b%d" % bank
    terms = []

    for bit in range(8):
        found = patch.find("%s_s%d" % (label, bit), sums[bit])
        if found:
            terms.append([found])
            continue
        # the sum bit as two nets to AND: (a or c carry) and not (a and c carry)
        carry_in = carries[bit - 1] if bit > 0 else np.zeros(WORDS, np.uint64)
        either = patch.find("%s_e%d" % (label, bit), propagate[bit] | carry_in) if bit > 0 else \
            patch.find("%s_o0" % label, propagate[0] | generate[0])
        neither = patch.find("%s_n%d" % (label, bit), ~(propagate[bit] & carry_in)) if bit > 0 else \
            patch.find("%s_ng0" % label, ~generate[0])
        if bit == 7 and either and not either.inverted and not (neither and not neither.inverted):
            neither = bank_chain(patch, bank, a, c, generate, propagate, carries)
        if either and neither and not either.inverted and not neither.inverted:
            terms.append([either, neither])
            continue
        # otherwise propagate xor carry from whatever the netlist has
        if bit == 0:
            terms.append([patch.gate("%s_s0" % label, "XOR2x1", A=a[0], B=c[0])])
            continue
        carry = bank_carry(patch, bank, bit - 1, a, c, generate, propagate, carries)
        half = patch.find("%s_p%d" % (label, bit), propagate[bit])
        if half is None:
            half = patch.gate("%s_p%d" % (label, bit), "XOR2x1", A=a[bit], B=c[bit])
        # xor of the nets: an odd number of inversions gives the sum inverted
        master = "XNOR2x1" if carry.inverted != half.inverted else "XOR2x1"
        signal = patch.gate("%s_s%d" % (label, bit), master, A=Signal(carry.net, False, carry.values),
                            B=Signal(half.net, False, half.values))
        signal.values = sums[bit]
        terms.append([signal])
    return terms


def bank_chain(patch, bank, a, c, generate, propagate, carries):
    """Not (propagate 7 and carry 6), once for each bank: the sum's bit 7 and its saturation share it."""
    if bank in patch.chains:
        return patch.chains[bank]
    label = "b%d" % bank
    wanted = ~(propagate[7] & carries[6])
    chain = patch.find("%s_n7" % label, wanted)
    half = patch.find("%s_p7" % label, propagate[7])
    carry = patch.find("b%d_c6" % bank, carries[6]) if (bank, 6) not in patch.carries else patch.carries[(bank, 6)]
    not_generate = patch.find("%s_ng6" % label, ~generate[6])
    not_chain = patch.find("%s_np6" % label, ~(propagate[6] & carries[5]))
    if chain is not None:
        chain = patch.positive("%s_n7" % label, chain)
    elif carry is None and half is not None and half.inverted and not_generate and not not_generate.inverted \
            and not_chain and not not_chain.inverted:
        # not carry 6 is not generate 6 and not (propagate 6 and carry 5)
        chain = patch.gate("%s_n7" % label, "AO21x1", A1=not_generate, A2=not_chain,
                           B=Signal(half.net, False, half.values))
    else:
        carry = bank_carry(patch, bank, 6, a, c, generate, propagate, carries)
        half = patch.find("%s_p7" % label, propagate[7])
        if half is None:
            half = patch.gate("%s_p7_n" % label, "XNOR2x1", A=a[7], B=c[7])
            half = Signal(half.net, True, half.values)
        if carry.inverted and half.inverted:
            chain = patch.gate("%s_n7" % label, "OR2x2", A=Signal(carry.net, False, carry.values),
                               B=Signal(half.net, False, half.values))
        elif not carry.inverted and not half.inverted:
            chain = patch.gate("%s_n7" % label, "NAND2x1", A=carry, B=half)
        else:
            carry_n = Signal(carry.net, False, carry.values) if carry.inverted else \
                patch.gate("%s_c6_n" % label, "INVx1", A=carry)
            half_n = Signal(half.net, False, half.values) if half.inverted else \
                patch.gate("%s_p7_n" % label, "INVx1", A=half)
            chain = patch.gate("%s_n7" % label, "OR2x2", A=carry_n, B=half_n)
    patch.chains[bank] = chain
    return chain


def bank_carry(patch, bank, bit, a, c, generate, propagate, carries):
    """The carry out of one bit, found or built once for each bank."""
    if (bank, bit) not in patch.carries:
        carry = patch.find("b%d_c%d" % (bank, bit), carries[bit])
        if carry is None:
            carry = carry_signal(patch, bank, bit, a, c, generate, propagate, carries)
        patch.carries[(bank, bit)] = carry
    return patch.carries[(bank, bit)]


def carry_signal(patch, bank, bit, a, c, generate, propagate, carries):
    """Carry out of one bit: not (not g and not (p and carry in)), from found nets where possible."""
    label = "b%d" % bank
    if bit == 0:
        return patch.gate("%s_c0" % label, "NOR2x1", A=a[0], B=c[0])
    not_generate = patch.find("%s_ng%d" % (label, bit), ~generate[bit])
    not_chain = patch.find("%s_np%d" % (label, bit), ~(propagate[bit] & carries[bit - 1]))
    if not_generate and not_chain and not not_generate.inverted and not not_chain.inverted:
        signal = patch.gate("%s_nc%d" % (label, bit), "AND2x2", A=not_generate, B=not_chain)
        return Signal(signal.net, True, ~carries[bit])
    carry_in = patch.find("%s_c%d" % (label, bit - 1), carries[bit - 1])
    if carry_in is None:
        carry_in = carry_signal(patch, bank, bit - 1, a, c, generate, propagate, carries)
    # majority is self-dual: inverted inputs give the carry inverted
    inputs = [a[bit], c[bit], carry_in]
    flips = sum(1 for signal in inputs if signal.inverted)
    if flips in (0, 3):
        signal = patch.gate("%s_c%d" % (label, bit), "MAJx2", A=Signal(a[bit].net, False, a[bit].values),
                            B=Signal(c[bit].net, False, c[bit].values), C=Signal(carry_in.net, False, carry_in.values))
        return Signal(signal.net, flips == 3, carries[bit] if flips == 0 else ~carries[bit])
    positive = [patch.positive("%s_c%d_%d" % (label, bit, number), signal) for number, signal in enumerate(inputs)]
    signal = patch.gate("%s_c%d" % (label, bit), "MAJx2", A=positive[0], B=positive[1], C=positive[2])
    return signal


def zero_signal(patch, label, terms):
    """One signal that is high exactly when every term is low, in few cells.

    The single terms are ORed first (OR2 to OR5). The pairs are then folded
    in bit order, so that the latest bits, at the top of the carry chain,
    enter the last gate: AO22, AO21 or AO221 on the way, and AOI221, AOI22,
    AOI21 or NAND2 at the end. Each new cell adds a routed net, which the
    change's target on rerouted nets counts, so three cells serve a bank
    where four did before.
    """
    pairs = [term for term in terms if len(term) == 2]
    singles = []
    for term in terms:
        if len(term) == 1:
            singles.append(term[0] if not term[0].inverted else patch.positive("%s_t%d" % (label, len(singles)), term[0]))
    cells = []

    def gate(master, **pins):
        signal = patch.gate("%s_z%d" % (label, len(cells)), master, **pins)
        cells.append(signal)
        return signal

    or_masters = {2: "OR2x2", 3: "OR3x1", 4: "OR4x1", 5: "OR5x1"}
    nor_masters = {1: "INVx1", 2: "NOR2x1", 3: "NOR3x1"}
    if not pairs:
        while len(singles) > 3:
            size = min(5, len(singles) - 2)
            singles = [gate(or_masters[size], **dict(zip("ABCDE", singles[:size])))] + singles[size:]
        return gate(nor_masters[len(singles)], **dict(zip("ABC", singles)))
    while len(singles) > 1:
        size = min(5, len(singles))
        singles = [gate(or_masters[size], **dict(zip("ABCDE", singles[:size])))] + singles[size:]
    rest = singles[0] if singles else None
    while len(pairs) > 2:
        if rest is None:
            first, second = pairs.pop(0), pairs.pop(0)
            rest = gate("AO22x1", A1=first[0], A2=first[1], B1=second[0], B2=second[1])
        elif len(pairs) >= 4:
            first, second = pairs.pop(0), pairs.pop(0)
            rest = gate("AO221x1", A1=first[0], A2=first[1], B1=second[0], B2=second[1], C=rest)
        else:
            first = pairs.pop(0)
            rest = gate("AO21x1", A1=first[0], A2=first[1], B=rest)
    if len(pairs) == 2:
        first, second = pairs
        if rest is None:
            return gate("AOI22x1", A1=first[0], A2=first[1], B1=second[0], B2=second[1])
        return gate("AOI221x1", A1=first[0], A2=first[1], B1=second[0], B2=second[1], C=rest)
    if rest is None:
        return gate("NAND2x1", A=pairs[0][0], B=pairs[0][1])
    return gate("AOI21x1", A1=pairs[0][0], A2=pairs[0][1], B=rest)


def scenarios(netlist, synth_log):
    """Register and port values under which the rare strobes of the patch toggle."""
    def named(pairs):
        held = {}
        for name, value in pairs:
            held[netlist.register(name)[2]["QN"]] = not value
        return held

    handshake = "u_registers.u_host_handshake."
    start = [(handshake + "seen_low", 1), (handshake + "request_seen", 1), (handshake + "active", 0),
             ("host_acknowledge", 0)]
    result = []
    for write in (0, 1):
        for index in (3, 4):
            result.append(named(start + [("host_write", write)] +
                                [("host_index[%d]" % bit, (index >> bit) & 1) for bit in range(5)]))
    result.append(named(start))

    capture = "u_tap.state[%d]" % fsm_bit(synth_log, "u_tap.state", "0011")
    result.append(named([(capture, 1)] + [("u_tap.instruction[%d]" % bit, bit == 0) for bit in range(4)]))

    transfer = {"ahb_hsel": 1, "ahb_hready": 1, "ahb_htrans[1]": 1, "ahb_hsize[0]": 0, "ahb_hsize[1]": 1,
                "ahb_hsize[2]": 0, "ahb_hwrite": 0, "hresetn": 1}
    for bit in range(12):
        transfer["ahb_haddr[%d]" % bit] = 0
    result.append(dict(transfer))
    idle = named([("u_ahb_slave.state[%d]" % fsm_bit(synth_log, "u_ahb_slave.state", code), code == "000")
                  for code in ("000", "001", "010", "011", "100")])
    idle.update(transfer)
    result.append(idle)
    result.append(dict(idle, hresetn=0))
    return result


def main():
    netlist_path, synth_log, gates_path, report_path = sys.argv[1:5]
    netlist = Netlist(netlist_path, read_functions())
    netlist.simulate(scenarios(netlist, synth_log))
    patch = Patch(netlist)
    values = netlist.values

    # sequencer states: EMPTY clears the rings, UPDATE subtracts a reverse
    state = [patch.reg("u_sequencer.state[%d]" % bit) for bit in range(4)]

    def state_is(code):
        result = ~np.zeros(WORDS, np.uint64)
        for bit in range(4):
            result &= state[bit].true() if (code >> bit) & 1 else ~state[bit].true()
        return result

    record_valid = patch.reg("record_valid")
    update = state_is(6)
    empty = state_is(12)

    # per bank: not (overwrite), from the start's saturation and sum nets
    nones = []
    bank_overwrites = []
    for bank in range(16):
        label = "b%d" % bank
        a = [patch.reg("u_cycle_table.g_ring[%d].occupancy[%d]" % (bank, bit)).true() for bit in range(9)]
        c = [patch.reg("record_count[%d]" % (bank * 8 + bit)).true() for bit in range(8)]
        sums, carries = adder(a[:8], c)
        # the reference is the RTL's own compare of the 10-bit sum with 256
        wide, wide_carries = adder(a + [np.zeros(WORDS, np.uint64)], c + [np.zeros(WORDS, np.uint64)] * 2)
        low_byte = np.zeros(WORDS, np.uint64)
        for bit in range(8):
            low_byte |= wide[bit]
        bank_overwrites.append(wide[9] | (wide[8] & low_byte))

        terms = bank_terms(patch, bank)

        # Not saturated, from nets of the adder alone. The synthesised
        # saturation nets also hold the reverse update's decode, which
        # reaches them late: taken as they are, the compare missed setup at
        # SS by 34 ps once routed. Not saturated is not occupancy[8], not
        # generate 7 and not (propagate 7 and carry 6).
        registers = [patch.reg("u_cycle_table.g_ring[%d].occupancy[%d]" % (bank, bit)) for bit in range(9)]
        counts = [patch.reg("record_count[%d]" % (bank * 8 + bit)) for bit in range(8)]
        generate = [x & y for x, y in zip(a[:8], c)]
        propagate = [x ^ y for x, y in zip(a[:8], c)]
        # No overwrite is the majority of not occupancy[8], not carry 7 and
        # "low byte zero": with occupancy[8] set, a carry out of the low byte
        # makes a sum of 512 or more, whose low byte is zero.
        chain = bank_chain(patch, bank, registers, counts, generate, propagate, carries)
        not_carry = patch.gate("%s_c7_n" % label, "OA21x2", A1=Signal(registers[7].net, False, registers[7].values),
                               A2=Signal(counts[7].net, False, counts[7].values), B=chain)
        not_top = Signal(registers[8].net, False, registers[8].values)
        zero = zero_signal(patch, label, terms)
        nones.append(patch.gate("%s_none" % label, "MAJx2", A=not_top, B=not_carry, C=zero))
    # Each bank's compare is checked on its own too: behind the AND of
    # sixteen banks a wrong gate in one bank shows only where every other
    # bank happens not to overwrite, which random values almost never give
    # (an OR5 of one bank's sum bits taken as an AND5 passed the check of
    # ring_overwrite alone).
    bank_checks = [("bank %d compare" % bank, nones[bank].values, ~bank_overwrites[bank]) for bank in range(16)]

    # no bank overwrites
    quads = []
    for group in range(4):
        part = nones[group * 4:group * 4 + 4]
        quads.append(patch.gate("none_%d" % group, "AND4x1", A=part[0], B=part[1], C=part[2], D=part[3]))
    none_all = patch.gate("none_all", "AND4x1", A=quads[0], B=quads[1], C=quads[2], D=quads[3])

    # ring_overwrite: a record cycle outside EMPTY and UPDATE
    cycle_end = patch.find("cycle_end", record_valid.true() & ~update & ~empty)
    if cycle_end is not None and cycle_end.inverted:
        overwrite = patch.gate("ring_overwrite", "NOR2x1", A=Signal(cycle_end.net, False, cycle_end.values), B=none_all)
    else:
        recording = patch.find("recording", record_valid.true() & ~update)
        if recording is None:
            raise SystemExit("patch_gates: no record_valid outside UPDATE")
        empty_found = patch.find("empty", empty)
        if empty_found is None:
            high = patch.gate("empty_high", "NOR2x1", A=state[3], B=state[2])
            empty_found = patch.gate("empty", "AND3x1", A=high, B=state[1], C=state[0])
        empty_found = patch.positive("empty_p", empty_found)
        if recording.inverted:
            overwrite = patch.gate("ring_overwrite", "NOR3x1", A=Signal(recording.net, False, recording.values),
                                   B=empty_found, C=none_all)
        else:
            # With the recording net in its true polarity, "outside EMPTY
            # and no bank clear" is a NOR2, and the STATUS bit's gate below
            # takes the recording net itself: no inverter for it.
            quiet = patch.gate("quiet", "NOR2x1", A=empty_found, B=none_all)
            overwrite = Signal(None, False, recording.true() & quiet.values)
            overwrite.parts = (recording, quiet)
    expected = record_valid.true() & ~update & ~empty
    any_overwrite = np.zeros(WORDS, np.uint64)
    for value in bank_overwrites:
        any_overwrite |= value
    expected &= any_overwrite
    checks = bank_checks + [("ring_overwrite", overwrite.values, expected)]

    # new registers: STATUS bit 8 and IRQ_ENABLE bit 8, beside bit 7
    sticky_values = netlist.random_values()
    enable_values = netlist.random_values()
    patch.lines.append("flop u_registers.status_sticky[8] u_registers.status_sticky[7] eco_status_8_qn")
    patch.lines.append("flop u_registers.irq_enable[8] u_registers.irq_enable[7] eco_enable_8_qn")
    sticky_n = Signal("eco_status_8_qn", False, ~sticky_values)
    enable_n = Signal("eco_enable_8_qn", False, ~enable_values)

    # register port strobes
    hs = "u_registers.u_host_handshake."
    start = patch.reg(hs + "seen_low").true() & patch.reg(hs + "request_seen").true() & \
        ~patch.reg(hs + "active").true() & ~patch.reg("host_acknowledge").true()
    write = patch.reg("host_write").true()
    index = [patch.reg("host_index[%d]" % bit).true() for bit in range(5)]

    def index_is(number):
        result = ~np.zeros(WORDS, np.uint64)
        for bit in range(5):
            result &= index[bit] if (number >> bit) & 1 else ~index[bit]
        return result

    reset = patch.reg("core_reset_n").true()
    reset_n_n = Signal(patch.reg("core_reset_n").net, False, ~reset)
    wdata_8 = patch.reg("host_wdata[8]")
    status_write = patch.find("status_write", start & write & index_is(3))
    enable_write = patch.find("enable_write", start & write & index_is(4))
    read_start = patch.find("read_start", start & ~write)
    index_3 = patch.find("index_3", index_is(3))
    index_4 = patch.find("index_4", index_is(4))
    for name, signal in (("status_write", status_write), ("enable_write", enable_write), ("read_start", read_start),
                         ("index_3", index_3), ("index_4", index_4)):
        if signal is None:
            raise SystemExit("patch_gates: no %s net" % name)

    # STATUS bit 8: a write of 1 clears it, an overwrite sets it, both under reset
    wdata_8_p = patch.find("wdata_8", wdata_8.true())
    wdata_8_p = wdata_8_p if wdata_8_p and not wdata_8_p.inverted else patch.positive("wdata_8", wdata_8)
    status_write = patch.positive("status_write", status_write)
    keep = patch.gate("status_keep", "AOI21x1", A1=status_write, A2=wdata_8_p, B=sticky_n)
    reset_p = patch.find("reset", reset)
    reset_p = reset_p if reset_p and not reset_p.inverted else patch.positive("reset", Signal(reset_n_n.net, True, reset))
    if overwrite.net is None:
        recording, quiet = overwrite.parts
        sticky_d = patch.gate("status_d", "AO32x1", A1=reset_p, A2=recording, A3=quiet, B1=reset_p, B2=keep)
    else:
        sticky_d = patch.gate("status_d", "OA21x2", A1=overwrite, A2=keep, B=reset_p)
    patch.lines.append("connect_d u_registers.status_sticky[8] %s" % sticky_d.net)
    sticky = sticky_values
    checks.append(("status_sticky[8]", sticky_d.values,
                   reset & (expected | (sticky & ~(start & write & index_is(3) & wdata_8.true())))))

    # IRQ_ENABLE bit 8: loaded by a write to index 4
    ew = start & write & index_is(4)
    enable_write_n = patch.find("enable_write_n", ~ew)
    enable_write_n = patch.positive("enable_write_n", enable_write_n) if enable_write_n else \
        patch.negative("enable_write_n", enable_write)
    enable_write_p = patch.positive("enable_write", enable_write)
    selected_n = patch.gate("enable_next_n", "OA22x2", A1=enable_write_n, A2=Signal(wdata_8.net, False, wdata_8.values),
                            B1=enable_write_p, B2=enable_n)
    enable_d = patch.gate("enable_d", "NOR2x1", A=reset_n_n, B=selected_n)
    patch.lines.append("connect_d u_registers.irq_enable[8] %s" % enable_d.net)
    checks.append(("irq_enable[8]", enable_d.values, reset & ((ew & wdata_8.true()) | (~ew & enable_values))))

    # core irq: bit 8 with its enable joins bits 2 to 7
    irq_8 = patch.gate("irq_8", "NOR3x1", A=reset_n_n, B=sticky_n, C=enable_n)
    irq_d = patch.gate_at_d("core_irq", "irq", "OR2x2", B=irq_8)
    old_irq = values[netlist.register("core_irq")[2]["D"]]
    checks.append(("irq", irq_d.values, old_irq | (reset & sticky & enable_values)))

    # host_rdata[8]: STATUS or IRQ_ENABLE bit 8 on a read
    index_3_n = patch.negative("index_3_n", index_3)
    index_4_n = patch.negative("index_4_n", index_4)
    selected_read_n = patch.gate("read_8_n", "OA22x2", A1=index_3_n, A2=sticky_n, B1=index_4_n, B2=enable_n)
    read_start_n = patch.negative("read_start_n", read_start)
    read_8 = patch.gate("read_8", "NOR3x1", A=read_start_n, B=selected_read_n, C=reset_n_n)
    rdata_d = patch.gate_at_d("host_rdata[8]", "host_rdata_8", "OR2x2", B=read_8)
    old_rdata = values[netlist.register("host_rdata[8]")[2]["D"]]
    checks.append(("host_rdata[8]", rdata_d.values,
                   old_rdata | (reset & start & ~write & ((index_is(3) & sticky) | (index_is(4) & enable_values)))))

    # ID revision: ahb_hrdata[0] loads like bit 8, which the ID value sets.
    # Bit 8's next state with its own data bits held low is the ID load alone.
    d8 = netlist.register("ahb_hrdata[8]")[2]["D"]
    d0 = netlist.register("ahb_hrdata[0]")[2]["D"]
    own8 = [netlist.register("ahb_hrdata[8]")[2]["QN"], netlist.register("host_rdata[8]")[2]["QN"]]
    own0 = [netlist.register("ahb_hrdata[0]")[2]["QN"], netlist.register("host_rdata[0]")[2]["QN"]]
    ones = ~np.zeros(WORDS, np.uint64)
    id_load_values = netlist.resimulate({own8[0]: ones, own8[1]: ones})(d8)
    reference_d0 = netlist.resimulate({own8[0]: values[own0[0]], own8[1]: values[own0[1]]})(d8)
    id_load = patch.find("id_load", id_load_values)
    if id_load is not None:
        hrdata_d = patch.gate_at_d("ahb_hrdata[0]", "hrdata_0", "OR2x2", B=patch.positive("id_load", id_load))
    else:
        factors = cone_factors(patch, netlist, d8, id_load_values)
        low = [factor for factor in factors if factor.inverted]
        high = [factor for factor in factors if not factor.inverted]
        if len(low) == 1:
            high.append(patch.positive("id_load_low", low[0]))
        elif len(low) >= 2:
            plain = [Signal(factor.net, False, factor.values) for factor in low]
            master = "NOR2x1" if len(low) == 2 else "NOR3x1"
            high.append(patch.gate("id_load_low", master, **dict(zip("ABC", plain))))
        if len(high) == 1:
            hrdata_d = patch.gate_at_d("ahb_hrdata[0]", "hrdata_0", "OR2x2", B=high[0])
        elif len(high) == 2:
            hrdata_d = patch.gate_at_d("ahb_hrdata[0]", "hrdata_0", "AO21x1", old_pin="B", A1=high[0], A2=high[1])
        else:
            hrdata_d = patch.gate_at_d("ahb_hrdata[0]", "hrdata_0", "AO31x2", old_pin="B", A1=high[0], A2=high[1],
                                       A3=high[2])
    checks.append(("ahb_hrdata[0]", hrdata_d.values, reference_d0))

    # IDCODE version 2: CAPTURE_DR with IDCODE loads bit 28 with 0 and bit 29 with 1.
    # The register that holds data_shift[k] carries the name data_next[k-1].
    instruction = [patch.reg("u_tap.instruction[%d]" % bit) for bit in range(4)]
    capture_dr = patch.reg("u_tap.state[%d]" % fsm_bit(synth_log, "u_tap.state", "0011"))
    capture_values = capture_dr.true() & instruction[0].true() & ~instruction[1].true() & \
        ~instruction[2].true() & ~instruction[3].true()
    capture = patch.find("idcode_capture", capture_values)
    if capture is None:
        capture_one = patch.gate("idcode_capture_one", "NOR2x1", A=Signal(capture_dr.net, False, capture_dr.values),
                                 B=Signal(instruction[0].net, False, instruction[0].values))
        capture = patch.gate("idcode_capture", "AND4x1", A=capture_one, B=instruction[1], C=instruction[2],
                             D=instruction[3])
    capture = patch.positive("idcode_capture", capture)
    # the old capture loads 1 into bit 28 and 0 into bit 29, so an XOR with
    # the capture flips both and leaves every other load and shift as it was
    old28 = values[netlist.register("u_tap.data_next[27]")[2]["D"]]
    old29 = values[netlist.register("u_tap.data_next[28]")[2]["D"]]
    bit28 = patch.gate_at_d("u_tap.data_next[27]", "idcode_28", "XOR2x1", B=capture)
    bit29 = patch.gate_at_d("u_tap.data_next[28]", "idcode_29", "XOR2x1", B=capture)
    checks.append(("idcode bit 28", bit28.values, old28 & ~capture_values))
    checks.append(("idcode bit 29", bit29.values, old29 | capture_values))

    for name, got, want in checks:
        if not want.any() or not (~want).any():
            raise SystemExit("patch_gates: the simulation never toggles the next state of %s" % name)
    failed = [name for name, got, want in checks if not np.array_equal(got, want)]
    with open(report_path, "w") as file:
        file.write("patch: %d cells, 2 of them flops; %d nets found by function\n" % (len(patch.gates) + 2, len(patch.found)))
        for label, net, inverted in patch.found:
            file.write("found %-16s %s%s\n" % (label, "~" if inverted else "", net))
        for name, got, want in checks:
            file.write("simulated %-16s %s\n" % (name, "equal" if np.array_equal(got, want) else "DIFFERS"))
    if failed:
        raise SystemExit("patch_gates: simulated next state differs from the change: %s" % ", ".join(failed))
    with open(gates_path, "w") as file:
        file.write("\n".join(patch.lines) + "\n")
    print("patch_gates: %d cells, 2 of them flops, %d nets found by function" % (len(patch.gates) + 2, len(patch.found)))


def cone_factors(patch, netlist, net, wanted):
    """Up to three nets of a register's fan-in cone, each in either polarity, whose AND has the wanted values."""
    cone = []
    frontier = [net]
    for depth in range(3):
        following = []
        for current in frontier:
            if current not in netlist.combinational:
                continue
            master, pins, outputs = netlist.combinational[current]
            for pin, other in pins.items():
                if pin not in outputs and other not in cone and other in netlist.values:
                    cone.append(other)
                    following.append(other)
        frontier = following
    choices = []
    for other in cone:
        values = netlist.values[other]
        choices.append(Signal(other, False, values))
        choices.append(Signal(other, True, values))
    choices = [choice for choice in choices if not (wanted & ~choice.true()).any()]
    for size in (1, 2, 3):
        for picked in itertools.combinations(choices, size):
            product = ~np.zeros(WORDS, np.uint64)
            for choice in picked:
                product &= choice.true()
            if np.array_equal(product, wanted) and len({choice.net for choice in picked}) == size:
                for choice in picked:
                    patch.found.append(("id_load factor", choice.net, choice.inverted))
                return list(picked)
    raise SystemExit("patch_gates: no ID load in the cone of ahb_hrdata[8]")


if __name__ == "__main__":
    main()
