"""Transaction-level reference model of shiso_ckpt.

Words are held as write tags. A tag names the write that produced a word, and
the testbench turns it into data with write_data(). Tag 0 is the zero word and
UNKNOWN marks a word whose content the interface leaves undefined.
"""

import copy

MASK64 = (1 << 64) - 1
UNKNOWN = -1

LANES = 4
BANKS_PER_LANE = 4
BANKS = LANES * BANKS_PER_LANE
WORDS = 128
RING_DEPTH = 256
TABLE_DEPTH = 256
SEQUENCE_MASK = (1 << 24) - 1
COUNTER_MAX = (1 << 32) - 1

ID_VALUE = 0x5C4B0100
IDCODE = 0x15C4B001

# register offsets
ID = 0x000
CONTROL = 0x004
STEPS = 0x008
STATUS = 0x00C
IRQ_ENABLE = 0x010
CYCLE = 0x014
TABLE_OCCUPANCY = 0x018
STEPS_DONE = 0x01C
DROPPED_WRITES = 0x020
DROPPED_STROBES = 0x024
BIST_FAIL0 = 0x028
BIST_FAIL1 = 0x02C
BIST_FAIL2 = 0x030
RING_OCCUPANCY = 0x040

# status bits
BUSY = 1 << 0
ARMED = 1 << 1
REVERSE_DONE = 1 << 2
HISTORY_EXHAUSTED = 1 << 3
REPLAY_ERROR = 1 << 4
CLEAR_DONE = 1 << 5
BIST_DONE = 1 << 6
BIST_FAIL = 1 << 7
STICKY_BITS = 0xFC

# control bits
START_REVERSE = 1 << 0
START_CLEAR = 1 << 1
START_BIST = 1 << 2


def write_data(tag):
    """Data of the write with this tag, shared with the testbench."""
    value = (tag * 0x9E3779B97F4A7C15) & MASK64
    value ^= value >> 29
    value = (value * 0xBF58476D1CE4E5B9) & MASK64
    value ^= value >> 32
    return value


class Bank:

    def __init__(self):
        self.words = [UNKNOWN] * WORDS
        self.flags = [False] * WORDS
        self.ring = []
        self.open_count = 0

    def forget_history(self):
        self.flags = [False] * WORDS
        self.open_count = 0


