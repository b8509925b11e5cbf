"""Transaction-level reference model of shiso_ckpt.

Words are held as write tags. A tag names the write that produced a word, and
the testbench turns it into data with write_data(). Tag 0 is the zero word and
UNKNOWN marks a word whose content the interface leaves undefined.

MacroFaults describes the stuck read bits that the bench's +macro_fault
plusargs place in the macro models. The model predicts the BIST fail flags
they set and, for a meta ring, the records that then fail their check.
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

# ID revision field 0x01 and IDCODE version field 2
ID_VALUE = 0x5C4B0101
IDCODE = 0x25C4B001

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
RING_OVERWRITE = 1 << 8
STICKY_BITS = 0x1FC

# control bits
START_REVERSE = 1 << 0
START_CLEAR = 1 << 1
START_BIST = 1 << 2


# fail flags: 12 per lane (state bank, value ring, meta ring of banks 0 to 3),
# then the two cycle-table macros
MACROS_PER_LANE = 12
FLAGS = LANES * MACROS_PER_LANE + 2
STATE, VALUE, META = range(3)
META_VALID_BIT = 31
META_SEQUENCE_LOW = 7
META_ADDRESS_MASK = 0x7F


class MacroFaults:
    """Read bit `bit` stuck at `value` in the macros of the given flag numbers,
    in every read or only in reads of `address`, as one run's plusargs give it."""

    def __init__(self, flags, bit, value=0, address=None):
        self.flags = tuple(sorted(set(flags)))
        self.bit = bit
        self.value = value
        self.address = address
        for flag in self.flags:
            assert 0 <= flag < FLAGS
            assert 0 <= bit < self.width(flag), (flag, bit)

    @staticmethod
    def role(flag):
        return None if flag >= LANES * MACROS_PER_LANE else flag % 3

    @staticmethod
    def slot(flag):
        """The bank (0 to 15) that owns a lane macro."""
        return flag // 3

    @staticmethod
    def width(flag):
        return 32 if MacroFaults.role(flag) == META else 64

    @staticmethod
    def depth(flag):
        return WORDS if MacroFaults.role(flag) == STATE else RING_DEPTH

    @staticmethod
    def instance(flag):
        """A pattern of the models' +macro_fault that names this macro alone, in
        the RTL (u_lane0.g_bank[1].u_bank...) and in a flattened lane netlist
        (u_lane0.u_g_bank[1].u_bank...); '*' stands for any text."""
        if MacroFaults.role(flag) is None:
            return "u_cycle_table.*g_macro[%d].u_row" % (flag - LANES * MACROS_PER_LANE)
        lane, macro = divmod(flag, MACROS_PER_LANE)
        bank, role = divmod(macro, 3)
        return "u_lane%d.*g_bank[%d].u_bank.%s" % (lane, bank, ("u_state", "u_value", "u_meta")[role])

    def plusargs(self):
        words = ["+macro_fault=" + ",".join(self.instance(flag) for flag in self.flags),
                 "+macro_fault_bit=%d" % self.bit]
        if self.value:
            words.append("+macro_fault_value=1")
        if self.address is not None:
            words.append("+macro_fault_addr=%d" % self.address)
        return " ".join(words)

    def failing_flags(self):
        """March C- reads both backgrounds at every address, so a stuck bit fails
        its macro unless it sits at an address that the macro does not have."""
        return [flag for flag in self.flags if self.address is None or self.address < self.depth(flag)]

    def hits(self, flag, address):
        """Whether a read of this macro at this address (None where the model
        does not know it) meets the stuck bit."""
        if flag not in self.flags:
            return False
        if self.address is None:
            return True
        assert address is not None, "the ring address of a read from a faulty macro is not known"
        return address == self.address

    def read(self, flag, address, word):
        """A word as the macro reads it at this address."""
        if not self.hits(flag, address):
            return word
        return (word & ~(1 << self.bit)) | (self.value << self.bit)


