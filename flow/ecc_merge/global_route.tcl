# Global routing and timing repair of ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(CTS_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set result_dir $::env(RESULT_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Routing resources
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Wide M7 across the partitions
source $flow_dir/across.tcl
puts "global route: [assign_across_rule] nets across the partitions on wide M7"

# Global routes
global_route -congestion_report_file $result_dir/congestion.rpt
estimate_parasitics -global_routing
puts "global route: setup WNS [format %.1f [worst_slack -max -corner ss]] ps at SS, hold WNS\
  [format %.1f [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]] ps before repair"

# Timing repair on the routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
# Setup repair keeps the buffers that hold repair put in before.
repair_setup -setup_margin $setup_margin -skip_buffer_removal
set cells_before [llength [$block getInsts]]
repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "global route: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
global_connect
puts "global route: [assign_across_rule] nets across the partitions on wide M7 after repair"
global_route -end_incremental -congestion_report_file $result_dir/congestion.rpt

# Stage checks
check_placement

# Results
write_db $result_dir/global.odb
write_def $result_dir/global.def
set wire_parasitics global_routing
source $flow_dir/report.tcl
