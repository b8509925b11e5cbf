#!/usr/bin/env python3
"""Writes the testbench programs in tests/cases/ from the reference model.

Each program is a list of bench operations (tb/shiso_ckpt_tb.sv reads them
with $readmemh). Write data is not stored: the bench and the model both derive
it from the write tag with write_data().
"""

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ckpt_model as m

COMMAND = "python3 model/gen_cases.py"
# the design files whose bench runs must name the plusargs of the fault programs
DESIGN_FILES = ("design.json", "designs/ckpt_lane.json")
SIGNATURE = 0x5C4B7E57

OP_END = 0x00
OP_CLOCK = 0x01
OP_IDLE = 0x02
OP_AHB = 0x03
OP_AHB_WAIT = 0x04
OP_POLL = 0x05
OP_BRANCH = 0x06
OP_JUMP = 0x07
OP_CORE_RESET = 0x08
OP_AHB_RESET = 0x09
OP_TAP_TRST = 0x0A
OP_TAP_IR = 0x0B
OP_TAP_DR = 0x0C
OP_TAP_WAIT = 0x0D
OP_TAP_POLL = 0x0E
OP_TAP_RESET = 0x0F
OP_EXPECT_RESTORE = 0x10
OP_RESTORE_END = 0x11
OP_WINDOW = 0x12
OP_CHECK_MISSED = 0x13
OP_RATE_START = 0x14
OP_RATE_STOP = 0x15
OP_MARK = 0x16
OP_WAIT_HCLK = 0x17
OP_CHECK_IRQ = 0x18
OP_FAIL = 0x19
OP_TEST_MODE = 0x1A
OP_RESET_AFTER_CLOSE = 0x1B
OP_SOLID_START = 0x1C
OP_ALIGN = 0x1D
OP_CASE = 0x1E
OP_SWEEP_END = 0x1F
OP_WAIT_RESET = 0x20
OP_PROBE_RUN = 0x21
OP_RESET_NEAR_OPEN = 0x22
OP_PROBE_UNTIL_AHB = 0x23
OP_HCLK_SHIFT = 0x24
OP_TAP_STOP = 0x25
OP_BEGIN = 0xA5

KIND_ACCEPT = 0
KIND_DROP = 1
KIND_MAYBE = 2

TAG_BITS = 20
FULL = 0xFFFFFFFF

IR_IDCODE = 0b0001
IR_BIST_CTRL = 0b1000
IR_BIST_STATUS = 0b1001
IR_BYPASS = 0b1111

# clocks from the first write dropped after a bist start to the core reset: the
# reset lands near address 64 of element m1 (256 clocks of m0 before it) or of
# element m3 (1,280 clocks of m0 to m2 before it and 192 addresses of m3)
BIST_RESET_DELAYS = (400, 402, 1674, 1676)

# stuck read bits of the fault runs, which design.json and designs/ckpt_lane.json
# pass to the macro models as the plusargs that MacroFaults.plusargs() gives.
# bist_fault: bit 9 stuck at 0 in every read of eight macros: the meta rings
# of lane 0 banks 0 and 2 and lane 2 bank 1 (flags 2, 8 and 29), the value
# rings of lane 0 bank 0 and lane 2 bank 1 (flags 1 and 28), the state bank of
# lane 2 bank 3 (flag 33) and both cycle-table macros (flags 48 and 49).
BIST_FAULTS = m.MacroFaults((1, 2, 8, 28, 29, 33, 48, 49), bit=9, value=0)
# record_fault: the meta ring of lane 0 bank 1 (flag 5), bit 9, which is bit 2
# of a record's sequence number, stuck at 0 in every read.
RECORD_FAULTS = m.MacroFaults((5,), bit=9, value=0)
# record_newer: every meta ring (flags 2, 5 and so on to 47), bit 8, which is
# bit 1 of a record's sequence number, stuck at 1 in every read, so that the
# record check of every bank meets it.
NEWER_FAULTS = m.MacroFaults(range(m.META, m.LANES * m.MACROS_PER_LANE, 3), bit=8, value=1)

# the bank that takes the probe writes, which find the west port's closing and
# reopening; none of its macros is faulted in any run
PROBE_SLOT = 15

# clocks from a bist start through CONTROL to the read of the fail flags in
# that run: after its bist_clear, which follows the drain, and before element
# m2 reads its first background of ones, 768 operations into the run
BIST_CLEARED_READ = 300

# clocks of 16 writes in the power workload, against about 300 clocks of reset,
# clear and closing reads around them
SUSTAINED_CLOCKS = 8000

# Window of core falling edges, in ps after a falling edge of hclk, from which
# trials count their clocks. An access queued six clocks later lies 1.51 to
# 1.61 ns after a falling edge of hclk. From 1.10 to 2.02 ns the core takes it
# seven clocks after it is queued (RTL at the bench's clock periods), so every
# trial meets the core in the same clock.
ALIGN_WINDOW = (860, 960)
QUEUED = 6

# Core clocks from the rise of core_rst_n until core-register accesses are
# served: the core's ready rises at the 21st edge and takes up to three hclk
# clocks to reach the slave. Programs wait this long before an access that
# must succeed.
READY_CLOCKS = 32


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


