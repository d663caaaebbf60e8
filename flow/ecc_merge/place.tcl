# Placement of ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(FLOORPLAN_DB)
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set result_dir $::env(RESULT_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# First placement for the chain order
global_placement -density $placement_density

# Top scan chains, after the partitions' chains
set channel_chains [package_parameter $::env(ECC_PKG) CHANNEL_SCAN_CHAINS]
set top_chains [package_parameter $::env(ECC_PKG) TOP_SCAN_CHAINS]
stitch_top_chains [expr {8 * $channel_chains}] $top_chains $scan_max_chain_length $scan_band_height \
  $result_dir/scan_chains.txt
global_connect

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $placement_density

# Port buffers, electrical repair and legalization
# Every port that switches gets a buffer of its own, so that the pads and the partitions each see one known cell.
# scan_en is held by case analysis in the functional constraints, and still needs its buffer tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect

# Stage checks
check_placement
check_constrained $result_dir/constraints.rpt
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$iterm getName] is not connected"
    }
  }
}
foreach net {VDD_AO VDD_SW VSS} {
  check_power_grid -net $net
}

# Results
write_db $result_dir/placed.odb
write_def $result_dir/placed.def
write_verilog $result_dir/placed.v
source $flow_dir/report.tcl
