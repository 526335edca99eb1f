include = "signoff/cce_seq.limits.toml"
design = "designs/cce_seq.json"

[files]
synth = "build/cce_seq/synth.v"
odb = "build/cce_seq/final.odb"
gds = "build/cce_seq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cce_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_seq.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# PARTITION PORT BUDGETS
# The outside gets 60% of the cycle at every partition port, as the specification's budgets give.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["rst_full_n"]
reason = "every partition has the full-reset input, and the sequencer holds no state that outlives a core reset"

[[allow]]
what = "constant_output"
names = ["cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "the completion's reserved bits are zero by the completion format"

# RUNS BEYOND THE TWELVE OF THE DESIGN FILE
[[extra_bench]]
top = "volery_cce_tb"
files = [
  "rtl/slice/cce_slice.v",
  "rtl/slice/cce_slice_credit.v",
  "rtl/slice/cce_slice_gc.v",
  "rtl/slice/cce_slice_inbound.v",
  "rtl/slice/cce_slice_load.v",
  "rtl/slice/cce_slice_owed.v",
  "rtl/slice/cce_slice_return.v",
  "rtl/slice/cce_slice_store.v",
  "rtl/slice/cce_slice_tags.v",
  "rtl/top/cce_channel.v",
  "rtl/top/cce_clock.v",
  "rtl/top/cce_cpl_queue.v",
  "rtl/top/cce_intake.v",
  "rtl/top/cce_lane.v",
  "rtl/top/cce_monitor.v",
  "rtl/top/cce_noc_read.v",
  "rtl/top/cce_noc_write.v",
  "rtl/top/cce_partition_control.v",
  "rtl/top/cce_regs.v",
  "rtl/top/cce_reset.v",
  "rtl/volery_cce.v",
  "tb/volery_cce_tb.sv",
]
plusargs = ["+test=gen_wrap", "+test=reset_overlap", "+test=reset_edge"]
