diff --git a/model/ckpt_model.py b/model/ckpt_model.py
--- a/model/ckpt_model.py
+++ b/model/ckpt_model.py
@@ -23,8 +23,9 @@ TABLE_DEPTH = 256
 SEQUENCE_MASK = (1 << 24) - 1
 COUNTER_MAX = (1 << 32) - 1
 
-ID_VALUE = 0x5C4B0100
-IDCODE = 0x15C4B001
+# ID revision field 0x01 and IDCODE version field 2
+ID_VALUE = 0x5C4B0101
+IDCODE = 0x25C4B001
 
 # register offsets
 ID = 0x000
@@ -51,7 +52,8 @@ REPLAY_ERROR = 1 << 4
 CLEAR_DONE = 1 << 5
 BIST_DONE = 1 << 6
 BIST_FAIL = 1 << 7
-STICKY_BITS = 0xFC
+RING_OVERWRITE = 1 << 8
+STICKY_BITS = 0x1FC
 
 # control bits
 START_REVERSE = 1 << 0
@@ -160,12 +162,14 @@ class Bank:
         self.flags = [False] * WORDS
         self.ring = []
         self.open_count = 0
+        self.overwriting = False
         # ring address of the next push; the bench holds reset from the start
         self.pointer = 0
 
     def forget_history(self):
         self.flags = [False] * WORDS
         self.open_count = 0
+        self.overwriting = False
 
 
 class Checkpoint:
@@ -237,6 +241,7 @@ class Checkpoint:
                 bank.pointer = (bank.pointer + 1) % RING_DEPTH
             if len(bank.ring) > RING_DEPTH:
                 bank.ring.pop(0)
+                bank.overwriting = True
             bank.open_count += 1
         bank.words[address] = tag
         return old
@@ -245,6 +250,9 @@ class Checkpoint:
         counts = []
         for bank in self.banks:
             counts.append(bank.open_count)
+            # a record of this cycle displaced one of an earlier cycle
+            if bank.overwriting:
+                self.status |= RING_OVERWRITE
             bank.forget_history()
         self.table.append((self.cycle, counts))
         if len(self.table) > TABLE_DEPTH:
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,9 +16,10 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import ckpt_model as m
 
-COMMAND = "python3 model/gen_cases.py"
-# the design files whose bench runs must name the plusargs of the fault programs
-DESIGN_FILES = ("design.json", "designs/ckpt_lane.json")
+COMMAND = "make eco-source"
+# the design file whose bench runs must name the plusargs of the fault
+# programs, which make eco-source places beside this copy
+DESIGN_FILES = ("designs/shiso_ckpt_eco.json",)
 SIGNATURE = 0x5C4B7E57
 
 OP_END = 0x00
@@ -50,6 +51,7 @@ OP_FAIL = 0x19
 OP_TEST_MODE = 0x1A
 OP_RESET_AFTER_CLOSE = 0x1B
 OP_SOLID_START = 0x1C
+OP_ALIGN = 0x1D
 OP_BEGIN = 0xA5
 
 KIND_ACCEPT = 0
