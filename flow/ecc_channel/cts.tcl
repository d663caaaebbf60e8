# Clock tree and timing repair of ecc_channel

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(PLACED_DB)
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/scan_order.tcl
set result_dir $::env(RESULT_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Port buffers
# Every port that switches gets a buffer of its own, so that the top sees one known cell at each pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Clock wires
# The platform prices every clock wire at 51 ohm/um, while the trunks go on M5 at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

# Register files off the tree
# The tree builder would give the register files a tree of their own, which comes out well apart from the
# flops. Their clock pins leave the clock net here and join the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# Tree
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$tree_options

# Register files on the tree
# Each register file gets a clock buffer of its own at its pins, fed from the net two levels above the
# nearest free-running leaf buffer. The register files then see the clock one buffer ahead of the free-running
# flops and further ahead of the gated ones, so their inputs meet the 50 ps hold with few buffers. Those inputs
# had over 90 ps of setup in hand after placement, and the clock pins (25 fF each) stay off the flops' nets.
set leaf_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      set leaf 1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaf_buffers $inst
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster $regfile_clock_buffer]

# VDD straps of the core grid
# A register file's clock buffer draws about 1 mA, the most of any cell. Three microns from the pins, at the end
# of the rails beside the macro, its rail took the partition's VDD drop to 0.41% against 0.4%. The buffer is
# centred on the nearest VDD strap outside the macro instead, so its current leaves the rails at once.
set vdd_straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == round(0.12 * $dbu)} {
      lappend vdd_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $vdd_straps] == 0} {
  error "no VDD straps on M5"
}
set buffer_half_width [expr {[$macro_buffer_master getWidth] / 2}]
set macro_index 0
foreach {wclk rclk} $macro_clock_pins {
  lassign [$wclk getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance inf
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $buffer
    }
  }
  set upper_net [[$nearest findITerm A] getNet]
  set source_net [[[[$upper_net getFirstOutput] getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_regfile_$macro_index"]
  set clock_net [odb::dbNet_create $block "clk_regfile_$macro_index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $clock_net
  $wclk connect $clock_net
  $rclk connect $clock_net
  set macro_box [[$wclk getInst] getBBox]
  set step [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -$regfile_buffer_offset * $dbu : $regfile_buffer_offset * $dbu}]
  set target [expr {$pin_x + $step}]
  set centre ""
  foreach strap $vdd_straps {
    if {$strap + $buffer_half_width > [$macro_box xMin] && $strap - $buffer_half_width < [$macro_box xMax]} {
      continue
    }
    if {$centre eq "" || abs($strap - $target) < abs($centre - $target)} {
      set centre $strap
    }
  }
  $buffer setLocation [expr {$centre - $buffer_half_width}] $pin_y
  $buffer setPlacementStatus PLACED
  incr macro_index
}
detailed_placement
global_connect
puts "tree: $macro_index register-file clock buffers beside [llength $leaf_buffers] free-running leaf buffers"

# Port budgets after the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains by clock leaf
# Placement stitched the chains by location, so most hops joined flops under different leaf buffers, and hold
# repair padded them for the skew. They are ordered down the tree here, ahead of any repair.
set scan_hops_before [count_scan_hold_hops $hold_margin]
reorder_scan_chains 0 $scan_max_chain_length $result_dir/scan_chains.txt
detailed_placement
estimate_parasitics -placement
puts "scan: [count_scan_hold_hops $hold_margin] hops under the hold margin at FF after the reorder,\
  $scan_hops_before before"

report_clock_latency > $result_dir/tree.rpt
report_clock_skew >> $result_dir/tree.rpt
report_clock_skew -hold >> $result_dir/tree.rpt
set before_setup [worst_slack -max -corner ss]
set before_hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
puts "tree: setup WNS [format %.1f $before_setup] ps at SS, hold WNS [format %.1f $before_hold] ps before repair"

# Timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_cells_before [llength [$block getInsts]]
repair_hold -hold_margin $hold_margin
puts "tree: hold repair added [expr {[llength [$block getInsts]] - $hold_cells_before}] cells"
detailed_placement
global_connect

# Stage checks
check_placement
estimate_parasitics -placement
check_setup -unconstrained_endpoints -no_clock -verbose > $result_dir/constraints.rpt
if {[file size $result_dir/constraints.rpt] > 0} {
  error "untimed endpoints or registers, listed in $result_dir/constraints.rpt"
}

# Results
write_db $result_dir/cts.odb
write_def $result_dir/cts.def
source $flow_dir/report.tcl
