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

# Channel logic in the north strip
# Each channel's transport register and branch control lie between the distributor and the partition's north
# pins. The first placement put 32 of their flops in the south strip, and the chains stitched on it held them
# there, so their data crossed the die twice on M7 over partitions 3 and 4, and sign-off found their inputs
# over the slew limit. Any that land south are moved to the middle of the north strip, after each global
# placement. That includes rd_idle_q, which takes a south port: left in the south strip, where the tree has few
# leaves, it was clocked 55 ps before the mean arrival, past the 50 ps that sign-off allows a port register.
# A fence does not serve here, because the legalizer then keeps every other cell out of the strip.
proc move_channel_logic_north {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set north_bottom [expr {[[[$block findInst u_channel_0] getBBox] yMax] \
    + round($::partition_halo * [$block getDbUnitsPerMicron])}]
  set north_middle [expr {($north_bottom + [$die yMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^gen_channel\\?\[\d\\?\]\.u_(transport|branch)\.} $name]} {
      lassign [$inst getLocation] inst_x inst_y
      if {$inst_y < $north_bottom} {
        $inst setLocation $inst_x $north_middle
        incr moved
      }
    }
  }
  return $moved
}
puts "placement: [move_channel_logic_north] channel cells moved to the north strip after the first placement"

# Cells in the strip of their nets
# The partitions' band is blocked, but global placement leaves cells over it, and legalization then puts each in
# the nearer strip, whatever its nets. In the closure run of 5d543b4, inverters on the transport data between
# the channel registers and the NoC multiplexers, all of whose pins lie in the north strip, were left low over
# the band and legalized into the south strip. Each such path crossed the die twice on M7, 244 um at a time with
# no room for a buffer, and sign-off read two of them over the slew limit. With the cells in the strips of their
# nets, a trial top had 70 nets across the partitions after placement where that run had 110. Each cell therefore goes
# to the strip where more of its nets lie wholly, counting only pins already in a strip; a net with pins in both
# strips, or with more than across_net_fanout pins, casts no vote. A cell over the band with no majority takes the
# nearer strip, as legalization would. Passes repeat until no cell moves, since a move changes other votes.
proc strip_of {y bounds} {
  lassign $bounds south_top north_bottom
  expr {$y >= $north_bottom ? "north" : $y <= $south_top ? "south" : "band"}
}
proc net_pin_strips {net skip_inst bounds} {
  set strips {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip_inst} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict set strips [strip_of $y $bounds] 1
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    dict set strips [strip_of [expr {([$box yMin] + [$box yMax]) / 2}] $bounds] 1
  }
  return [lsearch -all -inline -not [dict keys $strips] band]
}
proc move_cells_to_their_strips {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set partition_box [[$block findInst u_channel_0] getBBox]
  set halo [expr {round($::partition_halo * $dbu)}]
  # A cell's location is its lower left corner: one whose row lies under the band counts as south.
  set bounds [list [expr {[$partition_box yMin] - $halo}] [expr {[$partition_box yMax] + $halo}]]
  set band_middle [expr {([$partition_box yMin] + [$partition_box yMax]) / 2}]
  set middle [dict create north [expr {([lindex $bounds 1] + [$die yMax]) / 2}] \
    south [expr {round($::south_strip_height / 2 * $dbu)}]]
  set total 0
  for {set pass 0} {$pass < $::strip_passes} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED UNPLACED}
          || [regexp {^gen_channel\\?\[\d\\?\]\.u_(transport|branch)\.} [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set own [strip_of $inst_y $bounds]
      set votes [dict create north 0 south 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
            || [$net getITermCount] + [$net getBTermCount] > $::across_net_fanout} {
          continue
        }
        set strips [net_pin_strips $net $inst $bounds]
        if {[llength $strips] == 1} {
          dict incr votes [lindex $strips 0]
        }
      }
      set north_votes [dict get $votes north]
      set south_votes [dict get $votes south]
      if {$north_votes > $south_votes} {
        set target north
      } elseif {$south_votes > $north_votes} {
        set target south
      } elseif {$own eq "band"} {
        set target [expr {$inst_y >= $band_middle ? "north" : "south"}]
      } else {
        set target $own
      }
      if {$target ne $own} {
        $inst setLocation $inst_x [dict get $middle $target]
        incr moved
      }
    }
    incr total $moved
    if {$moved == 0} {
      return $total
    }
  }
  error "cells still change strips after $::strip_passes passes ($total moves)"
}

