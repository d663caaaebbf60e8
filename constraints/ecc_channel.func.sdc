# ecc_channel functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test enable
# Scan enable is held low because shift is timed in its own mode, and the clock gates' test pins must not
# hold their clocks open here.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays get 10% either way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port loads and drivers
set_load 10 [all_outputs]

# Timing views of the partition are written with no_port_drivers set, because a driver on clk would add its
# delay to every arc of a view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers
# The minimum input delays are the earliest arrivals that the top gives, as derived in the plan (Hold budgets of
# the partition): the top clocks the partition's flops 5 to 15 ps ahead of its own at the fast corner, so data
# from the top's registers arrives 10 ps or more after the partition's mean arrival, and data from its ports 5 ps
# or more. The minimum output delays stay at 0 ps, because the top pads its own hold paths, where each
# instance's offset is known.
set core [at_mean_arrival clk]

# Request port (north)
set request_in [get_ports {req_valid req_addr[*] req_data[*] req_strb[*]}]
set_input_delay {*}$core -max 300 $request_in
set_input_delay {*}$core -min 10 $request_in
set_output_delay {*}$core -max 500 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Control and status (north)
set control_in [get_ports {rst_n flush cfg_code_base[*] cfg_fold_window[*] rd_idle}]
set_input_delay {*}$core -max 300 $control_in
set_input_delay {*}$core -min 10 $control_in
set status_out [get_ports {flush_done idle err_corrected err_uncorrectable}]
set_output_delay {*}$core -max 500 $status_out
set_output_delay {*}$core -min 0 $status_out

# Channel port (south)
# These ports reach the top's channel pins through port buffers, clamps and wires, which take 100 ps on top
# of the top's 500 ps budgets.
set channel_in [get_ports {wr_ready rd_ready rsp_valid rsp_data[*] rsp_tag[*]}]
set_input_delay {*}$core -max 600 $channel_in
set_input_delay {*}$core -min 5 $channel_in
set channel_out [get_ports {wr_valid wr_addr[*] wr_data[*] wr_strb[*] rd_valid rd_addr[*] rd_tag[*] rsp_ready}]
set_output_delay {*}$core -max 600 $channel_out
set_output_delay {*}$core -min 0 $channel_out

# Scan ports
# The top passes scan_in and scan_out straight between its own pins, whose budget is 500 ps, and the
# partition, so the partition takes scan_in at 600 ps and gives scan_out by 650 ps before the edge, leaving
# the top's buffers, clamps and wires 100 to 150 ps.
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 5 [get_ports scan_en]
set_input_delay {*}$core -max 600 [get_ports scan_in[*]]
set_input_delay {*}$core -min 5 [get_ports scan_in[*]]
set_output_delay {*}$core -max 650 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
