# Sign-off repairs on the routed ecc_channel

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(ROUTED_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set result_dir $::env(RESULT_DIR)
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
read_extracted_wires $result_dir/before.spef
global_route -start_incremental

# Power recovery
# The chains' new scan-out wires and the smaller hold margin left the tree stage's setup repair with more SLVT
# cells than release 1.0 had (4,116 against 3,189). The setup slack that the routed partition keeps beyond its
# margin goes back to leakage and area here, and hold is repaired behind it.
repair_timing -recover_power 100 -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_hold -hold_margin $hold_margin
puts "eco: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells after power recovery"

# Scan enable tree
# Scan enable is held constant in both modes, so the repairs never see the slews on its tree, and setup repair
# can leave weak drivers in it. The constant is lifted for one electrical repair and then set again.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $result_dir/scan_enable_before.rpt
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# Routes of the changed nets
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $result_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_placement

# Results
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $result_dir/eco.odb
write_def $result_dir/eco.def

# Timing on extracted wires
read_extracted_wires $result_dir/eco.spef
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $result_dir/scan_enable_after.rpt
set_case_analysis 0 [get_ports scan_en]
set wire_parasitics extracted
source $flow_dir/report.tcl