class Checkpoint:

    def __init__(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.table = []
        self.cycle = 0
        self.table_occupancy = 0
        self.dropped_writes = 0
        self.dropped_strobes = 0
        self.status = 0
        self.steps = 1
        self.irq_enable = 0
        self.steps_done = 0
        self.bist_fail = [0, 0, 0]
        self.port = "open"
        self.operation = None
        self.in_reset = False
        self.restored = [[] for _ in range(BANKS)]

    def copy(self):
        return copy.deepcopy(self)

    # write stream

    def clock(self, strobe, writes):
        """One sampled clock. writes maps slot to (address, tag).

        Returns the east result of every write: ("east", address, old tag) or
        ("dropped",). A strobe that closes an armed reverse runs the reverse.
        """
        results = {}
        if self.in_reset:
            for slot in writes:
                results[slot] = ("ignored",)
            return results

        if self.port == "closed":
            for slot in writes:
                results[slot] = ("dropped",)
                self.dropped_writes = min(self.dropped_writes + 1, COUNTER_MAX)
            if strobe:
                self.dropped_strobes = min(self.dropped_strobes + 1, COUNTER_MAX)
            return results

        for slot, (address, tag) in writes.items():
            results[slot] = ("east", address, self._write(slot, address, tag))

        if strobe:
            self._end_cycle()
            if self.port == "armed":
                self.port = "closed"
                self.status &= ~ARMED
                self._reverse(self.steps)
        return results

    def _write(self, slot, address, tag):
        bank = self.banks[slot]
        old = bank.words[address]
        if not bank.flags[address]:
            bank.flags[address] = True
            bank.ring.append((address, old, self.cycle & SEQUENCE_MASK))
            if len(bank.ring) > RING_DEPTH:
                bank.ring.pop(0)
            bank.open_count += 1
        bank.words[address] = tag
        return old

    def _end_cycle(self):
        counts = []
        for bank in self.banks:
            counts.append(bank.open_count)
            bank.forget_history()
        self.table.append((self.cycle, counts))
        if len(self.table) > TABLE_DEPTH:
            self.table.pop(0)
        self.table_occupancy = min(self.table_occupancy + 1, TABLE_DEPTH)
        self.cycle = (self.cycle + 1) & COUNTER_MAX

    # operations

    def start(self, control):
        """A CONTROL write. Returns True when it ends with ERROR."""
        if self.in_reset:
            return True
        bits = control & 0x7
        if bin(bits).count("1") > 1 or (bits and self.status & BUSY):
            return True
        if bits == START_REVERSE:
            self.status |= BUSY | ARMED
            self.port = "armed"
            self.operation = "reverse"
        elif bits == START_CLEAR:
            self.status |= BUSY
            self.port = "closed"
            self.operation = "clear"
        elif bits == START_BIST:
            self.status |= BUSY
            self.port = "closed"
            self.operation = "bist"
        return False

    def finish(self):
        """The running operation has ended and the port reopens."""
        if self.operation == "clear":
            for bank in self.banks:
                bank.words = [0] * WORDS
                bank.ring = []
                bank.forget_history()
            self.table = []
            self.table_occupancy = 0
            self.status |= CLEAR_DONE
        elif self.operation == "bist":
            self.run_bist()
        elif self.operation == "reverse":
            assert self.port == "closed", "reverse has not seen its closing strobe"
            self.status |= REVERSE_DONE
            if self.steps_done < self.steps:
                self.status |= HISTORY_EXHAUSTED
        self.status &= ~(BUSY | ARMED)
        self.port = "open"
        self.operation = None

    def run_bist(self, fail=(0, 0, 0)):
        for bank in self.banks:
            bank.words = [UNKNOWN] * WORDS
            bank.ring = []
            bank.forget_history()
        self.table = []
        self.table_occupancy = 0
        self.bist_fail = list(fail)
        self.status |= BIST_DONE
        if any(fail):
            self.status |= BIST_FAIL

    def _reverse(self, requested):
        totals = [0] * BANKS
        steps = 0
        while steps < requested and steps < self.table_occupancy:
            counts = self.table[len(self.table) - 1 - steps][1]
            trial = [totals[b] + counts[b] for b in range(BANKS)]
            if any(trial[b] > len(self.banks[b].ring) for b in range(BANKS)):
                break
            totals = trial
            steps += 1

        newest = (self.cycle - 1) & SEQUENCE_MASK
        self.restored = [[] for _ in range(BANKS)]
        for slot, bank in enumerate(self.banks):
            distance = 0
            for _ in range(totals[slot]):
                address, old, sequence = bank.ring.pop()
                step_distance = (newest - sequence) & SEQUENCE_MASK
                assert distance <= step_distance < steps, "model ring out of order"
                distance = step_distance
                bank.words[address] = old
                self.restored[slot].append((address, old))

        if steps:
            del self.table[len(self.table) - steps:]
        self.table_occupancy -= steps
        self.cycle = (self.cycle - steps) & COUNTER_MAX
        self.steps_done = steps

    # resets

    def reset_core(self, uncertain=()):
        """core_rst_n asserted. uncertain lists (slot, address) pairs of
        writes in flight at the assertion, whose state bank write may or may
        not have happened."""
        for slot, address in uncertain:
            self.banks[slot].words[address] = UNKNOWN
        for bank in self.banks:
            bank.ring = []
            bank.forget_history()
        self.table = []
        self.cycle = 0
        self.table_occupancy = 0
        self.dropped_writes = 0
        self.dropped_strobes = 0
        self.status = 0
        self.steps = 1
        self.irq_enable = 0
        self.steps_done = 0
        self.bist_fail = [0, 0, 0]
        self.port = "open"
        self.operation = None
        self.in_reset = True

    def release_core(self):
        self.in_reset = False

    # register port

    def ring_occupancy(self, slot):
        return len(self.banks[slot].ring)

    def read(self, offset, size=2):
        """Returns (error, data)."""
        if size != 2 or offset & 3 or not self._mapped(offset):
            return True, 0
        if offset == ID:
            return False, ID_VALUE
        if self.in_reset:
            return True, 0
        if offset == CONTROL:
            return False, 0
        if offset == STEPS:
            return False, self.steps
        if offset == STATUS:
            return False, self.status
        if offset == IRQ_ENABLE:
            return False, self.irq_enable
        if offset == CYCLE:
            return False, self.cycle
        if offset == TABLE_OCCUPANCY:
            return False, self.table_occupancy
        if offset == STEPS_DONE:
            return False, self.steps_done
        if offset == DROPPED_WRITES:
            return False, self.dropped_writes
        if offset == DROPPED_STROBES:
            return False, self.dropped_strobes
        if BIST_FAIL0 <= offset <= BIST_FAIL2:
            return False, self.bist_fail[(offset - BIST_FAIL0) // 4]
        return False, self.ring_occupancy((offset - RING_OCCUPANCY) // 4)

    def write(self, offset, value, size=2):
        """Returns True when the write ends with ERROR."""
        if size != 2 or offset & 3 or not self._mapped(offset):
            return True
        if offset in (ID, CYCLE, TABLE_OCCUPANCY, STEPS_DONE, BIST_FAIL0,
                      BIST_FAIL1, BIST_FAIL2) or offset >= RING_OCCUPANCY:
            return True
        if self.in_reset:
            return True
        if offset == CONTROL:
            return self.start(value)
        if offset == STEPS:
            if not 1 <= value <= 256:
                return True
            self.steps = value
        elif offset == STATUS:
            self.status &= ~(value & STICKY_BITS)
        elif offset == IRQ_ENABLE:
            self.irq_enable = value & STICKY_BITS
        elif offset == DROPPED_WRITES:
            self.dropped_writes = 0
        elif offset == DROPPED_STROBES:
            self.dropped_strobes = 0
        return False

    def irq(self):
        return bool(self.status & self.irq_enable & STICKY_BITS)

    @staticmethod
    def _mapped(offset):
        if offset <= BIST_FAIL2:
            return True
        return RING_OCCUPANCY <= offset < RING_OCCUPANCY + 4 * BANKS