NO_FAULTS = MacroFaults((), 0)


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
        self.overwriting = False
        # ring address of the next push; the bench holds reset from the start
        self.pointer = 0

    def forget_history(self):
        self.flags = [False] * WORDS
        self.open_count = 0
        self.overwriting = False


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
        self.faults = NO_FAULTS
        self.replay_failed = False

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
        if old != UNKNOWN and self.faults.hits(slot * 3 + STATE, address):
            raise NotImplementedError("the model does not predict old words read from a faulty state bank")
        if not bank.flags[address]:
            bank.flags[address] = True
            bank.ring.append((address, old, self.cycle & SEQUENCE_MASK, bank.pointer))
            if bank.pointer is not None:
                bank.pointer = (bank.pointer + 1) % RING_DEPTH
            if len(bank.ring) > RING_DEPTH:
                bank.ring.pop(0)
                bank.overwriting = True
            bank.open_count += 1
        bank.words[address] = tag
        return old

    def _end_cycle(self):
        counts = []
        for bank in self.banks:
            counts.append(bank.open_count)
            # a record of this cycle displaced one of an earlier cycle
            if bank.overwriting:
                self.status |= RING_OVERWRITE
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
            self.run_bist(self.bist_words())
        elif self.operation == "reverse":
            assert self.port == "closed", "reverse has not seen its closing strobe"
            self.status |= REVERSE_DONE
            if self.steps_done < self.steps:
                self.status |= HISTORY_EXHAUSTED
            if self.replay_failed:
                self.status |= REPLAY_ERROR
            self.replay_failed = False
        self.status &= ~(BUSY | ARMED)
        self.port = "open"
        self.operation = None

    def bist_flags(self):
        """The fail flags that a March run sets, as one number with flag i at bit i."""
        flags = 0
        for flag in self.faults.failing_flags():
            flags |= 1 << flag
        return flags

    def bist_words(self):
        """The fail flags as BIST_FAIL0 to BIST_FAIL2 hold them."""
        flags = self.bist_flags()
        return tuple((flags >> (24 * word)) & 0xFFFFFF for word in range(3))

    def bist_cleared(self):
        """A BIST run has started: its bist_clear has cleared the flags of the
        last run, and no faulty word has been read yet."""
        assert self.operation == "bist"
        self.bist_fail = [0, 0, 0]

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
        if self.table_occupancy and any(self.faults.role(flag) is None for flag in self.faults.flags):
            raise NotImplementedError("the model does not predict rows read from a faulty cycle table")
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
        # each bank's records as popped, newest first, and the index of the first
        # one that fails its check as the meta ring reads it
        popped = []
        failed_at = [None] * BANKS
        for slot, bank in enumerate(self.banks):
            distance = 0
            checked = 0
            records = []
            for index in range(totals[slot]):
                address, old, sequence, place = bank.ring.pop()
                if bank.pointer is not None:
                    bank.pointer = (bank.pointer - 1) % RING_DEPTH
                    assert place == bank.pointer, "model ring address out of step"
                step_distance = (newest - sequence) & SEQUENCE_MASK
                assert distance <= step_distance < steps, "model ring out of order"
                distance = step_distance
                if self.faults.hits(slot * 3 + VALUE, place):
                    raise NotImplementedError("the model does not predict words popped from a faulty value ring")
                word = self.faults.read(slot * 3 + META, place, (1 << META_VALID_BIT) | (sequence << META_SEQUENCE_LOW) | address)
                read_distance = (newest - (word >> META_SEQUENCE_LOW)) & SEQUENCE_MASK
                passed = bool((word >> META_VALID_BIT) & 1) and checked <= read_distance < steps
                if not passed and failed_at[slot] is None:
                    failed_at[slot] = index
                checked = read_distance
                records.append((word & META_ADDRESS_MASK, old))
            popped.append(records)

        # a failing record stops every bank of its lane; the other lanes finish
        for slot, bank in enumerate(self.banks):
            lane = slot // BANKS_PER_LANE
            stops = [index for index in failed_at[lane * BANKS_PER_LANE:(lane + 1) * BANKS_PER_LANE] if index is not None]
            stop = min(stops) if stops else len(popped[slot])
            if stops and failed_at[slot] != stop:
                # the specification does not say in which clock the other banks stop
                assert len(popped[slot]) <= stop, "bank %d pops in the clock in which its lane stops" % slot
            if len(popped[slot]) > stop:
                # a bank cut short may read ahead of its stop, which moves its ring pointer
                bank.pointer = None
            for address, old in popped[slot][:stop]:
                bank.words[address] = old
                self.restored[slot].append((address, old))
        self.replay_failed = any(index is not None for index in failed_at)

        if self.replay_failed:
            # both occupancies are emptied
            for bank in self.banks:
                bank.ring = []
            self.table = []
            self.table_occupancy = 0
        else:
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
            bank.pointer = 0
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
        self.replay_failed = False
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
