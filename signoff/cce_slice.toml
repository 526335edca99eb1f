include = "signoff/cce_slice.limits.toml"
design = "designs/cce_slice.json"

[files]
synth = "build/cce_slice/synth.v"
odb = "build/cce_slice/final.odb"
gds = "build/cce_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice.shift.sdc"]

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

# HEADER CONSTANTS
[[allow]]
what = "constant_output"
names = ["lnk_st_hdr[40]", "lnk_st_hdr[41]", "lnk_st_hdr[42]", "lnk_st_hdr[43]", "lnk_st_hdr[44]", "lnk_st_hdr[45]", "lnk_st_hdr[46]", "lnk_st_hdr[47]", "lnk_st_hdr[48]", "lnk_st_hdr[49]", "lnk_st_hdr[50]", "lnk_st_hdr[51]", "lnk_st_hdr[52]", "lnk_st_hdr[53]", "lnk_st_hdr[54]", "lnk_st_hdr[55]", "lnk_st_hdr[56]", "lnk_st_hdr[57]", "lnk_st_hdr[58]", "lnk_st_hdr[59]", "lnk_st_hdr[60]", "lnk_st_hdr[61]", "lnk_st_hdr[62]", "lnk_st_hdr[63]", "lnk_ld_hdr[40]", "lnk_ld_hdr[41]", "lnk_ld_hdr[49]", "lnk_ld_hdr[50]", "lnk_ld_hdr[51]", "lnk_ld_hdr[52]", "lnk_ld_hdr[53]", "lnk_ld_hdr[54]", "lnk_ld_hdr[55]", "lnk_ld_hdr[56]", "lnk_ld_hdr[57]", "lnk_ld_hdr[58]", "lnk_ld_hdr[59]", "lnk_ld_hdr[60]", "lnk_ld_hdr[61]", "lnk_ld_hdr[62]", "lnk_ld_hdr[63]"]
reason = "the opcode is fixed on each link channel, a store carries no tag, and header bits 49 to 63 are reserved as zero by the link protocol"

# RUNS BEYOND THE TWELVE OF THE DESIGN FILE
[[extra_bench]]
top = "volery_cce_tb"
files = [
  "rtl/seq/cce_seq.v",
  "rtl/seq/cce_seq_board.v",
  "rtl/seq/cce_seq_decode.v",
  "rtl/seq/cce_seq_desc.v",
  "rtl/seq/cce_seq_find.v",
  "rtl/seq/cce_seq_issue.v",
  "rtl/seq/cce_seq_load.v",
  "rtl/seq/cce_seq_pick.v",
  "rtl/seq/cce_seq_write.v",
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
