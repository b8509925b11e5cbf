include = ["signoff/shiso_ckpt.limits.toml", "signoff/shiso_ckpt.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/shiso_ckpt/synth.v"
odb = "build/shiso_ckpt/final.odb"
gds = "build/shiso_ckpt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shiso_ckpt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shiso_ckpt/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/shiso_ckpt/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/shiso_ckpt/bist.sdc"]

# outside shift the scan ports carry nothing: inputs take the west budget, outputs 100 ps
# because the lockup latch ahead of each output opens on the falling edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.100]

# in capture the tester drives the core reset through the test mode bypass, with the west budget
[[timing.port]]
name = ["core_rst_n"]
modes = ["capture"]
input_ns = [0.0, 0.375]

[[macro]]
name = "ckpt_lane"
lef = "build/abstract/ckpt_lane.lef"
gds = "build/ckpt_lane/final.gds"
lib = { slow = "build/abstract/ckpt_lane_SS.lib", typical = "build/abstract/ckpt_lane_TT.lib", fast = "build/abstract/ckpt_lane_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/macro_fault.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/macro_fault.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv", "rtl/models/macro_fault.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after floorplan and global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "burst, protection and lock are accepted and ignored by the register port"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and IDLE and BUSY alike, so HTRANS[1] alone tells a transfer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain changes clock domain"

# synthesis names bank 1's entries of these sequencer arrays as upper bits of bank 0's
[[retimed]]
registers = ["u_sequencer.row_count", "u_sequencer.running_total", "u_sequencer.checked_total", "u_sequencer.bank_pass", "seq_pop_total"]
reason = "yosys splits the sequencer's per-bank arrays under other bit names, so these registers are matched by the random runs"

# core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserts asynchronously, released through the two-flop reset synchronizer"

# the core's readiness toward the TAP: in test mode sampled as data, which trst_n alone clears
[[crossing]]
scheme = "synchroniser"
from = ["tap_ready"]
modes = ["shift", "capture"]
reason = "test mode takes the core's readiness into the TAP's two-flop synchronizer as data"

# outside test mode it clears the TAP's view at once, so that a core reset reaches it while tck is stopped
[[crossing]]
scheme = "reset"
from = ["tap_ready"]
reason = "the core's readiness clears the TAP's two-flop view of it asynchronously, and its rise is released through those flops as through a reset synchronizer"

# register handshake with the AHB-Lite side and bist handshake with the TAP
[[crossing]]
scheme = "synchroniser"
from = ["host_request", "host_acknowledge", "host_ready", "host_ready_echo", "core_irq", "tap_request", "tap_acknowledge", "tap_ready_echo"]
reason = "four-phase level request and acknowledge, ready, its echo and interrupt, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["host_index", "host_write", "host_wdata"]
reason = "request data held by the AHB-Lite side until the acknowledge, with no reset, taken by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["host_rdata", "host_error"]
reason = "response held by the core until its next access, and cleared by a core reset only while no acknowledge is pending, used by the AHB-Lite side after the synchronized acknowledge, which a core reset leaves alone"

[[crossing]]
scheme = "qualified"
from = ["tap_fail", "tap_flags"]
reason = "bist result held by the core until the next TAP run ends, and cleared by a core reset only while no acknowledge is pending, captured by the TAP after the synchronized acknowledge, which a core reset leaves alone"

# each side clears its half of a handshake when the other side's reset is seen through a synchronizer
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_registers.u_host_handshake.u_source_reset_sync.stage1"]
reason = "hresetn seen by the core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_registers.u_tap_handshake.u_source_reset_sync.stage1"]
reason = "trst_n seen by the core through a two-flop synchronizer"

[power]
workload = "test=sustained"

# the bump feed points follow the floorplan, so the committed copy must equal the one the grid stage writes
[[rebuilt]]
committed = "signoff/shiso_ckpt.power.toml"
built = "build/shiso_ckpt/power_sources.toml"

# faults of the ring overwrite logic
[[fault]]
patch = "tests/faults/ring_overwrite_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_overwrite_boundary.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_overwrite_clear_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_overwrite_enable_ignored.patch"
fails = "bench"