class Program:

    def __init__(self, name, seed, faults=None):
        self.name = name
        self.random = random.Random(seed)
        self.model = m.Checkpoint()
        self.model.in_reset = True
        self.faults = faults
        if faults is not None:
            self.model.faults = faults
        # bit 40 of the first word: the run needs the stuck read bits of +macro_fault
        self.ops = [OP_BEGIN | field(SIGNATURE, 8, 32) | field(int(faults is not None), 40, 1)]
        self.tag = 0
        self.labels = {}
        self.fixups = []
        self.marks = 0
        self.ready_wait = 0

    def emit(self, value):
        self.ops.append(value)

    def mark(self):
        self.marks += 1
        self.emit(OP_MARK | field(self.marks, 8, 32))

    # write stream

    def tag_writes(self, writes):
        tagged = {}
        for slot in sorted(writes):
            self.tag += 1
            assert self.tag < (1 << TAG_BITS)
            tagged[slot] = (writes[slot], self.tag)
        return tagged

    def emit_clock(self, strobe, tagged, kinds, solid=False):
        value = OP_CLOCK | field(int(strobe), 8, 1)
        for slot, (address, _) in tagged.items():
            kind, old = kinds[slot]
            unknown = old == m.UNKNOWN
            value |= field(1, 9 + slot, 1)
            value |= field(address, 25 + 7 * slot, 7)
            expectation = kind | (int(unknown) << 2) | ((0 if unknown else old) << 3) | (int(solid) << 23)
            value |= field(expectation, 137 + 24 * slot, 24)
        self.emit(value)
        self.ready_wait = max(0, self.ready_wait - 1)

    def clock(self, writes=None, strobe=False, maybe=False, solid=False):
        """One clock through the model. Returns the tagged writes. With solid, each
        old word must be a march background that changes at most once along the
        addresses of a readback."""
        tagged = self.tag_writes(writes or {})
        results = self.model.clock(strobe, tagged)
        kinds = {}
        for slot, result in results.items():
            if result[0] == "east":
                kinds[slot] = (KIND_MAYBE if maybe else KIND_ACCEPT, result[2])
            else:
                kinds[slot] = (KIND_DROP, 0)
        self.emit_clock(strobe, tagged, kinds, solid)
        return tagged

    def idle(self, clocks):
        if clocks:
            self.emit(OP_IDLE | field(clocks, 8, 32))
        self.ready_wait = max(0, self.ready_wait - clocks)

    def expect_restores(self, model=None):
        model = model or self.model
        for slot in range(m.BANKS):
            for address, old in model.restored[slot]:
                unknown = old == m.UNKNOWN
                self.emit(OP_EXPECT_RESTORE | field(slot, 8, 4) | field(address, 12, 7)
                          | field(int(unknown), 19, 1) | field(0 if unknown else old, 20, TAG_BITS))
        model.restored = [[] for _ in range(m.BANKS)]

    def restore_end(self, figure=False):
        self.emit(OP_RESTORE_END | field(int(figure), 8, 1))

    # register port

    def ahb(self, write, offset, value=0, expect=0, mask=FULL, error=False, size=2,
            add_missed=False, background=False, core_reset=False, host_reset=False,
            trans=None, zero_wait=False, reset_wait=0, reset_after=None, follow=False,
            retry=False, either=False, until=None):
        """reset_after (ps): a core reset of three core clock edges falls that long after
        the edge that samples the address phase. follow: the next transfer's address
        phase is driven in this one's data phase. retry: repeat while the response is
        ERROR. either: OKAY and ERROR are both accepted, and read data is checked on
        OKAY. until (value, mask): repeat the read back to back until its data match,
        then check that read."""
        assert not (retry and follow)
        if not (error or retry or either) and offset != m.ID:
            self.idle(self.ready_wait)
        op = OP_AHB | field(int(write), 8, 1) | field(size, 9, 3) | field(offset, 12, 12)
        op |= field(value, 24, 32) | field(int(error), 56, 1) | field(expect, 57, 32)
        op |= field(mask, 89, 32) | field(int(add_missed), 121, 1) | field(int(background), 122, 1)
        op |= field(int(core_reset), 123, 1) | field(int(host_reset), 124, 1)
        if trans is not None:
            op |= field(1, 125, 1) | field(trans, 126, 2)
        op |= field(int(zero_wait), 128, 1) | field(reset_wait, 129, 3)
        if reset_after is not None:
            op |= field(1, 132, 1) | field(reset_after, 133, 16)
        op |= field(int(follow), 149, 1) | field(int(retry), 150, 1) | field(int(either), 151, 1)
        if until is not None:
            op |= field(1, 152, 1) | field(until[0], 153, 32) | field(until[1], 185, 32)
        self.emit(op)

    def read(self, offset, expect=None, mask=FULL, error=None, size=2, **options):
        model_error, model_value = self.model.read(offset, size)
        if expect is None:
            expect = model_value
        if error is None:
            error = model_error
        self.ahb(False, offset, expect=expect & mask, mask=mask if not error else 0,
                 error=error, size=size, **options)

    def write(self, offset, value, apply=True, error=None, size=2, **options):
        if apply:
            model_error = self.model.write(offset, value, size)
            if error is None:
                error = model_error
        self.ahb(True, offset, value=value, error=bool(error), size=size, **options)

    def ahb_wait(self):
        self.emit(OP_AHB_WAIT)

    def poll(self, offset, value, mask, tries=400):
        self.emit(OP_POLL | field(offset, 12, 12) | field(value, 24, 32) | field(mask, 56, 32)
                  | field(tries, 88, 32))

    def label(self, name):
        self.labels[name] = len(self.ops)

    def branch(self, offset, value, mask, target, last=False):
        """With last, the branch tests the data of the last transfer in place of a new read."""
        self.fixups.append((len(self.ops), target))
        self.emit(OP_BRANCH | field(offset, 12, 12) | field(value, 24, 32) | field(mask, 56, 32)
                  | field(int(last), 120, 1))

    def jump(self, target):
        self.fixups.append((len(self.ops), target))
        self.emit(OP_JUMP)

    def fail_here(self, code):
        self.emit(OP_FAIL | field(code, 8, 32))

    def wait_idle(self):
        """Poll until BUSY clears, then let the model finish the operation."""
        self.poll(m.STATUS, 0, m.BUSY)
        self.model.finish()

    def check_registers(self, add_missed=False):
        for offset in (m.STATUS, m.CYCLE, m.TABLE_OCCUPANCY, m.STEPS_DONE, m.STEPS):
            self.read(offset)
        self.read(m.DROPPED_WRITES, add_missed=add_missed)
        self.read(m.DROPPED_STROBES)
        # fail flags hold the last bist result through traffic and reverses
        for offset in (m.BIST_FAIL0, m.BIST_FAIL1, m.BIST_FAIL2):
            self.read(offset)
        # the interface leaves open whether records of the open cycle count as held
        if any(bank.open_count for bank in self.model.banks):
            return
        for slot in range(m.BANKS):
            self.read(m.RING_OCCUPANCY + 4 * slot)

    def check_irq(self):
        self.emit(OP_WAIT_HCLK | field(12, 8, 32))
        self.emit(OP_CHECK_IRQ | field(int(self.model.irq()), 8, 1))

    def align(self, window=ALIGN_WINDOW):
        # the last access's handshake returns to idle first, else it delays the next one
        self.idle(16)
        self.emit(OP_ALIGN | field(window[0], 8, 16) | field(window[1], 24, 16))

    # sweeps

    def text_op(self, opcode, text):
        data = text.encode("ascii")
        assert 0 < len(data) <= 60, text
        self.emit(opcode | field(int.from_bytes(data, "little"), 8, 8 * len(data)))

    def case(self, name):
        """The bench names this case in every failure until the next one."""
        self.text_op(OP_CASE, name)

    def sweep_end(self, name):
        """The bench prints how many cases since the last sweep failed."""
        self.text_op(OP_SWEEP_END, name)

    def wait_reset(self):
        """Wait until the timed core reset of this case has fallen and risen again."""
        self.emit(OP_WAIT_RESET)

    def probe_run(self, slot, address):
        """Probe writes in every clock through a whole closed period of the west port,
        which the bench measures for reset_near_opening."""
        self.emit(OP_PROBE_RUN | field(slot, 8, 4) | field(address, 12, 7))

    def reset_near_opening(self, slot, address, offset_ps):
        """Probe writes until the port closes, then a core reset offset_ps from the
        clock edge at which the port reopens after a run of the measured length."""
        self.emit(OP_RESET_NEAR_OPEN | field(slot, 8, 4) | field(address, 12, 7)
                  | field(offset_ps & FULL, 24, 32))

    def hclk_shift(self, shift_ps):
        """Lengthen the next low phase of hclk, which moves its edges against core_clk."""
        if shift_ps:
            self.emit(OP_HCLK_SHIFT | field(shift_ps, 8, 16))

    def probe_until_ahb(self, slot, address):
        """Probe writes until the register port is idle. The model does not see them."""
        self.emit(OP_PROBE_UNTIL_AHB | field(slot, 8, 4) | field(address, 12, 7))

    def test_mode(self, level):
        self.emit(OP_TEST_MODE | field(level, 8, 1))

    def acknowledge(self):
        self.read(m.STATUS)
        self.write(m.STATUS, m.STICKY_BITS)
        self.write(m.DROPPED_WRITES, 0)
        self.write(m.DROPPED_STROBES, 0)

    # resets and tap

    def core_reset(self, level):
        self.emit(OP_CORE_RESET | field(level, 8, 1))
        if level:
            self.ready_wait = READY_CLOCKS

    def host_reset(self, cycles):
        self.emit(OP_AHB_RESET | field(cycles, 8, 8))

    def tap_reset(self):
        self.emit(OP_TAP_RESET)

    def tap_trst(self, cycles):
        self.emit(OP_TAP_TRST | field(cycles, 8, 8))

    def tap_ir(self, code, background=False, pause=0):
        self.emit(OP_TAP_IR | field(code, 8, 4) | field(int(background), 16, 1) | field(pause, 25, 7))

    def tap_dr(self, length, data_in=0, expect=0, mask=0, background=False, trst_after=0, pause=0):
        self.emit(OP_TAP_DR | field(length, 8, 8) | field(int(background), 16, 1)
                  | field(trst_after, 17, 8) | field(pause, 25, 7) | field(data_in, 32, 64)
                  | field(expect, 96, 64) | field(mask, 160, 64))

    def tap_wait(self):
        self.emit(OP_TAP_WAIT)

    def tap_stop(self, state, reset_edges, resume_clocks):
        """tck stops in Pause-DR, Shift-DR (of a BIST_CTRL scan that updates at the
        third rising edge after tck runs again) or Run-Test/Idle, and core_rst_n
        falls and rises while it is stopped."""
        states = {"pause": 0, "shift": 1, "idle": 2}
        self.emit(OP_TAP_STOP | field(states[state], 8, 2) | field(reset_edges, 16, 8)
                  | field(resume_clocks, 24, 16))

    def tap_poll(self, length, value, mask, tries=50, check=None):
        """With check (value, mask), the scan that ends the poll must match it too."""
        op = OP_TAP_POLL | field(length, 8, 8) | field(value, 32, 64) | field(mask, 96, 64) | field(tries, 160, 32)
        if check is not None:
            op |= field(1, 192, 1) | field(check[0], 256, 64) | field(check[1], 320, 64)
        self.emit(op)

    # common sequences

    def start(self):
        """Hold the core reset for some clocks, release it, then run a clear so that old words are known."""
        self.idle(4)
        self.core_reset(1)
        self.model.release_core()
        self.idle(8)
        self.read(m.ID)
        self.read(m.STATUS)
        self.write(m.CONTROL, m.START_CLEAR)
        self.wait_idle()
        self.read(m.STATUS)
        self.write(m.STATUS, m.CLEAR_DONE)

    def reverse(self, steps, closing_writes=None, figure=False, after=None):
        """Arm a reverse, send the closing strobe once ARMED reads 1, check it."""
        self.write(m.STEPS, steps)
        self.write(m.CONTROL, m.START_REVERSE)
        self.poll(m.STATUS, m.ARMED, m.ARMED)
        self.clock(closing_writes, strobe=True)
        self.expect_restores()
        if after:
            after()
        self.wait_idle()
        self.restore_end(figure)
        self.check_registers()
        self.acknowledge()

    def finish(self):
        self.emit(OP_END)
        for index, target in self.fixups:
            self.ops[index] |= field(self.labels[target], 88 if self.ops[index] & 0xFF == OP_BRANCH else 8, 32)

    def save(self, directory):
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py, regenerate with: %s\n" % COMMAND)
            if self.faults is not None:
                handle.write("// run with: +test=%s %s\n" % (self.name, self.faults.plusargs()))
            for value in self.ops:
                handle.write("%x\n" % value)
        return path


def random_writes(program, slots, spread=128):
    return {slot: program.random.randrange(spread) for slot in slots}


def check_old_words(program, addresses):
    """A write to each address shows the word that the bank holds."""
    program.clock(addresses)


def sustained_traffic(program, clocks):
    """A write in every bank in every clock, in cycles of 1 to 12 clocks with new
    address spreads and bases for each cycle and one write in four repeating the
    bank's last address. The last clock carries a strobe."""
    previous = {}
    cycle_left = 0
    for index in range(clocks):
        if cycle_left == 0:
            cycle_left = program.random.choice([1, 1, 2, 3, 4, 6, 8, 12])
            spreads = [program.random.choice([1, 2, 4, 16, 128]) for _ in range(m.BANKS)]
            bases = [program.random.randrange(128) for _ in range(m.BANKS)]
        writes = {}
        for slot in range(m.BANKS):
            if slot in previous and program.random.random() < 0.25:
                writes[slot] = previous[slot]
            else:
                writes[slot] = (bases[slot] + program.random.randrange(spreads[slot])) % 128
        cycle_left -= 1
        strobe = cycle_left == 0 or index == clocks - 1
        if index == clocks - 1:
            cycle_left = 0
        program.clock(writes, strobe=strobe)
        previous = writes


# runs


