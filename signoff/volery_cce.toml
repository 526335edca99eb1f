include = "signoff/volery_cce.limits.toml"
design = "designs/volery_cce.json"
patience = 4

[files]
synth = "build/volery_cce/synth.v"
odb = "build/volery_cce/final.odb"
gds = "build/volery_cce/final.gds"

[[mode]]
name = "func"
# The second file holds the functional mode's false setup paths from the scan inputs, with its proof.
sdc = ["constraints/volery_cce.func.sdc", "constraints/volery_cce.func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/volery_cce.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "cce_slice"
# The routed abstract, which the top was placed, routed and timed with.
lef = "build/cce_slice/views/cce_slice.lef"
gds = "build/cce_slice/final.gds"
# The slice's own sign-off run, made with --out build/so_cce_slice.
report = "build/so_cce_slice/report.json"
lib = { slow = "build/cce_slice/views/cce_slice_SS.lib", typical = "build/cce_slice/views/cce_slice_TT.lib", fast = "build/cce_slice/views/cce_slice_FF.lib" }

[[macro]]
name = "cce_seq"
# The routed abstract, which the top was placed, routed and timed with.
lef = "build/cce_seq/views/cce_seq.lef"
gds = "build/cce_seq/final.gds"
# The sequencer's own sign-off run, made with --out build/so_cce_seq.
report = "build/so_cce_seq/report.json"
lib = { slow = "build/cce_seq/views/cce_seq_SS.lib", typical = "build/cce_seq/views/cce_seq_TT.lib", fast = "build/cce_seq/views/cce_seq_FF.lib" }

# RESET PINS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n", "rst_full_n"]
modes = ["func"]
reason = "the three reset pins are asynchronous and each passes a two-stage synchronizer on the free-running core clock"

# In shift, with scan_en free, the synchronizers' first stages take the reset pins at D as well.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n", "rst_full_n"]
modes = ["shift"]
reason = "in shift the three reset pins stay asynchronous, bounded by set_max_delay with no hold check, and each still passes its two-stage synchronizer on the scan clock"

# FUNCTIONAL-MODE SCAN INPUTS
# Their setup paths are false in the functional mode (constraints/volery_cce.func_scan.sdc), which makes them
# asynchronous inputs to sign-off.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in the functional mode, so every scan flip-flop captures its D pin and a scan input, which reaches only scan data pins through buffers (scripts/scan_inputs.tcl), sets no register"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch joins the core and control domains where one of the top's scan chains passes from one to the other"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "noc_rd_addr[0]", "noc_rd_addr[1]", "noc_rd_addr[2]", "noc_rd_addr[3]", "noc_rd_addr[4]", "noc_rd_addr[5]", "noc_wr_addr[0]", "noc_wr_addr[1]", "noc_wr_addr[2]", "noc_wr_addr[3]", "noc_wr_addr[4]", "noc_wr_addr[5]"]
reason = "the block answers only OKAY or SLVERR, whose low bit is zero, and every NoC request is a whole 64 B line"

[[allow]]
what = "constant_output"
names = ["lnk0_st_hdr[40]", "lnk0_st_hdr[41]", "lnk0_st_hdr[42]", "lnk0_st_hdr[43]", "lnk0_st_hdr[44]", "lnk0_st_hdr[45]", "lnk0_st_hdr[46]", "lnk0_st_hdr[47]", "lnk0_st_hdr[48]", "lnk0_st_hdr[49]", "lnk0_st_hdr[50]", "lnk0_st_hdr[51]", "lnk0_st_hdr[52]", "lnk0_st_hdr[53]", "lnk0_st_hdr[54]", "lnk0_st_hdr[55]", "lnk0_st_hdr[56]", "lnk0_st_hdr[57]", "lnk0_st_hdr[58]", "lnk0_st_hdr[59]", "lnk0_st_hdr[60]", "lnk0_st_hdr[61]", "lnk0_st_hdr[62]", "lnk0_st_hdr[63]", "lnk0_ld_hdr[40]", "lnk0_ld_hdr[41]", "lnk0_ld_hdr[49]", "lnk0_ld_hdr[50]", "lnk0_ld_hdr[51]", "lnk0_ld_hdr[52]", "lnk0_ld_hdr[53]", "lnk0_ld_hdr[54]", "lnk0_ld_hdr[55]", "lnk0_ld_hdr[56]", "lnk0_ld_hdr[57]", "lnk0_ld_hdr[58]", "lnk0_ld_hdr[59]", "lnk0_ld_hdr[60]", "lnk0_ld_hdr[61]", "lnk0_ld_hdr[62]", "lnk0_ld_hdr[63]", "lnk1_st_hdr[40]", "lnk1_st_hdr[41]", "lnk1_st_hdr[42]", "lnk1_st_hdr[43]", "lnk1_st_hdr[44]", "lnk1_st_hdr[45]", "lnk1_st_hdr[46]", "lnk1_st_hdr[47]", "lnk1_st_hdr[48]", "lnk1_st_hdr[49]", "lnk1_st_hdr[50]", "lnk1_st_hdr[51]", "lnk1_st_hdr[52]", "lnk1_st_hdr[53]", "lnk1_st_hdr[54]", "lnk1_st_hdr[55]", "lnk1_st_hdr[56]", "lnk1_st_hdr[57]", "lnk1_st_hdr[58]", "lnk1_st_hdr[59]", "lnk1_st_hdr[60]", "lnk1_st_hdr[61]", "lnk1_st_hdr[62]", "lnk1_st_hdr[63]", "lnk1_ld_hdr[40]", "lnk1_ld_hdr[41]", "lnk1_ld_hdr[49]", "lnk1_ld_hdr[50]", "lnk1_ld_hdr[51]", "lnk1_ld_hdr[52]", "lnk1_ld_hdr[53]", "lnk1_ld_hdr[54]", "lnk1_ld_hdr[55]", "lnk1_ld_hdr[56]", "lnk1_ld_hdr[57]", "lnk1_ld_hdr[58]", "lnk1_ld_hdr[59]", "lnk1_ld_hdr[60]", "lnk1_ld_hdr[61]", "lnk1_ld_hdr[62]", "lnk1_ld_hdr[63]", "lnk2_st_hdr[40]", "lnk2_st_hdr[41]", "lnk2_st_hdr[42]", "lnk2_st_hdr[43]", "lnk2_st_hdr[44]", "lnk2_st_hdr[45]", "lnk2_st_hdr[46]", "lnk2_st_hdr[47]", "lnk2_st_hdr[48]", "lnk2_st_hdr[49]", "lnk2_st_hdr[50]", "lnk2_st_hdr[51]", "lnk2_st_hdr[52]", "lnk2_st_hdr[53]", "lnk2_st_hdr[54]", "lnk2_st_hdr[55]", "lnk2_st_hdr[56]", "lnk2_st_hdr[57]", "lnk2_st_hdr[58]", "lnk2_st_hdr[59]", "lnk2_st_hdr[60]", "lnk2_st_hdr[61]", "lnk2_st_hdr[62]", "lnk2_st_hdr[63]", "lnk2_ld_hdr[40]", "lnk2_ld_hdr[41]", "lnk2_ld_hdr[49]", "lnk2_ld_hdr[50]", "lnk2_ld_hdr[51]", "lnk2_ld_hdr[52]", "lnk2_ld_hdr[53]", "lnk2_ld_hdr[54]", "lnk2_ld_hdr[55]", "lnk2_ld_hdr[56]", "lnk2_ld_hdr[57]", "lnk2_ld_hdr[58]", "lnk2_ld_hdr[59]", "lnk2_ld_hdr[60]", "lnk2_ld_hdr[61]", "lnk2_ld_hdr[62]", "lnk2_ld_hdr[63]", "lnk3_st_hdr[40]", "lnk3_st_hdr[41]", "lnk3_st_hdr[42]", "lnk3_st_hdr[43]", "lnk3_st_hdr[44]", "lnk3_st_hdr[45]", "lnk3_st_hdr[46]", "lnk3_st_hdr[47]", "lnk3_st_hdr[48]", "lnk3_st_hdr[49]", "lnk3_st_hdr[50]", "lnk3_st_hdr[51]", "lnk3_st_hdr[52]", "lnk3_st_hdr[53]", "lnk3_st_hdr[54]", "lnk3_st_hdr[55]", "lnk3_st_hdr[56]", "lnk3_st_hdr[57]", "lnk3_st_hdr[58]", "lnk3_st_hdr[59]", "lnk3_st_hdr[60]", "lnk3_st_hdr[61]", "lnk3_st_hdr[62]", "lnk3_st_hdr[63]", "lnk3_ld_hdr[40]", "lnk3_ld_hdr[41]", "lnk3_ld_hdr[49]", "lnk3_ld_hdr[50]", "lnk3_ld_hdr[51]", "lnk3_ld_hdr[52]", "lnk3_ld_hdr[53]", "lnk3_ld_hdr[54]", "lnk3_ld_hdr[55]", "lnk3_ld_hdr[56]", "lnk3_ld_hdr[57]", "lnk3_ld_hdr[58]", "lnk3_ld_hdr[59]", "lnk3_ld_hdr[60]", "lnk3_ld_hdr[61]", "lnk3_ld_hdr[62]", "lnk3_ld_hdr[63]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "the link opcode, a store's tag, the reserved header bits and the completion's reserved bits are fixed by the formats and tied at the top"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot", "axil_arprot", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]", "axil_wdata[1]", "axil_wdata[2]", "axil_wdata[3]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are word aligned, the protection fields are not decoded, and the one writable register holds only its ENABLE bit, written by byte lane 0"

[power]
workload = "test=workload"

# HAND-OFF VIEWS
# The committed abstracts, Liberty and constraints of every level against those that make handoff gathers. The
# manifest is left out, since it names the commit that gathered it.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

# RUNS BEYOND THE TWELVE OF THE DESIGN FILE
[[extra_bench]]
top = "volery_cce_tb"
files = ["tb/volery_cce_tb.sv"]
plusargs = ["+test=gen_wrap", "+test=reset_overlap", "+test=reset_edge"]