# Nets with pins more than the partitions' height apart in y, which cross the partitions on M7
proc count_across_nets {} {
  set block [ord::get_db_block]
  set span [expr {[[[$block findInst u_channel_0] getBBox] dy]}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] > 1 && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
      incr count
    }
  }
  return $count
}
puts "placement: [count_across_nets] nets across the partitions after the first placement"
puts "placement: [move_cells_to_their_strips] cells moved to the strip of their nets after the first placement"
puts "placement: [count_across_nets] nets across the partitions after the moves"

# Top scan chains, after the partitions' chains
set channel_chains [package_parameter $::env(ECC_PKG) CHANNEL_SCAN_CHAINS]
set top_chains [package_parameter $::env(ECC_PKG) TOP_SCAN_CHAINS]
stitch_top_chains [expr {8 * $channel_chains}] $top_chains $scan_max_chain_length $scan_band_height \
  $result_dir/scan_chains.txt
global_connect

# Isolation flops beside their clamps
# Each switched partition's isolation flop drives its 409 clamps in the south strip. Left to the placer,
# one of them went to the sequencer in the north strip, and the tree across the die then took the clamp paths
# to the ports 32 ps past their budget. Each flop is held at its clamps' centre during timing-driven placement,
# so the long wire falls on its input, which has the whole cycle.
set isolation_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_power_sequencer\.iso_en\\?\[(\d)\\?\]\$_DFF} [$inst getName] -> bit]} {
    dict set isolation_flops [expr {$bit + 4}] $inst
  }
}
if {[dict size $isolation_flops] != [llength $switched_partitions]} {
  error "found [dict size $isolation_flops] isolation flops for [llength $switched_partitions] switched partitions"
}
dict for {channel flop} $isolation_flops {
  set clamp_x 0
  set clamp_y 0
  set clamp_count 0
  foreach inst [$block getInsts] {
    if {[string match "u_clamp_$channel.*" [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      incr clamp_x $inst_x
      incr clamp_y $inst_y
      incr clamp_count
    }
  }
  if {$clamp_count == 0} {
    error "no clamps of channel $channel"
  }
  # The first placement spreads the clamps up the channels beside the partition, so the flop takes their mean x
  # in the middle of the south strip, clear of the partition.
  set clamp_x [expr {$clamp_x / $clamp_count}]
  set clamp_y [expr {round($south_strip_height / 2 * [$block getDbUnitsPerMicron])}]
  $flop setLocation $clamp_x $clamp_y
  $flop setPlacementStatus FIRM
  puts [format "isolation: %s at %.2f %.2f um beside %d clamps" [$flop getName] [expr {$clamp_x / 1000.0}] \
    [expr {$clamp_y / 1000.0}] $clamp_count]
}

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $placement_density
puts "placement: [move_channel_logic_north] channel cells moved to the north strip after timing-driven placement"
puts "placement: [move_cells_to_their_strips] cells moved to the strip of their nets after timing-driven placement"
dict for {channel flop} $isolation_flops {
  $flop setPlacementStatus PLACED
}

# Port buffers, electrical repair and legalization
# Every port that switches gets a buffer of its own, so that the pads and the partitions each see one known cell.
# scan_en is held by case analysis in the functional constraints, and still needs its buffer tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect

puts "placement: [count_across_nets] nets across the partitions after repair"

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
