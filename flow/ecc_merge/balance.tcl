# Clock arrival at the partitions against the top's flops
#
# A partition's flops see the clock at the arrival on its clk pin plus the insertion delay of its timing view.
# The report gives the mean arrival at the top's clk flops and, per partition, its pin arrival, its insertion
# delay and the difference of the sum from that mean: latest arrivals with the slow view's longest insertion,
# earliest with the fast view's shortest.

proc view_insertion_ps {corner} {
  set handle [open $::channel_views/ecc_channel_[string toupper $corner].lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} $text -> value]} {
    error "no max_clock_tree_path in the $corner view"
  }
  return $value
}

proc mean_flop_arrival {property} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
    if {[string match u_channel_* [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc report_partition_clocks {file} {
  set handle [open $file w]
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set insertion [expr {$corner eq "ss" ? [view_insertion_ps ss] : [view_min_insertion_ps ff]}]
    set reference [mean_flop_arrival $property]
    puts $handle [format "%s (%s): top flops' mean arrival %.1f ps, view insertion %.1f ps" $corner $property \
      $reference $insertion]
    for {set index 0} {$index < 8} {incr index} {
      set arrival [get_property [get_pins u_channel_$index/clk] $property]
      puts $handle [format "  u_channel_%d clk pin %.1f ps, its flops %.1f ps, %+.1f ps from the top's flops" \
        $index $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $reference}]]
    }
  }
  close $handle
}

# Partition clocks ahead of the top's flops
# Each partition's clock pin hangs on its branch clock gate. While the partition's flops, at the fast corner, are
# clocked later than a target offset from the top's flops, the gate's clock pin moves up one level of the tree,
# to the net that feeds the buffer that drives it. Clocked slightly early, the partition's inputs need no hold
# buffers from the top, and its outputs reach the top's flops sooner.
proc partition_clock_gate {index} {
  set net [[[ord::get_db_block] findInst u_channel_$index] findITerm clk]
  set net [$net getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock gate found ahead of u_channel_$index/clk"
}

proc advance_partition_clocks {target_ps max_moves} {
  set insertion [view_min_insertion_ps ff]
  set moves 0
  for {set round 0} {$round < $max_moves} {incr round} {
    estimate_parasitics -placement
    set reference [mean_flop_arrival arrival_min_rise]
    set moved 0
    for {set index 0} {$index < 8} {incr index} {
      set offset [expr {[get_property [get_pins u_channel_$index/clk] arrival_min_rise] + $insertion - $reference}]
      if {$offset <= $target_ps} {
        continue
      }
      set gate [partition_clock_gate $index]
      set clock_pin [$gate findITerm CLK]
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moved
    }
    incr moves $moved
    if {$moved == 0} {
      break
    }
  }
  puts "tree: partition clock gates moved up $moves levels in all"
}

proc view_min_insertion_ps {corner} {
  set handle [open $::channel_views/ecc_channel_[string toupper $corner].lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} $text -> value]} {
    error "no min_clock_tree_path in the $corner view"
  }
  return $value
}

# Isolation flops ahead of the top's flops
# The isolation flops drive every clamp of their partition, north and south of it, and from the clamps the ports,
# so they take the clock from higher up the tree: their clock pin moves up one level at a time while they are
# clocked later than the target offset from the top's mean arrival, at the slow corner.
proc advance_register_clocks {pattern target_ps max_moves} {
  set moves 0
  for {set round 0} {$round < $max_moves} {incr round} {
    estimate_parasitics -placement
    set reference [mean_flop_arrival arrival_max_rise]
    set moved 0
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "is_clock == 1"] {
      if {[get_property $pin arrival_max_rise] - $reference <= $target_ps} {
        continue
      }
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      incr moved
    }
    incr moves $moved
    if {$moved == 0} {
      break
    }
  }
  puts "tree: clock pins of $pattern moved up $moves levels in all"
}
