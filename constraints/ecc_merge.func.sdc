# ecc_merge functional mode with both rails up (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test inputs
# Scan enable is held low because shift is timed in its own mode, and the clock gates' test pins must not
# hold their clocks open here.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low so that the clamps, the input forcing and the branch clock enables work as in the
# field.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port loads and drivers
set_load 10 [all_outputs]

# Timing views of the top are written with no_port_drivers set, because a driver on clk would add its delay to
# every arc of a view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# NoC write and response ports (north)
set noc_in [get_ports -filter "direction == input" {noc0_* noc1_*}]
set noc_out [get_ports -filter "direction == output" {noc0_* noc1_*}]
set_input_delay {*}$core -max 450 $noc_in
set_input_delay {*}$core -min 0 $noc_in
set_output_delay {*}$core -max 450 $noc_out
set_output_delay {*}$core -min 0 $noc_out

# Channel ports (south)
set channel_in [get_ports -filter "direction == input" ch*]
set channel_out [get_ports -filter "direction == output" ch*]
set_input_delay {*}$core -max 500 $channel_in
set_input_delay {*}$core -min 0 $channel_in
set_output_delay {*}$core -max 500 $channel_out
set_output_delay {*}$core -min 0 $channel_out

# Register port (west)
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay {*}$register_port -max 2000 $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max 2000 $register_out
set_output_delay {*}$register_port -min 0 $register_out

# Power and status (west)
set_output_delay {*}$core -max 500 [get_ports {pwr_sw_idle irq}]
set_output_delay {*}$core -min 0 [get_ports {pwr_sw_idle irq}]

# Test ports (north)
# The register port's flops form the last chain, which shifts on reg_clk. Every other chain shifts on clk.
set last_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set register_scan_in [get_ports "scan_in\[$last_chain\]"]
set register_scan_out [get_ports "scan_out\[$last_chain\]"]
set test_in [delete_from_list [get_ports {scan_en test_mode scan_in[*]}] $register_scan_in]
set test_out [delete_from_list [get_ports scan_out[*]] $register_scan_out]
set_input_delay {*}$core -max 500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 500 $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$register_port -max 500 $register_scan_in
set_input_delay {*}$register_port -min 0 $register_scan_in
set_output_delay {*}$register_port -max 500 $register_scan_out
set_output_delay {*}$register_port -min 0 $register_scan_out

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