def build_sustained():
    program = Program("sustained", 13)

    program.start()
    program.mark()
    program.emit(OP_RATE_START)
    sustained_traffic(program, SUSTAINED_CLOCKS)
    program.emit(OP_RATE_STOP)

    program.mark()
    for offset in (m.STATUS, m.CYCLE, m.TABLE_OCCUPANCY, m.DROPPED_WRITES):
        program.read(offset)
    program.finish()
    return program


def build_workload():
    program = Program("workload", 1)
    program.start()
    program.mark()

    # sustained traffic with short cycles, uneven per bank
    program.emit(OP_RATE_START)
    sustained_traffic(program, 800)
    program.emit(OP_RATE_STOP)

    # deepest reverse whose records are all still held
    closing = random_writes(program, range(m.BANKS))
    steps = fitting_steps(program.model, closing)

    def dropped_traffic():
        for _ in range(3):
            program.clock(random_writes(program, range(m.BANKS)))
        program.clock(strobe=True)
        program.clock(random_writes(program, range(0, m.BANKS, 3)), strobe=True)

    program.mark()
    program.reverse(steps, closing, figure=True, after=dropped_traffic)

    # restored state seen through old words
    program.mark()
    for _ in range(8):
        program.clock(random_writes(program, range(m.BANKS)))
    program.clock(strobe=True)
    program.idle(8)
    program.check_registers()

    # the clear cases follow a core reset, so that the bench keeps to twelve runs
    program.mark()
    program.core_reset(0)
    program.model.reset_core()
    program.idle(16)
    clear_cases(program)
    program.finish()
    return program


def fitting_steps(model, closing):
    """Steps that a reverse after this closing clock can undo completely."""
    trial = model.copy()
    tagged = {slot: (address, 0) for slot, address in closing.items()}
    trial.clock(True, tagged)
    totals = [0] * m.BANKS
    steps = 0
    for cycle, counts in reversed(trial.table):
        if steps == 256:
            break
        new = [totals[b] + counts[b] for b in range(m.BANKS)]
        if any(new[b] > len(trial.banks[b].ring) for b in range(m.BANKS)):
            break
        totals = new
        steps += 1
    return steps


# Core resets against register accesses. Each case starts at a core falling edge
# that lies in one of these windows (ps after a falling edge of hclk), which sets
# the phase of core_clk against hclk at the access. The reset falls the given
# delays (ps) after the rising edge of hclk that samples the access's address
# phase and is held for three core clock edges.
RESET_PHASES = ((0, 100), (235, 335), (470, 570), (705, 805))
WRITE_RESET_DELAYS = range(0, 3001, 100)
READ_RESET_DELAYS = range(0, 12001, 100)


def write_reset_sweep(program):
    """Writes that follow a core read with no idle cycle, each against a core reset.
    ERROR must leave no effect, and OKAY is right only for a write that the reset
    then undid, so after the reset the register reads its reset value and no clear
    runs: STATUS stays 0 and the west port takes writes."""
    writes = (("irq_enable", m.IRQ_ENABLE), ("steps", m.STEPS), ("clear", m.CONTROL))
    number = 0
    for name, offset in writes:
        for phase, window in enumerate(RESET_PHASES):
            for delay in WRITE_RESET_DELAYS:
                program.case("write_reset %s phase %d fall %d ps" % (name, phase, delay))
                value = {m.IRQ_ENABLE: m.STICKY_BITS, m.STEPS: program.random.randint(2, 256),
                         m.CONTROL: m.START_CLEAR}[offset]
                program.align(window)
                program.read((m.CYCLE, m.IRQ_ENABLE)[number % 2], background=True, follow=True)
                program.write(offset, value, apply=False, background=True, either=True, reset_after=delay)
                program.ahb_wait()
                program.wait_reset()
                program.model.reset_core()
                if offset == m.CONTROL:
                    # a clear that started before the reset has zeroed part of the state banks
                    for bank in program.model.banks:
                        bank.words = [m.UNKNOWN] * m.WORDS
                program.model.release_core()
                program.read(m.STATUS, retry=True)
                if offset == m.CONTROL:
                    for index in range(2):
                        program.clock({slot: (number + index) % m.WORDS for slot in (0, 15)})
                    # longer than a clear, which would have set CLEAR_DONE by now
                    program.idle(160)
                    program.read(m.STATUS)
                    program.read(m.DROPPED_WRITES)
                else:
                    program.read(offset)
                    # the next case starts from the reset value even where this one failed
                    program.write(offset, (1 if offset == m.STEPS else 0))
                number += 1
    program.sweep_end("write_reset")


def read_reset_sweep(program):
    """Reads against a core reset. ERROR, or OKAY with the value from before the reset."""
    reads = (("steps", m.STEPS), ("irq_enable", m.IRQ_ENABLE), ("table_occupancy", m.TABLE_OCCUPANCY))
    for name, offset in reads:
        for phase, window in enumerate(RESET_PHASES):
            for delay in READ_RESET_DELAYS:
                program.case("read_reset %s phase %d fall %d ps" % (name, phase, delay))
                if offset == m.STEPS:
                    program.write(m.STEPS, 200)
                elif offset == m.IRQ_ENABLE:
                    program.write(m.IRQ_ENABLE, program.random.randrange(1, 128) << 2)
                else:
                    for _ in range(3):
                        program.clock(strobe=True)
                program.align(window)
                program.read(offset, background=True, either=True, reset_after=delay)
                program.ahb_wait()
                program.wait_reset()
                program.model.reset_core()
                program.model.release_core()
                program.read(m.STATUS, retry=True)
                program.read(offset)
    program.sweep_end("read_reset")


def build_reset_core():
    program = Program("reset_core", 2)
    program.start()

    # traffic, then core_rst_n alone in mid-traffic
    program.mark()
    for index in range(40):
        program.clock(random_writes(program, range(m.BANKS)), strobe=index % 7 == 6)
    # writes in flight at the assertion may or may not reach their banks
    uncertain = []
    for index in range(8):
        if index == 6:
            program.core_reset(0)
        tagged = program.clock(random_writes(program, range(m.BANKS), 64), maybe=True)
        uncertain += [(slot, address) for slot, (address, _) in tagged.items()]
    program.model.reset_core(uncertain)

    # inputs ignored in reset, registers refused, ID still served
    program.mark()
    for _ in range(4):
        program.clock(random_writes(program, range(m.BANKS), 64))
    program.read(m.ID)
    program.read(m.CYCLE)
    program.write(m.STEPS, 9)
    for _ in range(3):
        program.clock(random_writes(program, range(m.BANKS), 64), strobe=True)

    # the fifth edge after release takes the first write
    program.mark()
    program.core_reset(1)
    program.model.release_core()
    program.emit(OP_WINDOW)
    for _ in range(4):
        tagged = program.tag_writes(random_writes(program, range(m.BANKS), 64))
        program.emit_clock(True, tagged, {slot: (KIND_DROP, 0) for slot in tagged})
    program.clock({slot: 64 + slot for slot in range(m.BANKS)})
    for _ in range(20):
        program.clock(random_writes(program, range(m.BANKS), 128))
    program.idle(8)
    program.check_registers()

    # reverse right after reset: only the closing cycle is held
    program.mark()
    program.reverse(3, {slot: 100 + slot for slot in range(m.BANKS)})
    program.read(m.STATUS)

    # core_rst_n alone while an ahb access waits for the core
    program.mark()
    program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.idle(8)
    program.read(m.CYCLE, error=True, core_reset=True)
    program.model.reset_core()
    program.idle(4)
    program.read(m.CYCLE)
    program.core_reset(1)
    program.model.release_core()
    for _ in range(4):
        tagged = program.tag_writes({0: 3})
        program.emit_clock(False, tagged, {0: (KIND_DROP, 0)})
    program.clock({slot: 3 for slot in range(m.BANKS)})
    program.idle(8)
    program.check_registers()

    # test_mode hands the core reset to the pin, which then acts without the synchronizer
    program.mark()
    program.test_mode(1)
    program.idle(4)
    program.read(m.STEPS)
    for index in range(12):
        program.clock(random_writes(program, range(m.BANKS)), strobe=index % 4 == 3)
    program.idle(8)
    program.check_registers()
    program.core_reset(0)
    program.model.reset_core()
    program.idle(16)
    program.read(m.STEPS)
    program.core_reset(1)
    program.model.release_core()
    program.idle(16)
    program.check_registers()
    for index in range(12):
        program.clock(random_writes(program, range(m.BANKS)), strobe=index % 4 == 3)
    program.idle(8)
    program.test_mode(0)
    program.idle(4)
    program.check_registers()

    # core_rst_n alone in march element m1 (ascending) and m3 (descending),
    # each of which leaves ones on one side of some address and zeros on the
    # other; two resets one address apart in each, so that one of them falls
    # after an odd number of addresses
    for delay in BIST_RESET_DELAYS:
        program.mark()
        program.emit(OP_WINDOW)
        program.write(m.CONTROL, m.START_BIST, apply=False, background=True)
        program.emit(OP_RESET_AFTER_CLOSE | field(0, 8, 4) | field(5, 12, 7) | field(delay, 20, 20))
        program.ahb_wait()
        program.model.reset_core()
        for bank in program.model.banks:
            bank.words = [m.UNKNOWN] * m.WORDS
        program.idle(8)
        program.read(m.STATUS)
        program.core_reset(1)
        program.model.release_core()
        program.idle(16)
        program.check_registers()
        program.emit(OP_SOLID_START)
        for address in range(m.WORDS):
            program.clock({slot: address for slot in range(m.BANKS)}, solid=True)
        program.idle(8)

    # core_rst_n alone while a register write or read waits for the core
    program.mark()
    write_reset_sweep(program)
    program.mark()
    read_reset_sweep(program)
    program.finish()
    return program


