include = "signoff/ecc_merge.limits.toml"
design = "designs/ecc_merge.json"

[files]
synth = "build/ecc_merge/synth/synth.v"
def = "build/ecc_merge/final/final.def"
gds = "build/ecc_merge/final/final.gds"

[timing]
max_delay_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/ecc_merge.func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/ecc_merge.func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_merge.shift.sdc"]

# The hardened partition, from its own routed run, which passes first
[[macro]]
name = "ecc_channel"
lef = "build/ecc_channel/final/ecc_channel.lef"
gds = "build/ecc_channel/final/final.gds"
lib = { slow = "build/ecc_channel/views/ecc_channel_SS.lib", typical = "build/ecc_channel/views/ecc_channel_TT.lib", fast = "build/ecc_channel/views/ecc_channel_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Full load: the workload run's window in which both NoC ports stream mostly partial writes to all eight
# channels. Each partition counts with the power of its own run.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "unread_input"
names = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than CODE_BASE's 26 bits, and unused bits ignore writes (interface, registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan, so the RTL ties scan_out low"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n", "pwr_sw_good"]
to = ["u_power_sequencer.iso_en*", "u_power_sequencer.parked*"]
reason = "the raw reset sets the isolation state asynchronously while the raw supply-good pin is low, so the clamps close from power-up; the synchronous reset holds the same value when the set is released"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n", "pwr_sw_good"]
modes = ["func", "func_sw_off"]
reason = "outside pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.to_core", "u_reg_port.core_ack"]
gated_by = ["u_core_reset_sync.stage2"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "the core's synchronized reset, ANDed with the raw core reset, into its own two-flop synchronizer in reg_clk (core_alive); both only fall together in reset, so the AND does not glitch high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.core_rdata", "u_reg_port.core_error"]
reason = "access words held stable by the four-phase handshake, sampled only after the synchronized request or acknowledge"
