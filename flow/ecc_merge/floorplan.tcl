# Floorplan of ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set result_dir $::env(RESULT_DIR)
set block [ord::get_db_block]

# Partitions by query, in channel order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecc_channel" && [regexp {_(\d+)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "expected the partitions u_channel_0 to u_channel_7, found [dict keys $partitions]"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]

# Channels and margins are whole steps of 0.432 um, where sites and the M3 and M5 tracks repeat together,
# so every partition's pins land on the top's tracks.
set step 0.432
set channel_pitch [expr {round(($partition_width + $channel_width) / $step) * $step}]
set first_x [expr {round($side_margin / $step) * $step}]
set channel [expr {$channel_pitch - $partition_width}]
if {$channel > 12.0} {
  error [format "channels of %.3f um, over 12 um" $channel]
}

# Outline
set core_margin_x 0.216
set core_margin_y 0.27
set die_width [expr {2 * $first_x + 7 * $channel_pitch + $partition_width}]
set die_height [expr {$south_strip_height + $partition_height + $north_strip_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "outline %.3f x %.3f um, aspect %.2f, channels %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $channel]

# Routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.27
}

# Partitions in a row, west to east in channel order
dict for {index inst} $partitions {
  set x [expr {$first_x + $index * $channel_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $south_strip_height] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Strips
# Rows are cut a full channel wide beside the partitions, so the top's cells stand only in the north and south strips.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $channel_width -halo_width_y $partition_halo
set band_bottom [expr {$south_strip_height - $partition_halo}]
set band_top [expr {$south_strip_height + $partition_height + $partition_halo}]
create_blockage -region [list 0 $band_bottom $die_width $band_top]

# Switched region over partitions 4 to 7
set first_switched [dict get $partitions [lindex $switched_partitions 0]]
set last_switched [dict get $partitions [lindex $switched_partitions end]]
set region_box [list [[$first_switched getBBox] xMin] [[$first_switched getBBox] yMin] \
  [[$last_switched getBBox] xMax] [[$last_switched getBBox] yMax]]
set region [odb::dbRegion_create $block PD_SW]
odb::dbBox_create $region {*}$region_box
puts [format "VDD_SW region %.3f %.3f %.3f %.3f um" {*}[lmap value $region_box {expr {$value / 1000.0}}]]

# Supplies
foreach {name type} {VDD_AO POWER VDD_SW POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
foreach index $switched_partitions {
  add_global_connection -net VDD_SW -inst_pattern "u_channel_$index" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD_AO -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Scan flops
swap_scan_flops
connect_gate_test_enables

# Power grid
source $flow_dir/pdn.tcl

# Pins
# The clock enters at the middle of the north edge. Each partition's channel port lies below it on the south edge
# and its scan pins above it on the north edge, so results are read per instance.
set clk_x [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_height] -force_to_die_boundary
# Partition N's chains are scan_in and scan_out [N*C +: C], where C is the package's CHANNEL_SCAN_CHAINS.
set channel_chains [package_parameter $::env(ECC_PKG) CHANNEL_SCAN_CHAINS]
set partition_scan_ports {}
dict for {index inst} $partitions {
  set x0 [expr {[[$inst getBBox] xMin] / 1000.0}]
  set x1 [expr {[[$inst getBBox] xMax] / 1000.0}]
  set_io_pin_constraint -pin_names [get_ports ch${index}_*] -region bottom:$x0-$x1
  set scan_ports {}
  for {set chain [expr {$index * $channel_chains}]} {$chain < ($index + 1) * $channel_chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lappend scan_ports [get_ports $name]
      lappend partition_scan_ports [get_name [get_ports $name]]
    }
  }
  set_io_pin_constraint -pin_names $scan_ports -region top:$x0-$x1
}
set strip_bottom [expr {$south_strip_height + $partition_height}]
set_io_pin_constraint -pin_names [get_ports {reg_* pwr_* irq rst_n}] -region left:$strip_bottom-$die_height
set top_scan_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_name $port] ni $partition_scan_ports} {
    lappend top_scan_ports $port
  }
}
set_io_pin_constraint -pin_names [concat [get_ports {noc* scan_en test_mode}] $top_scan_ports] -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0

# Supply bumps
source $flow_dir/bumps.tcl

# Results
write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