def build_reset_host():
    program = Program("reset_host", 3)
    program.start()

    # hresetn alone during a core access and during west traffic
    program.mark()
    for index in range(20):
        program.clock(random_writes(program, range(m.BANKS)), strobe=index % 5 == 4)
    program.read(m.CYCLE, mask=0, background=True, host_reset=True)
    program.write(m.STEPS, 7, background=True)
    program.read(m.STEPS, background=True)
    for index in range(80):
        program.clock(random_writes(program, range(m.BANKS)), strobe=index % 9 == 8)
    program.ahb_wait()
    program.idle(8)
    program.check_registers()

    # hresetn alone while a write is in the core: the write completes there, the next
    # transfer follows in the first cycle after the reset and reads it back
    program.mark()
    program.write(m.STEPS, 11, background=True, host_reset=True, reset_wait=1)
    program.read(m.STEPS, background=True)
    program.write(m.IRQ_ENABLE, m.BIST_DONE, background=True, host_reset=True, reset_wait=1)
    program.read(m.IRQ_ENABLE, background=True)
    program.ahb_wait()
    program.idle(8)
    program.check_registers()

    # hresetn alone between transfers, then a transfer in its first cycle
    program.mark()
    program.host_reset(4)
    program.write(m.IRQ_ENABLE, m.CLEAR_DONE)
    program.read(m.IRQ_ENABLE)
    program.host_reset(2)
    program.read(m.ID)

    # trst_n alone in the middle of a data register scan and of west traffic
    program.mark()
    program.tap_ir(IR_BYPASS, background=True)
    program.tap_dr(32, data_in=0xFFFFFFFF, background=True, trst_after=10)
    program.tap_dr(32, expect=m.IDCODE, mask=FULL, background=True)
    for index in range(700):
        program.clock(random_writes(program, range(2)), strobe=index % 11 == 10)
    program.tap_wait()
    program.idle(8)
    program.check_registers()
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
    program.finish()
    return program


def build_arm():
    program = Program("arm", 4)
    program.start()
    program.write(m.STEPS, 2)

    # strobe position in core clocks from the reverse request; None places it
    # after ARMED has been read back
    cases = [(-3, True), (-2, False)]
    cases += [(offset, lone) for offset in range(-1, 15) for lone in (True, False)]
    cases += [(20, False), (30, True), (None, True), (None, False)]
    for number, (offset, lone) in enumerate(cases):
        program.mark()
        program.emit(OP_WINDOW)

        # history for two steps
        for _ in range(3):
            program.clock(random_writes(program, range(m.BANKS), 32))
        program.clock(random_writes(program, range(m.BANKS), 32), strobe=True)
        program.clock(random_writes(program, range(m.BANKS), 32), strobe=True)
        program.idle(4)

        # variant a: the strobe came before the arm; variant b: it closed the port
        forced_a = offset is not None and offset < 0
        forced_b = offset is None
        request_at = 0 if forced_b else 8
        strobe_at = 6 if forced_b else request_at + offset
        model_a = program.model
        model_b = program.model.copy()
        missed = 0
        # the window ends before the reverse can have reopened the port
        for position in range(strobe_at + 6):
            if position == request_at:
                program.write(m.CONTROL, m.START_REVERSE, apply=False, background=True)
                if forced_b:
                    program.ahb_wait()
                    program.poll(m.STATUS, m.ARMED, m.ARMED)
            strobe = position == strobe_at
            writes = {} if strobe and lone else {position % m.BANKS: 64 + position}
            tagged = program.tag_writes(writes)
            if strobe:
                model_b.start(m.START_REVERSE)
            results = model_a.clock(strobe, tagged)
            model_b.clock(strobe, tagged)
            if strobe:
                model_a.start(m.START_REVERSE)
            kinds = {}
            for slot in tagged:
                if position <= strobe_at or forced_a:
                    kind = KIND_ACCEPT
                elif forced_b:
                    kind = KIND_DROP
                else:
                    kind = KIND_MAYBE
                    missed += 1
                kinds[slot] = (kind, results[slot][2])
            program.emit_clock(strobe, tagged, kinds)
        program.ahb_wait()
        program.idle(8)
        program.branch(m.STATUS, m.ARMED, m.ARMED, "armed_%d" % number)

        # variant b
        program.model = model_b
        if forced_a:
            program.fail_here(100 + number)
        program.emit(OP_CHECK_MISSED | field(missed, 8, 32))
        program.expect_restores()
        program.wait_idle()
        program.restore_end()
        program.check_registers()
        program.acknowledge()
        program.clock(strobe=True)
        program.idle(4)
        program.jump("joined_%d" % number)

        # variant a: the lanes are still armed, so a further strobe closes
        program.label("armed_%d" % number)
        program.model = model_a
        if forced_b:
            program.fail_here(200 + number)
        program.emit(OP_CHECK_MISSED | field(0, 8, 32))
        program.clock(strobe=True)
        program.expect_restores()
        program.wait_idle()
        program.restore_end()
        program.check_registers()
        program.acknowledge()
        program.idle(4)

        # both variants end with the same cycle number, and a clear evens the rest
        program.label("joined_%d" % number)
        assert model_a.cycle == model_b.cycle
        program.write(m.CONTROL, m.START_CLEAR)
        program.wait_idle()
        program.write(m.STATUS, m.CLEAR_DONE)
        program.read(m.CYCLE)
    program.finish()
    return program


def build_exhaust():
    program = Program("exhaust", 5)
    program.start()

    # one record in cycle 0, then more cycle ends than the table holds
    program.mark()
    program.clock({0: 5, 7: 9}, strobe=True)
    for _ in range(260):
        program.clock(strobe=True)
    program.idle(8)
    program.check_registers()
    program.reverse(256)
    program.mark()
    program.reverse(2)
    program.read(m.RING_OCCUPANCY)
    check_old_words(program, {0: 5, 7: 9})

    # bist through CONTROL against west traffic
    program.mark()
    program.clock(strobe=True)
    program.emit(OP_WINDOW)
    program.write(m.CONTROL, m.START_BIST, apply=False, background=True)
    for index in range(40):
        program.clock({slot: 32 + index for slot in range(0, m.BANKS, 5)}, maybe=True)
    program.ahb_wait()
    program.model.start(m.START_BIST)
    for _ in range(6):
        program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.idle(8)
    program.read(m.STATUS, expect=m.BUSY, mask=m.BUSY)
    # march c- alone takes 2,560 clocks from the start, so the run is still busy here
    program.idle(2400)
    program.read(m.STATUS, expect=m.BUSY, mask=m.BUSY)
    program.wait_idle()
    program.check_registers(add_missed=True)
    for offset in (m.BIST_FAIL0, m.BIST_FAIL1, m.BIST_FAIL2):
        program.read(offset)
    program.acknowledge()
    program.emit(OP_WINDOW)

    # reverse right after bist: only the closing cycle is held
    program.mark()
    program.clock({slot: 17 for slot in range(m.BANKS)})
    program.reverse(4, {slot: 18 for slot in range(m.BANKS)})

    # a ring that no longer holds the oldest requested step limits the reverse
    program.mark()
    for cycle in range(3):
        for address in range(128):
            writes = {slot: (address + 9 * slot) % 128 for slot in range(m.BANKS)}
            program.clock(writes, strobe=address == 127 and cycle < 2)
    program.idle(8)
    program.read(m.RING_OCCUPANCY)
    program.reverse(3)

    # the review cases follow a core reset, so that the bench keeps to twelve runs
    program.mark()
    program.core_reset(0)
    program.model.reset_core()
    program.idle(16)
    review_cases(program)
    program.finish()
    return program


def review_cases(program):
    program.start()

    # bank a: one record in each older step and 128 in the newest; others one a step
    program.mark()
    for step in range(127):
        program.clock({slot: (step + 3 * slot) % 128 for slot in range(m.BANKS)}, strobe=True)
    program.write(m.STEPS, 128)
    program.write(m.CONTROL, m.START_REVERSE)
    program.poll(m.STATUS, m.ARMED, m.ARMED)
    for address in range(128):
        writes = {0: address}
        if address == 0:
            writes.update({slot: 50 + slot for slot in range(1, m.BANKS)})
        program.clock(writes, strobe=address == 127)
    program.expect_restores()
    program.wait_idle()
    program.restore_end(figure=True)
    program.check_registers()
    program.acknowledge()

    # reverses whose records straddle a multiple of 256 in the sequence number
    for boundary in (256, 512, 1024):
        program.mark()
        while program.model.cycle < boundary - 6:
            program.clock(strobe=True)
        for _ in range(12):
            program.clock(random_writes(program, range(m.BANKS)))
            program.clock(random_writes(program, range(m.BANKS)), strobe=True)
        program.idle(8)
        program.reverse(10, random_writes(program, range(m.BANKS)))


def clear_cases(program):
    program.start()

    # a clear against writes in the middle of a cycle
    program.mark()
    program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.clock({slot: 20 for slot in range(m.BANKS)})
    program.emit(OP_WINDOW)
    program.write(m.CONTROL, m.START_CLEAR, apply=False, background=True)
    for index in range(30):
        program.clock({slot: 20 + (index % 3) for slot in range(m.BANKS)}, maybe=True)
    program.ahb_wait()
    program.model.start(m.START_CLEAR)
    for _ in range(6):
        program.clock(random_writes(program, range(m.BANKS)))
    program.clock(strobe=True)
    program.idle(8)
    program.wait_idle()
    program.check_registers(add_missed=True)
    program.acknowledge()

    # same address again in the same cycle, then one step back to the cleared zero
    program.mark()
    program.clock({slot: 20 for slot in range(m.BANKS)})
    program.clock({slot: 20 for slot in range(m.BANKS)})
    program.clock({slot: 21 for slot in range(0, m.BANKS, 2)})
    program.reverse(1)
    program.clock({slot: 20 for slot in range(m.BANKS)})
    program.clock({slot: 21 for slot in range(m.BANKS)})
    program.idle(8)
    program.check_registers()