@@ -89,6 +91,14 @@ NEWER_FAULTS = m.MacroFaults(range(m.META, m.LANES * m.MACROS_PER_LANE, 3), bit=
 # m2 reads its first background of ones, 768 operations into the run
 BIST_CLEARED_READ = 300
 
+# Window of core falling edges, in ps after a falling edge of hclk, from which
+# trials count their clocks. An access queued six clocks later lies 1.51 to
+# 1.61 ns after a falling edge of hclk. From 1.10 to 2.02 ns the core takes it
+# seven clocks after it is queued (RTL at the bench's clock periods), so every
+# trial meets the core in the same clock.
+ALIGN_WINDOW = (860, 960)
+QUEUED = 6
+
 
 def field(value, low, width):
     assert 0 <= value < (1 << width), (value, width)
@@ -211,9 +221,11 @@ class Program:
     def label(self, name):
         self.labels[name] = len(self.ops)
 
-    def branch(self, offset, value, mask, target):
+    def branch(self, offset, value, mask, target, last=False):
+        """With last, the branch tests the data of the last transfer in place of a new read."""
         self.fixups.append((len(self.ops), target))
-        self.emit(OP_BRANCH | field(offset, 12, 12) | field(value, 24, 32) | field(mask, 56, 32))
+        self.emit(OP_BRANCH | field(offset, 12, 12) | field(value, 24, 32) | field(mask, 56, 32)
+                  | field(int(last), 120, 1))
 
     def jump(self, target):
         self.fixups.append((len(self.ops), target))
@@ -245,6 +257,11 @@ class Program:
         self.emit(OP_WAIT_HCLK | field(12, 8, 32))
         self.emit(OP_CHECK_IRQ | field(int(self.model.irq()), 8, 1))
 
+    def align(self):
+        # the last access's handshake returns to idle first, else it delays the next one
+        self.idle(16)
+        self.emit(OP_ALIGN | field(ALIGN_WINDOW[0], 8, 16) | field(ALIGN_WINDOW[1], 24, 16))
+
     def test_mode(self, level):
         self.emit(OP_TEST_MODE | field(level, 8, 1))
 
@@ -730,12 +747,18 @@ def build_exhaust():
     program.idle(8)
     program.read(m.RING_OCCUPANCY)
     program.reverse(3)
+
+    # the review cases follow a core reset, so that the bench keeps to twelve runs
+    program.mark()
+    program.core_reset(0)
+    program.model.reset_core()
+    program.idle(16)
+    review_cases(program)
     program.finish()
     return program
 
 
-def build_review():
-    program = Program("review", 6)
+def review_cases(program):
     program.start()
 
     # bank a: one record in each older step and 128 in the newest; others one a step
@@ -766,8 +789,6 @@ def build_review():
             program.clock(random_writes(program, range(m.BANKS)), strobe=True)
         program.idle(8)
         program.reverse(10, random_writes(program, range(m.BANKS)))
-    program.finish()
-    return program
 
 
 def build_clear():
@@ -1247,6 +1268,370 @@ def build_record_newer():
     return program
 
 
+# the bank whose ring the overwrite program fills, and a bank of another lane
+OVERWRITE_SLOT = 0
+OTHER_SLOT = 13
+# Positions of the overwriting strobe in the trials, in core clocks from the
+# aligned clock, where the access is queued at position QUEUED. The first
+# position of each list must give the outcome of an earlier strobe and the last
+# one that of a later strobe. RTL simulation at the bench's clock periods found
+# the outcome changing between positions 6 and 7 against a STATUS access,
+# between 13 and 14 against a clear or bist start and between 12 and 13
+# against a reverse start.
+TRIAL_CLOCKS = 30
+SAME_CLOCK_OFFSETS = range(2, 12)
+CLOSE_OFFSETS = (9, 12, 13, 14, 15, 18)
+BIST_OFFSETS = (13, 14)
+ARM_OFFSETS = (9, 12, 13, 14, 17)
+
+
+def first_writes(program, slot, records):
+    """records first writes to one bank in as many clocks, the last with the strobe"""
+    for index in range(records):
+        program.clock({slot: index}, strobe=index == records - 1)
+
+
+def fill_ring(program, slot):
+    """Two cycles of 128 records, which fill an empty ring to exactly 256."""
+    first_writes(program, slot, 128)
+    first_writes(program, slot, 128)
+
+
+def same_state(first, second):
+    def state(model):
+        return (model.cycle, model.table_occupancy, model.table, model.status, model.steps,
+                model.irq_enable, model.steps_done, model.dropped_writes, model.dropped_strobes,
+                model.bist_fail, [(bank.ring, bank.words, bank.open_count) for bank in model.banks])
+    return state(first) == state(second)
+
+
+def same_clock_trials(program, slot):
+    """A strobe that overwrites, swept against a STATUS read and then against a
+    write of 1 to bit 8 that starts at the same hclk phase. The read sees the
+    bit set exactly when the set comes before the clock of the access, so the
+    write must leave it clear in those trials and set in all others, the trial
+    whose set falls in the clock of the write included."""
+    for number, offset in enumerate(SAME_CLOCK_OFFSETS):
+        program.mark()
+        program.clock({slot: number % m.WORDS})
+        program.align()
+        for position in range(TRIAL_CLOCKS):
+            if position == QUEUED:
+                program.read(m.STATUS, mask=0, background=True)
+            program.clock(strobe=position == offset)
+        program.ahb_wait()
+        program.idle(8)
+        program.branch(m.STATUS, m.RING_OVERWRITE, m.RING_OVERWRITE, "set_before_%d" % number, last=True)
+
+        tag = program.tag
+        base = program.model
+        forks = []
+        for before in (False, True):
+            if before:
+                program.label("set_before_%d" % number)
+            program.tag = tag
+            program.model = base.copy()
+            forks.append(program.model)
+            if (not before and number == 0) or (before and number == len(SAME_CLOCK_OFFSETS) - 1):
+                program.fail_here(300 + number)
+            program.write(m.STATUS, m.RING_OVERWRITE)
+            program.read(m.STATUS)
+            program.clock({slot: (number + 64) % m.WORDS})
+            program.align()
+            for position in range(TRIAL_CLOCKS):
+                if position == QUEUED:
+                    program.write(m.STATUS, m.RING_OVERWRITE, apply=False, background=True)
+                strobe = position == offset
+                if strobe and not before:
+                    program.model.write(m.STATUS, m.RING_OVERWRITE)
+                program.clock(strobe=strobe)
+                if strobe and before:
+                    program.model.write(m.STATUS, m.RING_OVERWRITE)
+            program.ahb_wait()
+            program.idle(8)
+            assert bool(program.model.status & m.RING_OVERWRITE) != before
+            program.read(m.STATUS)
+            program.write(m.STATUS, m.RING_OVERWRITE)
+            if not before:
+                program.jump("set_joined_%d" % number)
+        program.label("set_joined_%d" % number)
+        assert same_state(*forks)
+        program.model = forks[0]
+
+
+def close_trials(program, slot, start, offsets):
+    """A lone strobe that would overwrite, swept against a clear or BIST start.
+    DROPPED_STROBES tells whether the port took it; bit 8 must follow."""
+    for number, offset in enumerate(offsets):
+        name = "%s_%d" % ("clear" if start == m.START_CLEAR else "bist", number)
+        program.mark()
+        fill_ring(program, slot)
+        program.clock({slot: 100})
+        program.align()
+        taken = program.model.copy()
+        taken.clock(True, {})
+        taken.start(start)
+        dropped = program.model
+        dropped.start(start)
+        dropped.clock(True, {})
+        for position in range(max(offset, QUEUED) + 1):
+            if position == QUEUED:
+                program.write(m.CONTROL, start, apply=False, background=True)
+            program.emit_clock(position == offset, {}, {})
+        program.ahb_wait()
+        program.poll(m.STATUS, 0, m.BUSY, tries=1000)
+        program.branch(m.DROPPED_STROBES, 1, FULL, "dropped_" + name)
+
+        for model in (taken, dropped):
+            if model is dropped:
+                program.label("dropped_" + name)
+            program.model = model
+            if (model is taken and number == len(offsets) - 1) or (model is dropped and number == 0):
+                program.fail_here(400 + number)
+            model.finish()
+            assert bool(model.status & m.RING_OVERWRITE) == (model is taken)
+            for register in (m.STATUS, m.CYCLE, m.TABLE_OCCUPANCY, m.DROPPED_STROBES, m.RING_OCCUPANCY + 4 * slot):
+                program.read(register)
+            program.acknowledge()
+            if model is dropped:
+                program.clock(strobe=True)
+            program.write(m.CONTROL, m.START_CLEAR)
+            program.wait_idle()
+            program.acknowledge()
+            if model is taken:
+                program.jump("closed_" + name)
+        program.label("closed_" + name)
+        assert same_state(taken, dropped)
+        program.model = taken
+
+
+def arm_trials(program, slot):
+    """A strobe that overwrites, swept against a reverse start. The port takes
+    it before the arm or as the closing strobe, and bit 8 is set either way."""
+    program.write(m.STEPS, 1)
+    for number, offset in enumerate(ARM_OFFSETS):
+        program.mark()
+        fill_ring(program, slot)
+        program.clock({slot: 100})
+        program.align()
+        early = program.model.copy()
+        early.clock(True, {})
+        early.start(m.START_REVERSE)
+        closing = program.model
+        closing.start(m.START_REVERSE)
+        closing.clock(True, {})
+        for position in range(max(offset, QUEUED) + 1):
+            if position == QUEUED:
+                program.write(m.CONTROL, m.START_REVERSE, apply=False, background=True)
+            program.emit_clock(position == offset, {}, {})
+        program.ahb_wait()
+        program.idle(8)
+        program.branch(m.STATUS, m.ARMED, m.ARMED, "armed_%d" % number)
+
+        for model in (closing, early):
+            if model is early:
+                program.label("armed_%d" % number)
+            program.model = model
+            if (model is closing and number == 0) or (model is early and number == len(ARM_OFFSETS) - 1):
+                program.fail_here(500 + number)
+            if model is early:
+                program.clock(strobe=True)
+            program.expect_restores()
+            program.wait_idle()
+            program.restore_end()
+            assert model.status & m.RING_OVERWRITE
+            program.check_registers()
+            program.acknowledge()
+            if model is closing:
+                program.clock(strobe=True)
+            program.write(m.CONTROL, m.START_CLEAR)
+            program.wait_idle()
+            program.acknowledge()
+            if model is closing:
+                program.jump("reversed_%d" % number)
+        program.label("reversed_%d" % number)
+        assert same_state(early, closing)
+        program.model = early
+
+
+def build_ring_overwrite():
+    program = Program("ring_overwrite", 13)
+    slot = OVERWRITE_SLOT
+    program.start()
+
+    def settled(bank=slot):
+        program.idle(8)
+        program.read(m.STATUS)
+        program.read(m.RING_OCCUPANCY + 4 * bank)
+
+    # identification on both ports
+    program.mark()
+    program.read(m.ID)
+    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
+    program.tap_ir(IR_IDCODE)
+    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
+
+    # 255 records, one more to exactly 256, which overwrites nothing, then one past it
+    program.mark()
+    for records in (128, 127, 1):
+        first_writes(program, slot, records)
+        settled()
+    assert program.model.ring_occupancy(slot) == 256 and not program.model.status & m.RING_OVERWRITE
+    first_writes(program, slot, 1)
+    settled()
+    assert program.model.status & m.RING_OVERWRITE
+
+    # the interrupt through enable bit 8 alone, and a one in bit 8 alone clears it
+    program.mark()
+    program.check_irq()
+    program.write(m.IRQ_ENABLE, m.STICKY_BITS & ~m.RING_OVERWRITE)
+    program.read(m.IRQ_ENABLE)
+    program.check_irq()
+    program.write(m.IRQ_ENABLE, m.RING_OVERWRITE)
+    program.read(m.IRQ_ENABLE)
+    program.check_irq()
+    program.write(m.STATUS, m.STICKY_BITS & ~m.RING_OVERWRITE)
+    program.read(m.STATUS)
+    program.check_irq()
+    program.write(m.STATUS, m.RING_OVERWRITE)
+    program.read(m.STATUS)
+    program.check_irq()
+    first_writes(program, slot, 1)
+    settled()
+    program.check_irq()
+    program.write(m.IRQ_ENABLE, 0)
+    program.check_irq()
+    program.write(m.IRQ_ENABLE, m.STICKY_BITS)
+    program.read(m.IRQ_ENABLE)
+    program.check_irq()
+    program.write(m.STATUS, m.RING_OVERWRITE)
+    program.read(m.STATUS)
+    program.check_irq()
+    program.write(m.IRQ_ENABLE, 0)
+
+    # a reverse that pops from a full ring sets nothing
+    program.mark()
+    program.reverse(2)
+    assert program.model.steps_done == 2
+
+    # three cycles of 128 records in a bank of another lane, then a reverse
+    # that stops at the records held and leaves bit 8 set
+    program.mark()
+    for _ in range(3):
+        first_writes(program, OTHER_SLOT, 128)
+        settled(OTHER_SLOT)
+    assert program.model.status & m.RING_OVERWRITE
+    program.reverse(4)
+    assert program.model.steps_done == 3
+
+    # clear and bist set nothing on a full ring, and keep a bit 8 that is set
+    for start in (m.START_CLEAR, m.START_BIST):
+        program.mark()
+        program.write(m.CONTROL, m.START_CLEAR)
+        program.wait_idle()
+        program.acknowledge()
+        fill_ring(program, slot)
+        settled()
+        program.write(m.CONTROL, start)
+        program.wait_idle()
+        assert not program.model.status & m.RING_OVERWRITE
+        program.check_registers()
+        program.acknowledge()
+        program.write(m.CONTROL, m.START_CLEAR)
+        program.wait_idle()
+        program.acknowledge()
+        fill_ring(program, slot)
+        first_writes(program, slot, 1)
+        settled()
+        program.write(m.CONTROL, start)
+        program.wait_idle()
+        assert program.model.status & m.RING_OVERWRITE
+        program.check_registers()
+        program.acknowledge()
+    program.write(m.CONTROL, m.START_CLEAR)
+    program.wait_idle()
+    program.acknowledge()
+
+    # a set and a write of 1 in one clock
+    program.mark()
+    fill_ring(program, slot)
+    same_clock_trials(program, slot)
+
+    # an overwriting strobe against the start of a clear, a bist run and a reverse
+    program.write(m.CONTROL, m.START_CLEAR)
+    program.wait_idle()
+    program.acknowledge()
+    close_trials(program, slot, m.START_CLEAR, CLOSE_OFFSETS)
+    close_trials(program, slot, m.START_BIST, BIST_OFFSETS)
+    arm_trials(program, slot)
+
+    # hresetn alone during overwriting traffic: the bit and the interrupt go on in
+    # the core, and the first transfer after the reset reads and clears the bit
+    program.mark()
+    fill_ring(program, slot)
+    program.write(m.IRQ_ENABLE, m.RING_OVERWRITE)
+    program.host_reset(40)
+    for index in range(12):
+        program.clock(random_writes(program, range(m.BANKS)), strobe=index == 5)
+    assert program.model.status & m.RING_OVERWRITE
+    program.emit(OP_WAIT_HCLK | field(12, 8, 32))
+    program.emit(OP_CHECK_IRQ | field(1, 8, 1))
+    program.read(m.STATUS)
+    program.check_irq()
+    program.host_reset(4)
+    program.write(m.STATUS, m.RING_OVERWRITE)
+    program.read(m.STATUS)
+    program.check_irq()
+
+    # core_rst_n alone during overwriting traffic clears the bit with the occupancies
+    program.mark()
+    program.write(m.IRQ_ENABLE, m.RING_OVERWRITE)
+    for index in range(24):
+        program.clock(random_writes(program, range(m.BANKS)), strobe=index % 4 == 3)
+    program.idle(8)
+    program.read(m.STATUS)
+    program.check_irq()
+    uncertain = []
+    for index in range(8):
+        if index == 6:
+            program.core_reset(0)
+        tagged = program.clock(random_writes(program, range(m.BANKS), 64), maybe=True)
+        uncertain += [(bank, address) for bank, (address, _) in tagged.items()]
+    program.model.reset_core(uncertain)
+    program.idle(4)
+    program.read(m.STATUS)
+    program.read(m.ID)
+    program.core_reset(1)
+    program.model.release_core()
+    program.idle(1)
+    # the core is still in reset behind its synchronizer and re-timing flop
+    program.read(m.STATUS, error=True)
+    program.idle(16)
+    program.read(m.STATUS)
+    program.read(m.IRQ_ENABLE)
+    program.check_irq()
+    program.read(m.RING_OCCUPANCY + 4 * slot)
+
+    # the ring fills again from empty
+    program.mark()
+    program.write(m.CONTROL, m.START_CLEAR)
+    program.wait_idle()
+    program.acknowledge()
+    fill_ring(program, slot)
+    settled()
+    first_writes(program, slot, 1)
+    settled()
+    assert program.model.status & m.RING_OVERWRITE
+
+    # trst_n alone: the first scan reads the new IDCODE
+    program.mark()
+    program.tap_trst(2)
+    program.tap_dr(32, expect=m.IDCODE, mask=FULL)
+    program.read(m.ID)
+    program.finish()
+    return program
+
+
 def check_fault_runs(programs):
     """The fault programs need their plusargs in every design file's runs."""
     root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
@@ -1269,8 +1654,8 @@ def main():
     total = 0
     faulted = []
     for build in (build_workload, build_reset_core, build_reset_host, build_arm, build_exhaust,
-                  build_review, build_clear, build_ahb, build_tap, build_bist_fault, build_record_fault,
-                  build_record_newer):
+                  build_clear, build_ahb, build_tap, build_bist_fault, build_record_fault,
+                  build_record_newer, build_ring_overwrite):
         program = build()
         path = program.save(arguments.out)
         size = os.path.getsize(path)
