# Electrical repair of the routed ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(ROUTED_DB)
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

# Electrical violations at SS
# scan_en and test_mode are constant in the functional constraints, so the repairs and the stage reports never
# see the slews on their trees. Sign-off judges every pin, the partitions' own input limits included (scan_en
# at 275 ps), so the constants are lifted for the count and the repair.
set test_ports [get_ports {scan_en test_mode}]

# Sign-off's extraction put long wires up to 12% over the flow's, so the stage counts and repairs against the
# slew limit less the repair margin.
set_max_transition [expr {(100 - $slew_margin) / 100.0 * $max_slew_ps}] [current_design]
proc electrical_violations {file} {
  unset_case_analysis $::test_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 $::test_ports
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Repair on the final route
# The repair after the first detailed route cannot see what the second route changes, which left three pins over
# the slew limit at sign-off. Each round repairs on the extracted wires of the last route and routes the
# changed nets again. The database is written after each route and ahead of extraction, which drops the
# router's patches.
read_extracted_wires $result_dir/before.spef
set before [electrical_violations $result_dir/electrical_before.rpt]
puts "eco: $before electrical violations at SS after the final route"
set violations $before
set round 0
while {$violations > 0 && $round < 2} {
  incr round
  global_route -start_incremental
  unset_case_analysis $test_ports
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
  set_case_analysis 0 $test_ports
  puts "eco: round $round added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  detailed_placement
  global_connect
  puts "eco: [assign_across_rule] nets across the partitions on wide M7 after repair"
  global_route -end_incremental
  detailed_route -output_drc $result_dir/drc_$round.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  check_placement
  write_db $result_dir/eco.odb
  write_def $result_dir/eco.def
  read_extracted_wires $result_dir/eco.spef
  set violations [electrical_violations $result_dir/electrical_$round.rpt]
  puts "eco: $violations electrical violations at SS after round $round"
}

# Results
# With nothing to repair, the routed database passes on unchanged.
if {$round == 0} {
  file copy -force $::env(ROUTED_DB) $result_dir/eco.odb
  file copy -force [file rootname $::env(ROUTED_DB)].def $result_dir/eco.def
}
file copy -force $result_dir/electrical_[expr {$round == 0 ? "before" : $round}].rpt $result_dir/electrical_after.rpt
puts "eco: $violations electrical violations at SS on the written database, $before before"
set wire_parasitics extracted
source $flow_dir/report.tcl
