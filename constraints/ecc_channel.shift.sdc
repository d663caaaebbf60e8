# ecc_channel scan shift (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test enable
# Scan enable is held high because this mode times the chains, with every clock gate opened by its test
# pin.
set_case_analysis 1 [get_ports scan_en]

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

# Every port
# The top gives its own ports 40% of the shift period, and its buffers and wires take 100 ps more. The minimum
# input delays are those of the func mode, since the same top registers and ports drive the inputs in shift.
set core [at_mean_arrival clk]
set register_driven [get_ports {req_valid req_addr[*] req_data[*] req_strb[*] rst_n flush cfg_code_base[*] cfg_fold_window[*] rd_idle}]
set_input_delay {*}$core -max 4100 [all_inputs -no_clocks]
set_input_delay {*}$core -min 5 [delete_from_list [all_inputs -no_clocks] $register_driven]
set_input_delay {*}$core -min 10 $register_driven
set_output_delay {*}$core -max 4100 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