# The reads start after hclk has been moved by a shift (ps) against core_clk and
# after a delay (core clocks) of 0 to 7 hclk periods, which places the end of the
# operation everywhere within the period of back-to-back reads (about 19 ns).
BUSY_POLL_SHIFTS = range(0, 2500, 625)
BUSY_POLL_DELAYS = (0, 3, 5, 8, 11, 13, 16, 19)
BUSY_POLL_BIST_TRIALS = 32


def busy_poll_sweep(program):
    """STATUS read back to back until BUSY reads 0, through the end of each kind of
    operation, with writes in every clock. The read that ends the wait must hold
    the operation's done bits."""
    others = [slot for slot in range(m.BANKS) if slot != PROBE_SLOT]
    grid = [(shift, delay) for shift in BUSY_POLL_SHIFTS for delay in BUSY_POLL_DELAYS]
    program.acknowledge()
    for name, start in (("reverse", m.START_REVERSE), ("clear", m.START_CLEAR), ("bist", m.START_BIST)):
        trials = grid if start != m.START_BIST else program.random.sample(grid, BUSY_POLL_BIST_TRIALS)
        for number, (shift, delay) in enumerate(trials):
            program.case("busy_poll %s shift %d ps delay %d" % (name, shift, delay))
            program.emit(OP_WINDOW)
            if start == m.START_REVERSE:
                # four cycle ends held, so a reverse of 6 steps ends with HISTORY_EXHAUSTED
                for _ in range(3):
                    program.clock(random_writes(program, others), strobe=True)
                program.write(m.STEPS, (2, 6)[number % 2])
                program.write(m.CONTROL, start)
                program.poll(m.STATUS, m.ARMED, m.ARMED)
                program.clock(random_writes(program, others), strobe=True)
                program.expect_restores()
            else:
                # writes until about the clock in which the start closes the port
                program.write(m.CONTROL, start, apply=False, background=True)
                for _ in range(program.random.randrange(4, 16)):
                    program.clock(random_writes(program, others), maybe=True)
                program.ahb_wait()
                program.model.start(start)
            program.model.finish()
            program.hclk_shift(shift)
            program.idle(delay)
            program.ahb(False, m.STATUS, expect=program.model.status, background=True, until=(0, m.BUSY))
            program.probe_until_ahb(PROBE_SLOT, 0)
            program.restore_end()
            # writes taken after the reopening leave words and records that the model lacks
            program.write(m.CONTROL, m.START_CLEAR)
            program.wait_idle()
            program.acknowledge()
    program.sweep_end("busy_poll")


def build_ahb():
    program = Program("ahb", 8)
    program.start()

    # error responses
    program.mark()
    for offset in (0x034, 0x038, 0x03C, 0x080, 0x400, 0xFFC):
        program.read(offset)
        program.write(offset, 0x1)
    for size in (0, 1, 3):
        program.read(m.ID, size=size)
        program.write(m.STEPS, 5, size=size)
    program.read(m.ID + 2)
    program.write(m.STEPS + 1, 5)
    for offset in (m.ID, m.CYCLE, m.TABLE_OCCUPANCY, m.STEPS_DONE, m.BIST_FAIL0,
                   m.BIST_FAIL1, m.BIST_FAIL2, m.RING_OCCUPANCY, m.RING_OCCUPANCY + 60):
        program.write(offset, 0x55)
    program.read(m.ID)
    for value in (0, 257, 0x1FF, 0x10001):
        program.write(m.STEPS, value)
    program.read(m.STEPS)
    program.write(m.STEPS, 256)
    program.read(m.STEPS)
    program.write(m.CONTROL, m.START_REVERSE | m.START_CLEAR)
    program.write(m.CONTROL, m.START_CLEAR | m.START_BIST)
    program.write(m.CONTROL, 0)
    program.read(m.STATUS)
    program.read(m.CONTROL)

    # idle and busy transfers get a zero-wait okay
    program.mark()
    program.ahb(False, m.CYCLE, mask=0, trans=0, zero_wait=True)
    program.ahb(True, m.CONTROL, value=m.START_CLEAR, trans=1, zero_wait=True)
    program.read(m.STATUS)

    # a start while busy, sticky bits and the interrupt
    program.mark()
    program.write(m.IRQ_ENABLE, m.CLEAR_DONE | m.REVERSE_DONE)
    program.read(m.IRQ_ENABLE)
    program.write(m.CONTROL, m.START_CLEAR)
    program.write(m.CONTROL, m.START_REVERSE)
    program.write(m.CONTROL, m.START_BIST)
    program.write(m.STEPS, 3)
    program.read(m.STEPS)
    program.emit(OP_CHECK_IRQ | field(0, 8, 1))
    program.wait_idle()
    program.emit(OP_WAIT_HCLK | field(12, 8, 32))
    program.emit(OP_CHECK_IRQ | field(1, 8, 1))
    program.write(m.STATUS, m.CLEAR_DONE)
    program.emit(OP_WAIT_HCLK | field(12, 8, 32))
    program.emit(OP_CHECK_IRQ | field(0, 8, 1))
    program.read(m.STATUS)

    # drop counters clear on any write
    program.mark()
    program.write(m.CONTROL, m.START_REVERSE)
    program.poll(m.STATUS, m.ARMED, m.ARMED)
    program.clock({0: 1}, strobe=True)
    for _ in range(3):
        program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.expect_restores()
    program.wait_idle()
    program.restore_end()
    program.read(m.DROPPED_WRITES)
    program.read(m.DROPPED_STROBES)
    program.write(m.DROPPED_WRITES, 0x1234)
    program.write(m.DROPPED_STROBES, 0)
    program.read(m.DROPPED_WRITES)
    program.read(m.DROPPED_STROBES)
    program.emit(OP_WAIT_HCLK | field(12, 8, 32))
    program.emit(OP_CHECK_IRQ | field(1, 8, 1))
    program.write(m.STATUS, m.STICKY_BITS)
    program.emit(OP_WAIT_HCLK | field(12, 8, 32))
    program.emit(OP_CHECK_IRQ | field(0, 8, 1))
    program.read(m.STATUS)

    # core accesses back to back, each waiting for the last acknowledge to fall
    program.mark()
    program.write(m.STEPS, 200, background=True)
    for offset in (m.STEPS, m.STATUS, m.CYCLE, m.STEPS):
        program.read(offset, background=True)
    program.ahb_wait()

    # each sticky bit raises the interrupt through its own enable only
    program.mark()
    program.write(m.STEPS, 256)
    program.write(m.CONTROL, m.START_REVERSE)
    program.poll(m.STATUS, m.ARMED, m.ARMED)
    program.clock({slot: 40 + slot for slot in range(m.BANKS)}, strobe=True)
    program.expect_restores()
    program.wait_idle()
    program.restore_end()
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    program.write(m.CONTROL, m.START_BIST)
    program.wait_idle()
    program.check_registers()
    for bit in range(2, 8):
        program.write(m.IRQ_ENABLE, 1 << bit)
        program.check_irq()
    program.write(m.IRQ_ENABLE, m.STICKY_BITS)
    program.check_irq()
    for bit in (m.BIST_DONE, m.REVERSE_DONE, m.CLEAR_DONE, m.HISTORY_EXHAUSTED):
        program.write(m.STATUS, bit)
        program.read(m.STATUS)
        program.check_irq()

    # STATUS polled back to back through the end of each operation
    program.mark()
    program.write(m.IRQ_ENABLE, 0)
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    busy_poll_sweep(program)
    program.finish()
    return program