diff --git a/rtl/top/ckpt_ahb_slave.sv b/rtl/top/ckpt_ahb_slave.sv
--- a/rtl/top/ckpt_ahb_slave.sv
+++ b/rtl/top/ckpt_ahb_slave.sv
@@ -23,7 +23,7 @@ module ckpt_ahb_slave (
   input  logic        response_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5C4B0100;
+  localparam logic [31:0] ID_VALUE = 32'h5C4B0101;
 
   typedef enum logic [2:0] {
     IDLE,
diff --git a/rtl/top/ckpt_cycle_table.sv b/rtl/top/ckpt_cycle_table.sv
--- a/rtl/top/ckpt_cycle_table.sv
+++ b/rtl/top/ckpt_cycle_table.sv
@@ -25,11 +25,13 @@ module ckpt_cycle_table (
 
   output logic [31:0]  cycle,
   output logic [8:0]   table_occupancy,
-  output logic [143:0] ring_occupancy
+  output logic [143:0] ring_occupancy,
+  output logic         ring_overwrite
 );
 
   logic       macro_enable;
   logic [7:0] macro_address;
+  logic [15:0] bank_overwrite;
 
   // the sequencer reads only while the west port is closed and drained, so a row write never meets a read
   assign macro_enable  = record_valid | read_enable;
@@ -83,6 +85,9 @@ module ckpt_cycle_table (
 
     assign occupancy_sum = {1'b0, occupancy} + {2'b00, record_count[bank * 8 +: 8]};
 
+    // a sum of exactly 256 fills the ring without losing a record
+    assign bank_overwrite[bank] = occupancy_sum > 10'd256;
+
     always_ff @(posedge clock) begin
       if (!reset_n || occupancy_clear || (reverse_update && reverse_error)) begin
         occupancy <= '0;
@@ -96,4 +101,7 @@ module ckpt_cycle_table (
     assign ring_occupancy[bank * 9 +: 9] = occupancy;
   end
 
+  // a cycle end that overwrites the oldest record of some ring
+  assign ring_overwrite = record_valid & ~occupancy_clear & ~reverse_update & (|bank_overwrite);
+
 endmodule
diff --git a/rtl/top/ckpt_registers.sv b/rtl/top/ckpt_registers.sv
--- a/rtl/top/ckpt_registers.sv
+++ b/rtl/top/ckpt_registers.sv
@@ -33,6 +33,7 @@ module ckpt_registers (
   input  logic         bist_done,
   input  logic         bist_fail,
   input  logic [49:0]  bist_flags,
+  input  logic         ring_overwrite,
 
   input  logic [31:0]  cycle,
   input  logic [8:0]   table_occupancy,
@@ -49,8 +50,8 @@ module ckpt_registers (
   logic        tap_finish;
   logic        tap_running;
   logic [4:0]  ready_count;
-  logic [7:2]  status_sticky;
-  logic [7:2]  irq_enable;
+  logic [8:2]  status_sticky;
+  logic [8:2]  irq_enable;
   logic [31:0] dropped_write_count;
   logic [31:0] dropped_strobe_count;
   logic [4:0]  write_sum_low;
@@ -145,8 +146,8 @@ module ckpt_registers (
     read_value = '0;
     case (host_index)
       5'd2:    read_value[8:0]  = steps;
-      5'd3:    read_value[7:0]  = {status_sticky, armed, busy};
-      5'd4:    read_value[7:2]  = irq_enable;
+      5'd3:    read_value[8:0]  = {status_sticky, armed, busy};
+      5'd4:    read_value[8:2]  = irq_enable;
       5'd5:    read_value       = cycle;
       5'd6:    read_value[8:0]  = table_occupancy;
       5'd7:    read_value[8:0]  = steps_done;
@@ -193,7 +194,7 @@ module ckpt_registers (
       irq_enable    <= '0;
       irq           <= 1'b0;
     end else begin
-      for (int bit_index = 2; bit_index <= 7; bit_index++) begin
+      for (int bit_index = 2; bit_index <= 8; bit_index++) begin
         if (status_write && host_wdata[bit_index]) begin
           status_sticky[bit_index] <= 1'b0;
         end
@@ -216,8 +217,11 @@ module ckpt_registers (
       if (bist_done && bist_fail) begin
         status_sticky[7] <= 1'b1;
       end
+      if (ring_overwrite) begin
+        status_sticky[8] <= 1'b1;
+      end
       if (enable_write) begin
-        irq_enable <= host_wdata[7:2];
+        irq_enable <= host_wdata[8:2];
       end
       irq <= |(status_sticky & irq_enable);
     end
diff --git a/rtl/top/ckpt_tap.sv b/rtl/top/ckpt_tap.sv
--- a/rtl/top/ckpt_tap.sv
+++ b/rtl/top/ckpt_tap.sv
@@ -11,7 +11,7 @@ module ckpt_tap (
   input  logic [49:0] result_flags
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h15C4B001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25C4B001;
   localparam logic [3:0]  IDCODE       = 4'b0001;
   localparam logic [3:0]  BIST_CTRL    = 4'b1000;
   localparam logic [3:0]  BIST_STATUS  = 4'b1001;
diff --git a/rtl/top/shiso_ckpt.sv b/rtl/top/shiso_ckpt.sv
--- a/rtl/top/shiso_ckpt.sv
+++ b/rtl/top/shiso_ckpt.sv
@@ -81,6 +81,7 @@ module shiso_ckpt #(
   logic [31:0]  cycle;
   logic [8:0]   table_occupancy;
   logic [143:0] ring_occupancy;
+  logic         ring_overwrite;
   logic         table_read;
   logic [7:0]   table_address;
   logic [127:0] table_data;
@@ -216,6 +217,7 @@ module shiso_ckpt #(
     .bist_done         (bist_finished),
     .bist_fail         (bist_failed),
     .bist_flags        (bist_flags),
+    .ring_overwrite    (ring_overwrite),
     .cycle             (cycle),
     .table_occupancy   (table_occupancy),
     .steps_done        (steps_done),
@@ -287,7 +289,8 @@ module shiso_ckpt #(
     .bist_fail       (table_fail),
     .cycle           (cycle),
     .table_occupancy (table_occupancy),
-    .ring_occupancy  (ring_occupancy)
+    .ring_occupancy  (ring_occupancy),
+    .ring_overwrite  (ring_overwrite)
   );
 
   ckpt_bist_controller u_bist_controller (
diff --git a/tb/shiso_ckpt_tb.sv b/tb/shiso_ckpt_tb.sv
--- a/tb/shiso_ckpt_tb.sv
+++ b/tb/shiso_ckpt_tb.sv
@@ -11,6 +11,8 @@ module shiso_ckpt_tb;
   localparam real HCLK_PERIOD = 2.5;
   localparam real TCK_PERIOD = 20.0;
   localparam real WATCHDOG_NS = 60000.0;
+  // the bench runs from the repository root, and release 1.2's programs are written into its patched copy
+  localparam string CASES = "build/eco/source/tests/cases/";
 
   // opcodes, shared with model/gen_cases.py
   localparam logic [7:0] OP_END = 8'h00;
@@ -42,6 +44,7 @@ module shiso_ckpt_tb;
   localparam logic [7:0] OP_TEST_MODE = 8'h1A;
   localparam logic [7:0] OP_RESET_AFTER_CLOSE = 8'h1B;
   localparam logic [7:0] OP_SOLID_START = 8'h1C;
+  localparam logic [7:0] OP_ALIGN = 8'h1D;
   localparam logic [7:0] OP_BEGIN = 8'hA5;
   localparam logic [31:0] BEGIN_SIGNATURE = 32'h5C4B7E57;
 
@@ -130,6 +133,7 @@ module shiso_ckpt_tb;
   int program_counter;
   int clock_index;
   int hclk_edges;
+  realtime hclk_fall;
   int tag_counter;
   logic checking;
   logic pending_reset_valid;
@@ -229,6 +233,7 @@ module shiso_ckpt_tb;
   end
 
   always @(posedge hclk) hclk_edges <= hclk_edges + 1;
+  always @(negedge hclk) hclk_fall = $realtime;
 
   initial begin
     #(WATCHDOG_NS);
@@ -770,14 +775,14 @@ module shiso_ckpt_tb;
       $display("BENCH FAIL no +test given");
       $finish;
     end
-    $readmemh({"tests/cases/", test_name, ".hex"}, program_memory);
+    $readmemh({CASES, test_name, ".hex"}, program_memory);
     if (program_memory[0][7:0] != OP_BEGIN || program_memory[0][39:8] != BEGIN_SIGNATURE) begin
-      $display("BENCH FAIL tests/cases/%s.hex is missing or not a bench program", test_name);
+      $display("BENCH FAIL %s%s.hex is missing or not a bench program", CASES, test_name);
       $finish;
       program_counter = PROGRAM_WORDS;
     end else if (program_memory[0][40] && !$test$plusargs("macro_fault=")) begin
       // the program expects the stuck read bits that +macro_fault places in the macro models
-      $display("BENCH FAIL tests/cases/%s.hex needs the +macro_fault plusargs named in its header", test_name);
+      $display("BENCH FAIL %s%s.hex needs the +macro_fault plusargs named in its header", CASES, test_name);
       $finish;
       program_counter = PROGRAM_WORDS;
     end else begin
@@ -810,7 +815,12 @@ module shiso_ckpt_tb;
           end
         end
         OP_BRANCH: begin
-          ahb_read_now(op[23:12], data);
+          // bit 120 branches on the data of the last transfer, such as a read in the background
+          if (op[120]) begin
+            data = ahb_last_rdata;
+          end else begin
+            ahb_read_now(op[23:12], data);
+          end
           if ((data & op[87:56]) == op[55:24]) begin
             program_counter = int'(op[119:88]);
             $display("branch at 0x%03h taken, read %h", op[23:12], data);
@@ -952,6 +962,20 @@ module shiso_ckpt_tb;
             solid_changes[slot] = 0;
           end
         end
+        OP_ALIGN: begin
+          // idle to a core clock whose falling edge lies in a window (ps) after a falling edge
+          // of hclk, so that an access queued now reaches the core at the same distance from
+          // the west inputs that follow it each time
+          tries = 0;
+          while (($realtime - hclk_fall) * 1000.0 < real'(op[23:8]) || ($realtime - hclk_fall) * 1000.0 >= real'(op[39:24])) begin
+            idle_tick();
+            tries++;
+            if (tries > 10000) begin
+              fail("no core clock in the hclk window");
+              break;
+            end
+          end
+        end
         default: begin
           fail($sformatf("bad opcode %h", op[7:0]));
           finish_run();
