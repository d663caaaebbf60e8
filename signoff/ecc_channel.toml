include = "signoff/ecc_channel.limits.toml"
design = "designs/ecc_channel.json"

[files]
synth = "build/ecc_channel/synth/synth.v"
def = "build/ecc_channel/final/final.def"
gds = "build/ecc_channel/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan, so the RTL ties scan_out low"

# Partition port budgets, derived from the top's less 100 ps for its buffers, clamps and wires. The minimum
# input delays are the earliest arrivals that the top gives (the plan, Hold budgets of the partition): 10 ps from
# the top's registers, 5 ps from its ports.
[[timing.port]]
name = ["rst_n", "flush", "cfg_*", "rd_idle"]
modes = ["func"]
input_ns = [0.01, 0.3]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.005, 0.3]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.005, 0.6]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.01, 0.3]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["flush_done", "idle", "err_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["wr_*", "rd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.005, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["req_*", "rst_n", "flush", "cfg_*", "rd_idle"]
modes = ["shift"]
input_ns = [0.01, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.005, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Peak load: the workload run streams partial writes at the full rate. Each register file counts at 2 mW, its
# power at full activity, since the kit's register-file views carry no power.
[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
