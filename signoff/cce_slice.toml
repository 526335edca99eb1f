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