def build_tap():
    program = Program("tap", 9)
    program.start()

    # identification and bypass
    program.mark()
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
    program.tap_ir(IR_IDCODE)
    program.tap_dr(32, expect=m.IDCODE, mask=FULL, pause=13)
    program.tap_ir(IR_IDCODE, pause=2)
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
    for code in (IR_BYPASS, 0b0011, 0b0110):
        program.tap_ir(code)
        program.tap_dr(9, data_in=0x1A5, expect=0x1A5 << 1 & 0x1FF, mask=0x1FF)
    program.tap_reset()
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)

    # march bist through the tap, then its status on both ports
    program.mark()
    program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.idle(8)
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1)
    program.tap_ir(IR_BIST_STATUS)
    program.tap_poll(53, 0b010, 0b011, tries=40)
    program.tap_dr(53, expect=0b010, mask=(1 << 53) - 1)
    program.model.start(m.START_BIST)
    program.model.finish()
    program.read(m.STATUS)
    for offset in (m.BIST_FAIL0, m.BIST_FAIL1, m.BIST_FAIL2):
        program.read(offset)
    program.check_registers()

    # traffic after bist makes records again, with unspecified old words
    program.mark()
    program.clock({slot: 9 for slot in range(m.BANKS)})
    program.clock({slot: 9 for slot in range(m.BANKS)}, strobe=True)
    program.idle(8)
    program.check_registers()
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    program.acknowledge()

    # core_rst_n alone while a tap request waits behind an armed reverse
    program.mark()
    program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.idle(8)
    program.write(m.CONTROL, m.START_REVERSE)
    program.poll(m.STATUS, m.ARMED, m.ARMED)
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1)
    program.tap_ir(IR_BIST_STATUS)
    program.tap_dr(53, expect=0b001, mask=0b111)
    program.core_reset(0)
    program.model.reset_core()
    program.idle(64)
    program.read(m.STATUS)
    program.core_reset(1)
    program.model.release_core()
    program.idle(40)
    program.tap_dr(53, expect=0b110, mask=0b111)
    program.check_registers()

    # a tap request waits behind an armed reverse, then runs
    program.mark()
    program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.idle(8)
    program.write(m.STEPS, 3)
    program.write(m.CONTROL, m.START_REVERSE)
    program.poll(m.STATUS, m.ARMED, m.ARMED)
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1)
    program.tap_ir(IR_BIST_STATUS)
    program.tap_dr(53, expect=0b001, mask=0b111)
    program.idle(64)
    program.read(m.STATUS)
    program.clock(random_writes(program, range(m.BANKS)), strobe=True)
    program.expect_restores()
    program.poll(m.STATUS, m.BIST_DONE, m.BIST_DONE | m.BUSY)
    program.model.finish()
    program.model.start(m.START_BIST)
    program.model.finish()
    program.restore_end()
    program.check_registers()
    program.tap_poll(53, 0b010, 0b111)
    program.tap_dr(53, expect=0b010, mask=(1 << 53) - 1)
    program.acknowledge()

    # a tap request that arrives during a clear runs after it; the update comes about
    # 120 ns into the scan and the clear, started 66 ns into it, runs for about 140 ns
    program.mark()
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1, background=True)
    program.idle(70)
    program.write(m.CONTROL, m.START_CLEAR)
    program.tap_wait()
    program.poll(m.STATUS, m.CLEAR_DONE | m.BIST_DONE, m.CLEAR_DONE | m.BIST_DONE | m.BUSY)
    program.model.finish()
    program.model.start(m.START_BIST)
    program.model.finish()
    program.check_registers()
    program.tap_ir(IR_BIST_STATUS)
    program.tap_poll(53, 0b010, 0b111)
    program.acknowledge()

    # trst_n alone during a bist run: the core completes it, the tap shows nothing
    program.mark()
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1)
    program.poll(m.STATUS, m.BUSY, m.BUSY)
    program.tap_trst(2)
    program.tap_ir(IR_BIST_STATUS)
    program.tap_dr(53, expect=0, mask=0b111)
    program.poll(m.STATUS, m.BIST_DONE, m.BIST_DONE | m.BUSY)
    program.model.start(m.START_BIST)
    program.model.finish()
    program.check_registers()
    program.tap_dr(53, expect=0, mask=0b111)
    program.tap_reset()
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)

    # a passing TAP run against a core reset just after it ended: the TAP
    # reports its result
    program.mark()
    tap_reset_sweep(program, "tap_result_reset", TAP_RESULT_OFFSETS, False)

    # tck stopped in Pause-DR or Shift-DR of a BIST_CTRL scan while core_rst_n
    # falls and rises: the update, at the third rising edge of tck after it runs
    # again, comes long after the interface's bound, so the run takes place
    for state, reset_edges, resume_clocks in (("pause", 3, 150), ("pause", 13, 600),
                                              ("shift", 3, 600), ("shift", 13, 150)):
        program.mark()
        program.tap_ir(IR_BIST_CTRL)
        program.tap_stop(state, reset_edges, resume_clocks)
        program.model.reset_core()
        program.model.release_core()
        program.tap_ir(IR_BIST_STATUS)
        program.tap_poll(53, 0b010, 0b011, tries=40, check=(0b010, 0b111))
        program.model.start(m.START_BIST)
        program.model.finish()
        program.read(m.STATUS, expect=m.BIST_DONE, mask=m.BIST_DONE | m.BIST_FAIL | m.BUSY)
        program.check_registers()
        program.acknowledge()

    # tck stopped in Run-Test/Idle while a TAP run is abandoned by a core reset:
    # the pending request ends with done and fail set once tck runs again
    program.mark()
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1)
    program.poll(m.STATUS, m.BUSY, m.BUSY)
    program.tap_stop("idle", 3, 150)
    program.model.reset_core()
    for bank in program.model.banks:
        bank.words = [m.UNKNOWN] * m.WORDS
    program.model.release_core()
    program.tap_ir(IR_BIST_STATUS)
    program.tap_poll(53, 0b010, 0b011, tries=40, check=(0b110, 0b111))
    program.check_registers()
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    program.acknowledge()
    program.finish()
    return program


def tap_result(model, fail):
    """BIST_STATUS after a finished run: done, fail and the 50 flags."""
    return 0b010 | (int(fail) << 2) | (model.bist_flags() << 3)


# The core reset falls 40 ns before to 104 ns after the clock edge at which the
# west port reopens at the end of a TAP BIST run on the faulted macros, where
# the TAP must report done with the fail bit: the result, or the failed end of
# a pending request.
BIST_RESET_OFFSETS = [-40000 + round(index * 144000 / 35) for index in range(36)]

# core resets from 5 ns to 40 ns after the clock edge at which the port reopens
# at the end of a passing TAP run, in steps of 1 ns, where the TAP must report
# the run's result, done with fail 0, while its view of the readiness falls
# before its acknowledge synchronizer has seen the acknowledge. The run's
# acknowledge rises a few clocks after the reopening: at the bench's clock
# periods a reset that falls up to 4 ns after it acts before the acknowledge,
# and the TAP then rightly reports the failed end of a pending request.
TAP_RESULT_OFFSETS = range(5000, 40001, 1000)


def tap_reset_sweep(program, name, offsets, fail):
    """TAP BIST runs against a core reset offset from the reopening of the port
    at their end, after one run without a reset that measures the run. fail
    is the fail bit that every run must report."""
    program.case("%s without a reset" % name)
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1, background=True)
    program.probe_run(PROBE_SLOT, 0)
    program.tap_wait()
    program.model.start(m.START_BIST)
    program.model.finish()
    program.tap_ir(IR_BIST_STATUS)
    program.tap_poll(53, 0b010, 0b011, tries=40, check=(tap_result(program.model, fail), (1 << 53) - 1))
    program.read(m.STATUS)
    for offset in (m.BIST_FAIL0, m.BIST_FAIL1, m.BIST_FAIL2):
        program.read(offset)
    program.acknowledge()

    for offset in offsets:
        program.case("%s fall %d ps from the reopening" % (name, offset))
        program.tap_ir(IR_BIST_CTRL)
        program.tap_dr(1, data_in=1, background=True)
        program.reset_near_opening(PROBE_SLOT, 0, offset)
        program.tap_wait()
        program.model.reset_core()
        program.model.release_core()
        program.tap_ir(IR_BIST_STATUS)
        program.tap_poll(53, 0b010, 0b011, tries=40, check=(0b010 | int(fail) << 2, 0b111))
        program.read(m.STATUS, retry=True)
    program.sweep_end(name)


def build_bist_fault():
    program = Program("bist_fault", 10, BIST_FAULTS)
    # traffic keeps away from the faulty state bank, whose old words the model does not predict
    clean = [slot for slot in range(m.BANKS) if slot * 3 + m.STATE not in BIST_FAULTS.flags]
    program.start()

    # march bist through the tap: the fail bit and exactly the flags of the faulted macros
    program.mark()
    program.clock(random_writes(program, clean), strobe=True)
    program.idle(8)
    program.tap_ir(IR_BIST_CTRL)
    program.tap_dr(1, data_in=1)
    program.tap_ir(IR_BIST_STATUS)
    program.tap_poll(53, 0b010, 0b011, tries=40)
    program.model.start(m.START_BIST)
    program.model.finish()
    assert program.model.status & m.BIST_FAIL and program.model.bist_words() == (0x000106, 0x000230, 0x000003)
    result = tap_result(program.model, True)
    program.tap_dr(53, expect=result, mask=(1 << 53) - 1)
    program.read(m.STATUS)
    program.check_registers()
    program.acknowledge()

    # a run through CONTROL starts by clearing the flags of the last run; they
    # read 0 until the stuck bit meets its first background of ones, then the
    # same flags return
    program.mark()
    program.clock(random_writes(program, clean), strobe=True)
    program.idle(8)
    program.write(m.CONTROL, m.START_BIST)
    program.idle(BIST_CLEARED_READ)
    program.model.bist_cleared()
    program.read(m.STATUS, expect=m.BUSY, mask=m.BUSY)
    for offset in (m.BIST_FAIL0, m.BIST_FAIL1, m.BIST_FAIL2):
        program.read(offset)
    program.wait_idle()
    program.check_registers()
    program.acknowledge()

    # the tap keeps the result of its own request
    program.tap_dr(53, expect=result, mask=(1 << 53) - 1)

    # a core reset clears the flags, and traffic runs again
    program.mark()
    program.core_reset(0)
    program.model.reset_core()
    program.idle(16)
    program.read(m.BIST_FAIL0)
    program.core_reset(1)
    program.model.release_core()
    program.idle(16)
    program.check_registers()
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    program.acknowledge()
    for index in range(24):
        program.clock(random_writes(program, clean, 16), strobe=index % 6 == 5)
    program.idle(8)
    program.check_registers()

    # a core reset around the end of a failing run through the tap
    program.mark()
    tap_reset_sweep(program, "bist_reset", BIST_RESET_OFFSETS, True)
    program.finish()
    return program


