include = "signoff/ckpt_lane.limits.toml"
design = "designs/ckpt_lane.json"

[files]
synth = "build/ckpt_lane/synth/ckpt_lane.v"
odb = "build/ckpt_lane/final.odb"
gds = "build/ckpt_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ckpt_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckpt_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ckpt_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ckpt_lane/bist.sdc"]

# port budgets of the partition: the top's figures plus 50 ps for the top's
# port buffer and wire and 50 ps for the arrival difference between the levels
[[timing.port]]
name = ["west_*"]
input_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["east_*"]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# north ports are registered on both sides, with the wire across up to three lanes outside
[[timing.port]]
name = ["core_rst_n", "seq_*", "rec_*", "bist_*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# outside shift the scan ports carry nothing: inputs take the west budget, outputs 100 ps
# because the lockup latch ahead of each output opens on the falling edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/macro_fault.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv", "rtl/models/macro_fault.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv", "rtl/models/macro_fault.sv"]

# the lane's own bench drives the north ports directly, which reaches replay
# errors and BIST miscompares that the top's pins cannot produce
[[extra_bench]]
top = "ckpt_lane_tb"
files = [
  "rtl/common/ckpt_icg.sv",
  "rtl/common/ckpt_mem_meta.sv",
  "rtl/common/ckpt_mem_state.sv",
  "rtl/common/ckpt_mem_value.sv",
  "rtl/common/ckpt_reset_sync.sv",
  "rtl/common/ckpt_sync.sv",
  "rtl/lane/ckpt_history_flags.sv",
  "rtl/lane/ckpt_record_check.sv",
  "rtl/lane/ckpt_bank.sv",
  "rtl/lane/ckpt_lane.sv",
  "tb/ckpt_lane_tb.sv",
]
plusargs = ["+test=forward", "+test=pop", "+test=bist", "+test=clear", "+test=workload", "+test=stress", "+test=sustained"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after floorplan and global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset bypass of test mode sits in the top, ahead of the register that drives the lane reset"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "every scan chain ends in a lockup latch (DLLx1) that holds its last bit through the low clock phase ahead of scan_out"

# fed over the lane's own M6 supply pins, as the top's grid reaches them from M7
[power]
workload = "test=sustained"
