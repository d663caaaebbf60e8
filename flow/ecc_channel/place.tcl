# Placement of ecc_channel

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(FLOORPLAN_DB)
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set result_dir $::env(RESULT_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# First placement for the chain order
global_placement -density $placement_density

# Scan chains
set chain_count [package_parameter $::env(ECC_PKG) CHANNEL_SCAN_CHAINS]
stitch_scan_chains $chain_count $scan_max_chain_length $scan_band_height $result_dir/scan_chains.txt
global_connect

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $placement_density

# Electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Stage checks
check_placement
check_setup -unconstrained_endpoints -no_clock -verbose > $result_dir/constraints.rpt
if {[file size $result_dir/constraints.rpt] > 0} {
  error "untimed endpoints or registers, listed in $result_dir/constraints.rpt"
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$iterm getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Results
write_db $result_dir/placed.odb
write_def $result_dir/placed.def
write_verilog $result_dir/placed.v
write_abstract_lef -bloat_occupied_layers $result_dir/ecc_channel.lef
source $flow_dir/report.tcl
