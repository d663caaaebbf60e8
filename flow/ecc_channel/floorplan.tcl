# Floorplan of ecc_channel

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set result_dir $::env(RESULT_DIR)

# Outline
# A trial placement may give its own outline in CORE_SITES and CORE_ROWS.
set site_width 0.054
set row_height 0.27
if {[info exists ::env(CORE_SITES)]} {
  set core_sites $::env(CORE_SITES)
  set core_rows $::env(CORE_ROWS)
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 has seven tracks in each 0.27 um row, so it gets one track set per position in the row.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.27
}

# Macros by query
proc macro_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

set merge_data [macro_instances *merge_data*]
set merge_state [macro_instances *merge_state*]
set code_lines [macro_instances *code_lines*]
if {[llength $merge_data] != 4 || [llength $merge_state] != 1 || [llength $code_lines] != 1} {
  error "expected four merge-data macros, one state macro and one code-line macro"
}

# Macro origins sit on a 2.16 um grid, where both the rows and the M4 tracks under the macros' pins repeat.
set macro_grid 2.16
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Merge-buffer columns
# Two macros stand on the west edge, mirrored so that their pins face east, and three on the east edge.
set column_top [snap_down [expr {$core_top - $macro_top_clearance}] $macro_grid]
set west_column [lrange $merge_data 0 1]
set east_column [list {*}[lrange $merge_data 2 3] {*}$merge_state]
foreach {column orientation} [list $west_column MY $east_column R0] {
  set top $column_top
  foreach inst $column {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set bottom [snap_down [expr {$top - $height}] $macro_grid]
    if {$orientation eq "MY"} {
      set left $core_left
    } else {
      set left [expr {$core_right - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
    set top [expr {$bottom - 2 * $macro_halo_y}]
  }
}

# Code-line macro near the south edge
set inst [lindex $code_lines 0]
set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
set bottom [expr {ceil(($core_bottom + $macro_bottom_clearance) / $macro_grid) * $macro_grid}]
place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $bottom] -orientation R0 -exact

foreach inst [macro_instances *] {
  $inst setPlacementStatus FIRM
}

# Rows, taps and end caps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep the global placer out of the macro halos, where the rows are already cut.
foreach inst [macro_instances *] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / 1000.0 - $macro_halo_x}]
  set y0 [expr {[$box yMin] / 1000.0 - $macro_halo_y}]
  set x1 [expr {[$box xMax] / 1000.0 + $macro_halo_x}]
  set y1 [expr {[$box yMax] / 1000.0 + $macro_halo_y}]
  create_blockage -region [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $die_width)}] [expr {min($y1, $die_height)}]]
}

# Scan flops
swap_scan_flops
connect_gate_test_enables

# Power grid
source $flow_dir/pdn.tcl

# Pins by edge
set clk_x [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_height] -force_to_die_boundary

set north_ports [get_ports {req_* flush flush_done idle err_* cfg_* rst_n scan_*}]
set south_ports [get_ports {wr_* rd_* rsp_*}]
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# Pins take every fourth track, so three in four stay free for the wires that leave them.
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0 \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Results
write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
report_design_area