def build_record_fault():
    program = Program("record_fault", 11, RECORD_FAULTS)
    program.start()
    faulty = RECORD_FAULTS.slot(RECORD_FAULTS.flags[0])
    others = [slot for slot in range(m.BANKS) if slot // m.BANKS_PER_LANE != faulty // m.BANKS_PER_LANE]

    # the faulty meta ring reads cycle 13 (binary 1101) as 9, which lies at
    # distance 4 from the newest cycle, 13, just outside a reverse of 4 steps
    # whose floor (9) is odd. Cycle 11 (1011) reads true. The faulty bank is
    # the only bank of its lane with records in the window; the other lanes
    # have records in every cycle.
    program.mark()
    for cycle in range(13):
        writes = random_writes(program, others)
        if cycle == 11:
            writes[faulty] = 40
        program.clock(writes, strobe=True)
    program.idle(8)
    program.check_registers()
    closing = random_writes(program, others)
    closing[faulty] = 41
    program.write(m.STEPS, 4)
    program.write(m.CONTROL, m.START_REVERSE)
    program.poll(m.STATUS, m.ARMED, m.ARMED)
    program.clock(closing, strobe=True)
    restored = program.model.restored
    assert program.model.replay_failed and program.model.steps_done == 4
    assert not any(restored[slot] for slot in range(m.BANKS) if slot not in others)
    assert all(restored[slot] for slot in others)
    program.expect_restores()
    program.wait_idle()
    assert program.model.status & m.REPLAY_ERROR
    program.restore_end()
    program.check_registers()
    program.acknowledge()

    # the record that failed stopped its lane: the faulty bank restored
    # nothing, the other lanes restored every record; both show through old words
    program.mark()
    for address in range(m.WORDS):
        program.clock({slot: address for slot in range(m.BANKS)}, strobe=address == m.WORDS - 1)
    program.idle(8)
    program.check_registers()

    # the next reverse pops again: cycles 10 (1010) and 11 (1011) read true
    program.mark()
    program.clock(random_writes(program, range(m.BANKS)))
    program.reverse(2, {slot: 7 * slot for slot in range(m.BANKS)})
    program.clock({slot: 7 * slot for slot in range(m.BANKS)}, strobe=True)
    program.idle(8)
    program.check_registers()
    program.finish()
    return program


def build_record_newer():
    program = Program("record_newer", 12, NEWER_FAULTS)
    program.start()
    banks = range(m.BANKS)

    def failing_reverse(cycles, record_cycles, steps, reads, restored):
        """From a core reset, cycles 0 to cycles - 1 with one record in every
        bank in each of record_cycles, and a closing cycle without one. One
        record of each bank must read as reads, all others true, and each bank
        must stop after restoring restored records."""
        for cycle in range(cycles):
            program.clock(random_writes(program, banks) if cycle in record_cycles else None, strobe=True)
        program.idle(8)
        program.check_registers()
        for slot in banks:
            sequences = [sequence for _, _, sequence, _ in program.model.banks[slot].ring]
            read = [NEWER_FAULTS.read(slot * 3 + m.META, None, sequence << m.META_SEQUENCE_LOW) >> m.META_SEQUENCE_LOW
                    for sequence in sequences]
            assert [value for value, sequence in zip(read, sequences) if value != sequence] == [reads]
        program.write(m.STEPS, steps)
        program.write(m.CONTROL, m.START_REVERSE)
        program.poll(m.STATUS, m.ARMED, m.ARMED)
        program.clock(strobe=True)
        assert program.model.replay_failed and program.model.steps_done == steps
        assert all(len(program.model.restored[slot]) == restored for slot in banks)
        program.expect_restores()
        program.wait_idle()
        assert program.model.status & m.REPLAY_ERROR
        program.restore_end()
        program.check_registers()
        program.acknowledge()

        # what the stopped lanes restored, seen through old words
        for address in range(m.WORDS):
            program.clock({slot: address for slot in banks}, strobe=address == m.WORDS - 1)
        program.idle(8)
        program.check_registers()

    # each case starts its cycles from 0
    def core_reset():
        program.core_reset(0)
        program.model.reset_core()
        program.idle(16)
        program.core_reset(1)
        program.model.release_core()
        program.idle(16)

    # records of cycles 2, 3, 5, 6 and 7 in a reverse of 9 steps from cycle 8:
    # cycle 5 (101) reads as 7 (111), newer than cycle 6 popped before it, and
    # the others have bit 1 set
    program.mark()
    failing_reverse(8, (2, 3, 5, 6, 7), 9, 7, 2)

    # the same across sequence number 256 from cycle 103 (hex): FD reads as FF,
    # newer than FE, while both lie below 100 and take the borrow of the low byte
    program.mark()
    core_reset()
    failing_reverse(0x103, (0xFA, 0xFB, 0xFD, 0xFE, 0x102), 12, 0xFF, 2)

    # cycle 105 (hex) reads as 107, newer than the newest cycle, 106, as the
    # first record popped. In a reverse of 256 steps its low byte lies within
    # the window, so only the upper sequence bits show it.
    program.mark()
    core_reset()
    failing_reverse(0x106, (0x102, 0x103, 0x105), 256, 0x107, 0)

    # records of cycles 2 (10) and 3 (11) read true, and a reverse of 2 steps
    # restores normally
    program.mark()
    core_reset()
    program.clock(strobe=True)
    program.clock(strobe=True)
    program.clock(random_writes(program, banks), strobe=True)
    program.idle(8)
    program.reverse(2, random_writes(program, banks))
    assert program.model.steps_done == 2 and not program.model.status & m.REPLAY_ERROR
    program.clock({slot: 7 * slot for slot in banks}, strobe=True)
    program.idle(8)
    program.check_registers()
    program.finish()
    return program


# the bank whose ring the overwrite program fills, and a bank of another lane
OVERWRITE_SLOT = 0
OTHER_SLOT = 13
# Positions of the overwriting strobe in the trials, in core clocks from the
# aligned clock, where the access is queued at position QUEUED. The first
# position of each list must give the outcome of an earlier strobe and the last
# one that of a later strobe. RTL simulation at the bench's clock periods found
# the outcome changing between positions 6 and 7 against a STATUS access,
# between 13 and 14 against a clear or bist start and between 12 and 13
# against a reverse start.
TRIAL_CLOCKS = 30
SAME_CLOCK_OFFSETS = range(2, 12)
CLOSE_OFFSETS = (9, 12, 13, 14, 15, 18)
BIST_OFFSETS = (13, 14)
ARM_OFFSETS = (9, 12, 13, 14, 17)


def first_writes(program, slot, records):
    """records first writes to one bank in as many clocks, the last with the strobe"""
    for index in range(records):
        program.clock({slot: index}, strobe=index == records - 1)


def fill_ring(program, slot):
    """Two cycles of 128 records, which fill an empty ring to exactly 256."""
    first_writes(program, slot, 128)
    first_writes(program, slot, 128)


def same_state(first, second):
    def state(model):
        return (model.cycle, model.table_occupancy, model.table, model.status, model.steps,
                model.irq_enable, model.steps_done, model.dropped_writes, model.dropped_strobes,
                model.bist_fail, [(bank.ring, bank.words, bank.open_count) for bank in model.banks])
    return state(first) == state(second)


def same_clock_trials(program, slot):
    """A strobe that overwrites, swept against a STATUS read and then against a
    write of 1 to bit 8 that starts at the same hclk phase. The read sees the
    bit set exactly when the set comes before the clock of the access, so the
    write must leave it clear in those trials and set in all others, the trial
    whose set falls in the clock of the write included."""
    for number, offset in enumerate(SAME_CLOCK_OFFSETS):
        program.mark()
        program.clock({slot: number % m.WORDS})
        program.align()
        for position in range(TRIAL_CLOCKS):
            if position == QUEUED:
                program.read(m.STATUS, mask=0, background=True)
            program.clock(strobe=position == offset)
        program.ahb_wait()
        program.idle(8)
        program.branch(m.STATUS, m.RING_OVERWRITE, m.RING_OVERWRITE, "set_before_%d" % number, last=True)

        tag = program.tag
        base = program.model
        forks = []
        for before in (False, True):
            if before:
                program.label("set_before_%d" % number)
            program.tag = tag
            program.model = base.copy()
            forks.append(program.model)
            if (not before and number == 0) or (before and number == len(SAME_CLOCK_OFFSETS) - 1):
                program.fail_here(300 + number)
            program.write(m.STATUS, m.RING_OVERWRITE)
            program.read(m.STATUS)
            program.clock({slot: (number + 64) % m.WORDS})
            program.align()
            for position in range(TRIAL_CLOCKS):
                if position == QUEUED:
                    program.write(m.STATUS, m.RING_OVERWRITE, apply=False, background=True)
                strobe = position == offset
                if strobe and not before:
                    program.model.write(m.STATUS, m.RING_OVERWRITE)
                program.clock(strobe=strobe)
                if strobe and before:
                    program.model.write(m.STATUS, m.RING_OVERWRITE)
            program.ahb_wait()
            program.idle(8)
            assert bool(program.model.status & m.RING_OVERWRITE) != before
            program.read(m.STATUS)
            program.write(m.STATUS, m.RING_OVERWRITE)
            if not before:
                program.jump("set_joined_%d" % number)
        program.label("set_joined_%d" % number)
        assert same_state(*forks)
        program.model = forks[0]


def close_trials(program, slot, start, offsets):
    """A lone strobe that would overwrite, swept against a clear or BIST start.
    DROPPED_STROBES tells whether the port took it; bit 8 must follow."""
    for number, offset in enumerate(offsets):
        name = "%s_%d" % ("clear" if start == m.START_CLEAR else "bist", number)
        program.mark()
        fill_ring(program, slot)
        program.clock({slot: 100})
        program.align()
        taken = program.model.copy()
        taken.clock(True, {})
        taken.start(start)
        dropped = program.model
        dropped.start(start)
        dropped.clock(True, {})
        for position in range(max(offset, QUEUED) + 1):
            if position == QUEUED:
                program.write(m.CONTROL, start, apply=False, background=True)
            program.emit_clock(position == offset, {}, {})
        program.ahb_wait()
        program.poll(m.STATUS, 0, m.BUSY, tries=1000)
        program.branch(m.DROPPED_STROBES, 1, FULL, "dropped_" + name)

        for model in (taken, dropped):
            if model is dropped:
                program.label("dropped_" + name)
            program.model = model
            if (model is taken and number == len(offsets) - 1) or (model is dropped and number == 0):
                program.fail_here(400 + number)
            model.finish()
            assert bool(model.status & m.RING_OVERWRITE) == (model is taken)
            for register in (m.STATUS, m.CYCLE, m.TABLE_OCCUPANCY, m.DROPPED_STROBES, m.RING_OCCUPANCY + 4 * slot):
                program.read(register)
            program.acknowledge()
            if model is dropped:
                program.clock(strobe=True)
            program.write(m.CONTROL, m.START_CLEAR)
            program.wait_idle()
            program.acknowledge()
            if model is taken:
                program.jump("closed_" + name)
        program.label("closed_" + name)
        assert same_state(taken, dropped)
        program.model = taken


def arm_trials(program, slot):
    """A strobe that overwrites, swept against a reverse start. The port takes
    it before the arm or as the closing strobe, and bit 8 is set either way."""
    program.write(m.STEPS, 1)
    for number, offset in enumerate(ARM_OFFSETS):
        program.mark()
        fill_ring(program, slot)
        program.clock({slot: 100})
        program.align()
        early = program.model.copy()
        early.clock(True, {})
        early.start(m.START_REVERSE)
        closing = program.model
        closing.start(m.START_REVERSE)
        closing.clock(True, {})
        for position in range(max(offset, QUEUED) + 1):
            if position == QUEUED:
                program.write(m.CONTROL, m.START_REVERSE, apply=False, background=True)
            program.emit_clock(position == offset, {}, {})
        program.ahb_wait()
        program.idle(8)
        program.branch(m.STATUS, m.ARMED, m.ARMED, "armed_%d" % number)

        for model in (closing, early):
            if model is early:
                program.label("armed_%d" % number)
            program.model = model
            if (model is closing and number == 0) or (model is early and number == len(ARM_OFFSETS) - 1):
                program.fail_here(500 + number)
            if model is early:
                program.clock(strobe=True)
            program.expect_restores()
            program.wait_idle()
            program.restore_end()
            assert model.status & m.RING_OVERWRITE
            program.check_registers()
            program.acknowledge()
            if model is closing:
                program.clock(strobe=True)
            program.write(m.CONTROL, m.START_CLEAR)
            program.wait_idle()
            program.acknowledge()
            if model is closing:
                program.jump("reversed_%d" % number)
        program.label("reversed_%d" % number)
        assert same_state(early, closing)
        program.model = early


def build_ring_overwrite():
    program = Program("ring_overwrite", 13)
    slot = OVERWRITE_SLOT
    program.start()

    def settled(bank=slot):
        program.idle(8)
        program.read(m.STATUS)
        program.read(m.RING_OCCUPANCY + 4 * bank)

    # identification on both ports
    program.mark()
    program.read(m.ID)
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
    program.tap_ir(IR_IDCODE)
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)

    # 255 records, one more to exactly 256, which overwrites nothing, then one past it
    program.mark()
    for records in (128, 127, 1):
        first_writes(program, slot, records)
        settled()
    assert program.model.ring_occupancy(slot) == 256 and not program.model.status & m.RING_OVERWRITE
    first_writes(program, slot, 1)
    settled()
    assert program.model.status & m.RING_OVERWRITE

    # the interrupt through enable bit 8 alone, and a one in bit 8 alone clears it
    program.mark()
    program.check_irq()
    program.write(m.IRQ_ENABLE, m.STICKY_BITS & ~m.RING_OVERWRITE)
    program.read(m.IRQ_ENABLE)
    program.check_irq()
    program.write(m.IRQ_ENABLE, m.RING_OVERWRITE)
    program.read(m.IRQ_ENABLE)
    program.check_irq()
    program.write(m.STATUS, m.STICKY_BITS & ~m.RING_OVERWRITE)
    program.read(m.STATUS)
    program.check_irq()
    program.write(m.STATUS, m.RING_OVERWRITE)
    program.read(m.STATUS)
    program.check_irq()
    first_writes(program, slot, 1)
    settled()
    program.check_irq()
    program.write(m.IRQ_ENABLE, 0)
    program.check_irq()
    program.write(m.IRQ_ENABLE, m.STICKY_BITS)
    program.read(m.IRQ_ENABLE)
    program.check_irq()
    program.write(m.STATUS, m.RING_OVERWRITE)
    program.read(m.STATUS)
    program.check_irq()
    program.write(m.IRQ_ENABLE, 0)

    # a reverse that pops from a full ring sets nothing
    program.mark()
    program.reverse(2)
    assert program.model.steps_done == 2

    # three cycles of 128 records in a bank of another lane, then a reverse
    # that stops at the records held and leaves bit 8 set
    program.mark()
    for _ in range(3):
        first_writes(program, OTHER_SLOT, 128)
        settled(OTHER_SLOT)
    assert program.model.status & m.RING_OVERWRITE
    program.reverse(4)
    assert program.model.steps_done == 3

    # clear and bist set nothing on a full ring, and keep a bit 8 that is set
    for start in (m.START_CLEAR, m.START_BIST):
        program.mark()
        program.write(m.CONTROL, m.START_CLEAR)
        program.wait_idle()
        program.acknowledge()
        fill_ring(program, slot)
        settled()
        program.write(m.CONTROL, start)
        program.wait_idle()
        assert not program.model.status & m.RING_OVERWRITE
        program.check_registers()
        program.acknowledge()
        program.write(m.CONTROL, m.START_CLEAR)
        program.wait_idle()
        program.acknowledge()
        fill_ring(program, slot)
        first_writes(program, slot, 1)
        settled()
        program.write(m.CONTROL, start)
        program.wait_idle()
        assert program.model.status & m.RING_OVERWRITE
        program.check_registers()
        program.acknowledge()
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    program.acknowledge()

    # a set and a write of 1 in one clock
    program.mark()
    fill_ring(program, slot)
    same_clock_trials(program, slot)

    # an overwriting strobe against the start of a clear, a bist run and a reverse
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    program.acknowledge()
    close_trials(program, slot, m.START_CLEAR, CLOSE_OFFSETS)
    close_trials(program, slot, m.START_BIST, BIST_OFFSETS)
    arm_trials(program, slot)

    # hresetn alone during overwriting traffic: the bit and the interrupt go on in
    # the core, and the first transfer after the reset reads and clears the bit
    program.mark()
    fill_ring(program, slot)
    program.write(m.IRQ_ENABLE, m.RING_OVERWRITE)
    program.host_reset(40)
    for index in range(12):
        program.clock(random_writes(program, range(m.BANKS)), strobe=index == 5)
    assert program.model.status & m.RING_OVERWRITE
    program.emit(OP_WAIT_HCLK | field(12, 8, 32))
    program.emit(OP_CHECK_IRQ | field(1, 8, 1))
    program.read(m.STATUS)
    program.check_irq()
    program.host_reset(4)
    program.write(m.STATUS, m.RING_OVERWRITE)
    program.read(m.STATUS)
    program.check_irq()

    # core_rst_n alone during overwriting traffic clears the bit with the occupancies
    program.mark()
    program.write(m.IRQ_ENABLE, m.RING_OVERWRITE)
    for index in range(24):
        program.clock(random_writes(program, range(m.BANKS)), strobe=index % 4 == 3)
    program.idle(8)
    program.read(m.STATUS)
    program.check_irq()
    uncertain = []
    for index in range(8):
        if index == 6:
            program.core_reset(0)
        tagged = program.clock(random_writes(program, range(m.BANKS), 64), maybe=True)
        uncertain += [(bank, address) for bank, (address, _) in tagged.items()]
    program.model.reset_core(uncertain)
    program.idle(4)
    program.read(m.STATUS)
    program.read(m.ID)
    program.core_reset(1)
    program.model.release_core()
    program.idle(1)
    # the core is still in reset behind its synchronizer and re-timing flop
    program.read(m.STATUS, error=True)
    program.idle(16)
    program.read(m.STATUS)
    program.read(m.IRQ_ENABLE)
    program.check_irq()
    program.read(m.RING_OCCUPANCY + 4 * slot)

    # the ring fills again from empty
    program.mark()
    program.write(m.CONTROL, m.START_CLEAR)
    program.wait_idle()
    program.acknowledge()
    fill_ring(program, slot)
    settled()
    first_writes(program, slot, 1)
    settled()
    assert program.model.status & m.RING_OVERWRITE

    # trst_n alone: the first scan reads the new IDCODE
    program.mark()
    program.tap_trst(2)
    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
    program.read(m.ID)
    program.finish()
    return program


def check_fault_runs(programs):
    """The fault programs need their plusargs in every design file's runs."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    missing = []
    for path in DESIGN_FILES:
        with open(os.path.join(root, path)) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
        for program in programs:
            run = "+test=%s %s" % (program.name, program.faults.plusargs())
            if run not in runs:
                missing.append("%s lacks the run \"%s\"" % (path, run))
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    faulted = []
    for build in (build_sustained, build_workload, build_reset_core, build_reset_host, build_arm,
                  build_exhaust, build_ahb, build_tap, build_bist_fault, build_record_fault,
                  build_record_newer, build_ring_overwrite):
        program = build()
        path = program.save(arguments.out)
        size = os.path.getsize(path)
        total += size
        if program.faults is not None:
            faulted.append(program)
        print("%s: %d operations, %d bytes%s" % (path, len(program.ops), size,
                                                 ", plusargs: +test=%s %s" % (program.name, program.faults.plusargs()) if program.faults else ""))
    print("total %d bytes" % total)
    missing = check_fault_runs(faulted)
    for line in missing:
        print("error: " + line)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
