# Detailed routing of ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(GLOBAL_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set result_dir $::env(RESULT_DIR)
source $flow_dir/across.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The timer takes extracted wires only from a SPEF file, at each corner.
proc read_extracted_wires {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef -corner ss $spef_file
  read_spef -corner ff $spef_file
}

# First route
detailed_route -output_drc $result_dir/drc_first.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Repair on extracted wires
# One round of repair on the extracted wires of the first route, and a second route, take up what the detailed
# routes add to the global-route estimates.
read_extracted_wires $result_dir/first.spef
puts "route: setup WNS [format %.1f [worst_slack -max -corner ss]] ps at SS, hold WNS\
  [format %.1f [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]] ps on the first route"
global_route -start_incremental
# Setup repair keeps the buffers that hold repair put in before.
repair_setup -setup_margin $setup_margin -skip_buffer_removal
set cells_before [llength [$block getInsts]]
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "route: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
# Setup repair leaves the long wires of the buffers it adds as they come, and two of them broke the slew limit
# at sign-off.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
detailed_placement
global_connect
puts "route: [assign_across_rule] nets across the partitions on wide M7 after repair"
global_route -end_incremental
detailed_route -output_drc $result_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Stage checks
check_placement

# Results
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $result_dir/routed.odb
write_def $result_dir/routed.def

# Timing on extracted wires
read_extracted_wires $result_dir/routed.spef
set wire_parasitics extracted
source $flow_dir/report.tcl
