# ecc_merge scan shift (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test inputs
# Scan enable is held high because this mode times the chains, with every clock gate opened by its test
# pin.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high through shift and capture. It opens the clamps, removes the input forcing and keeps
# the branch clocks of channels 4 to 7 running.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Every port
# Shift gives each port 40% of the period on the clock of the logic behind it. The register port's flops form the
# last chain, which shifts on reg_clk.
set last_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set register_in [get_ports "reg_req reg_write reg_addr\[*\] reg_wdata\[*\] scan_in\[$last_chain\]"]
set register_out [get_ports "reg_ack reg_rdata\[*\] reg_error scan_out\[$last_chain\]"]
set_input_delay {*}$register_port -max 4000 $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max 4000 $register_out
set_output_delay {*}$register_port -min 0 $register_out

set core_in [delete_from_list [all_inputs -no_clocks] [concat $register_in [get_ports {rst_n reg_rst_n pwr_sw_good}]]]
set core_out [delete_from_list [all_outputs] $register_out]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Asynchronous inputs
# Each of these pins feeds two-flop synchronizers, and rst_n also sets the isolation state. They are bounded
# to one core period rather than timed to a clock edge, and hold is not checked. The input delays only give
# them a clock: they count from the clock's source rather than from the mean arrival, which would add the
# tree's latency to a bound that ignores clock latency.
set_input_delay -clock clk 0 [get_ports {rst_n pwr_sw_good}]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n reg_rst_n pwr_sw_good}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n pwr_sw_good}]

# Register port handshake
# clk and reg_clk are unrelated. Every path between them ends in a two-flop synchronizer (request, acknowledge,
# core reset) or carries a word held stable by the handshake and loaded on a synchronized level, so it is
# bounded to one core period and hold is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
