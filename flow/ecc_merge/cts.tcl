# Clock trees and timing repair of ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(PLACED_DB)
source $flow_dir/setup.tcl
set result_dir $::env(RESULT_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Clock wires
# The platform prices every clock wire at 51 ohm/um, while the trunks go on M5 at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

# Trees of clk and reg_clk
# The partitions' clock pins are sinks with the insertion delay that their timing views give, so the tree
# builder clocks them ahead of the top's flops.
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$tree_options
detailed_placement
global_connect

# Port budgets after the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/balance.tcl
report_partition_clocks $result_dir/partition_clocks_before.rpt
# The port registers move first: their moves shift the mean arrival of the top's flops by a few ps, which the
# partitions' window counts from (release run of fce778b: two partitions 0.2 and 0.9 ps past the window).
balance_port_registers $port_register_window $port_register_reach
estimate_parasitics -placement
if {$partition_clock_branch} {
  build_partition_branch clk $partition_branch_buffer $partition_branch_leaf_gates $partition_delay_buffer \
    {*}$partition_clock_window $partition_branch_delays $partition_branch_vernier
}
balance_partition_clocks {*}$partition_clock_window $partition_clock_reach $partition_delay_buffer 4
detailed_placement
estimate_parasitics -placement
report_partition_clocks $result_dir/partition_clocks.rpt
report_partition_window {*}$partition_clock_window
report_clock_latency > $result_dir/tree.rpt
report_clock_skew >> $result_dir/tree.rpt
report_clock_skew -hold >> $result_dir/tree.rpt
set before_setup [worst_slack -max -corner ss]
set before_hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
puts "tree: setup WNS [format %.1f $before_setup] ps at SS, hold WNS [format %.1f $before_hold] ps before repair"

# Timing repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_setup -setup_margin $setup_margin
if {$tree_hold_repair} {
  set hold_cells_before [llength [$block getInsts]]
  repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  puts "tree: hold repair added [expr {[llength [$block getInsts]] - $hold_cells_before}] cells"
}
detailed_placement
global_connect

# Stage checks
check_placement
estimate_parasitics -placement
check_constrained $result_dir/constraints.rpt

# Results
write_db $result_dir/cts.odb
write_def $result_dir/cts.def
source $flow_dir/report.tcl
