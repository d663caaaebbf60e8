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

proc partition_offset {index insertion} {
  expr {[get_property [get_pins u_channel_$index/clk] arrival_min_rise] + $insertion \
    - [mean_flop_arrival arrival_min_rise]}
}

# Partition clock branch
# The tree builder places the branch gates of the partitions like any other sink, so their flops came out 23 ps
# apart on the 1.0 placement, and the window above is reached by moving them one at a time. Here the eight
# gates instead hang on a branch of their own: an H-tree of buffers from the clock port, each buffer at the
# middle of the gates it serves, so that every gate sees the same stages and wires. Delay buffers ahead of the
# top's own tree and ahead of each half's head then set the branch's arrival against the top's flops.
proc branch_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers left driving nothing once the gates have moved off the tree go, and so do their own drivers.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# gates: {x y clock_pin} sorted by x. Each node is a buffer at the middle of its gates, fed from input, and
# the last ones drive up to leaf_gates gates each.
proc branch_node {gates master input leaf_gates} {
  set block [ord::get_db_block]
  set name "partition_branch_$::branch_count"
  incr ::branch_count
  set output [odb::dbNet_create $block "clk_$name"]
  $output setSigType CLOCK
  set x 0.0
  set y 0.0
  foreach gate $gates {
    set x [expr {$x + [lindex $gate 0] / double([llength $gates])}]
    set y [expr {$y + [lindex $gate 1] / double([llength $gates])}]
  }
  branch_buffer $name $master $x $y $input $output
  if {[llength $gates] <= $leaf_gates} {
    foreach gate $gates {
      set clock_pin [lindex $gate 2]
      $clock_pin disconnect
      $clock_pin connect $output
    }
    return
  }
  set half [expr {[llength $gates] / 2}]
  branch_node [lrange $gates 0 [expr {$half - 1}]] $master $output $leaf_gates
  branch_node [lrange $gates $half end] $master $output $leaf_gates
}

proc partition_offsets {insertion} {
  set offsets {}
  for {set index 0} {$index < 8} {incr index} {
    lappend offsets [partition_offset $index $insertion]
  }
  return $offsets
}

proc partition_subset {indices insertion} {
  lmap index $indices {partition_offset $index $insertion}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# One half's delay stages: each stage goes between the half's head and its feed, tried with every buffer of the
# list, and keeps the one that brings the half's mean offset nearest the aim; a stage that brings it no nearer
# is taken out again, and the stages end there.
proc branch_half_delay {head indices insertion aim masters max_stages x y tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chosen {}
  for {set stage 0} {$stage < $max_stages} {incr stage} {
    set error [expr {abs([mean_of [partition_subset $indices $insertion]] - $aim)}]
    set input [$head findITerm A]
    set feed [$input getNet]
    set name "partition_branch_half_${tag}_delay_[expr {$stage + 1}]"
    set delayed [odb::dbNet_create $block "clk_$name"]
    $delayed setSigType CLOCK
    set buffer [branch_buffer $name [$db findMaster [lindex $masters 0]] $x $y $feed $delayed]
    $input disconnect
    $input connect $delayed
    set best ""
    set best_error $error
    foreach master $masters {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set trial [expr {abs([mean_of [partition_subset $indices $insertion]] - $aim)}]
      if {$trial < $best_error} {
        set best $master
        set best_error $trial
      }
    }
    if {$best eq ""} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    lappend chosen $best
  }
  return $chosen
}

# A half's delay stage {buffer input feed delayed}: in place with the given master, or bypassed for none
proc set_half_stage {stage master} {
  lassign $stage buffer input feed delayed
  $input disconnect
  if {$master eq "none"} {
    $input connect $feed
  } else {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $input connect $delayed
  }
}

proc build_partition_branch {clock_port buffer_name leaf_gates delay_name low high max_delays vernier_masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $buffer_name]
  set delay_master [$db findMaster $delay_name]
  set insertion [view_min_insertion_ps ff]
  # Each branch gate goes right above its partition's clock pin. The partitions
  # stand at an even pitch, so the branch comes out as an H-tree with equal wires to every gate.
  set gates {}
  for {set index 0} {$index < 8} {incr index} {
    set gate [partition_clock_gate $index]
    set pin [[[$block findInst u_channel_$index] findITerm clk] getBBox]
    set x [expr {[$pin xCenter] - [[$gate getMaster] getWidth] / 2}]
    set y [$pin yMax]
    $gate setLocation $x $y
    # The buffer that the tree put behind the gate goes beside the pin with it. The gate alone left 120 ps edges
    # on the partition's clock pin at SS, which the view's clock-to-output arcs turn into 130 ps more delay.
    set partition_pin [[$block findInst u_channel_$index] findITerm clk]
    set gate_output [[$gate findITerm GCLK] getNet]
    set partition_net [$partition_pin getNet]
    if {$partition_net ne $gate_output} {
      set gate_buffer [[$partition_net getFirstOutput] getInst]
      $gate_buffer setLocation [expr {[$pin xCenter] - [[$gate_buffer getMaster] getWidth] / 2}] $y
    }
    lappend gates [list [$pin xCenter] $y [$gate findITerm CLK] $index]
  }
  # Each half has a head of its own beside the root buffer, on the clock port's net. One buffer driving both
  # long wires to the middles of the halves left 100 ps edges there, and the wires themselves on the port's net
  # made the root buffer, and so every top flop, 30 ps late.
  set ::branch_count 0
  set feed [[$block findBTerm $clock_port] getNet]
  foreach load [$feed getITerms] {
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set root_buffer [$load getInst]
      lassign [$root_buffer getLocation] root_x root_y
    }
  }
  set sorted [lsort -real -index 0 $gates]
  set heads {}
  foreach half [list [lrange $sorted 0 3] [lrange $sorted 4 7]] {
    set name partition_branch_head_[llength $heads]
    set output [odb::dbNet_create $block clk_$name]
    $output setSigType CLOCK
    lappend heads [branch_buffer $name $master $root_x $root_y $feed $output]
    branch_node $half $master $output $leaf_gates
  }
  set idle [remove_idle_clock_buffers]
  estimate_parasitics -placement
  set aim [expr {($low + $high) / 2.0}]

  # Delay buffers ahead of the top's root buffer while either half of the branch lies behind the window's middle
  # The branch reaches the partitions' pins in four stages, fewer than the top's tree has to its flops, but its
  # long wires still leave it behind them. The top's own tree then starts later, which moves every top flop
  # together and leaves the spread of the branch as it is. A delay buffer moves the top by about 18 ps at FF,
  # more than the window's half width, so the last one may overshoot: the halves' own delays below take the
  # overshoot back.
  set halves {}
  foreach half [list [lrange $sorted 0 3] [lrange $sorted 4 7]] {
    set indices {}
    foreach gate $half {
      lappend indices [lindex $gate 3]
    }
    lappend halves $indices
  }
  set root_input [$root_buffer findITerm A]
  set top_delays 0
  while {$top_delays < $max_delays} {
    set latest [tcl::mathfunc::max {*}[lmap indices $halves {mean_of [partition_subset $indices $insertion]}]]
    if {$latest <= $aim} {
      break
    }
    set source [$root_input getNet]
    set delayed [odb::dbNet_create $block "clk_top_tree_delay_$top_delays"]
    $delayed setSigType CLOCK
    branch_buffer "top_tree_delay_$top_delays" $delay_master $root_x $root_y $source $delayed
    $root_input disconnect
    $root_input connect $delayed
    estimate_parasitics -placement
    incr top_delays
  }

  # Vernier of the halves
  # Every buffer adds at least about 9 ps at FF, more than the window's half width, so no single stage can move a
  # half by less. The vernier therefore takes differences: each half gets a delay stage ahead of its head, and
  # the master of the last delay buffer ahead of the top's tree and of each half's stage are chosen together
  # from the list, so that the partition furthest from the window's middle lands nearest to it. A half may also
  # go without its stage. A half still early by more than a stage can take gets further stages after that.
  set stage_buffers {}
  foreach head $heads tag {0 1} {
    set input [$head findITerm A]
    set feed [$input getNet]
    set name "partition_branch_half_${tag}_delay"
    set delayed [odb::dbNet_create $block "clk_$name"]
    $delayed setSigType CLOCK
    lappend stage_buffers [list [branch_buffer $name $delay_master $root_x $root_y $feed $delayed] $input $feed \
      $delayed]
  }
  set last_top [expr {$top_delays > 0 ? [$block findInst "top_tree_delay_[expr {$top_delays - 1}]"] : "NULL"}]
  set top_masters [expr {$last_top eq "NULL" ? {{}} : $vernier_masters}]
  set best_error Inf
  set best_choice {}
  foreach top_master $top_masters {
    if {$top_master ne ""} {
      $last_top swapMaster [$db findMaster $top_master]
    }
    set choice [list $top_master]
    set error 0.0
    foreach stage $stage_buffers indices $halves {
      set half_error Inf
      set half_master ""
      foreach master [concat none $vernier_masters] {
        set_half_stage $stage $master
        estimate_parasitics -placement
        set trial [tcl::mathfunc::max {*}[lmap offset [partition_subset $indices $insertion] {
          expr {abs($offset - $aim)}
        }]]
        if {$trial < $half_error} {
          set half_error $trial
          set half_master $master
        }
      }
      lappend choice $half_master
      set error [expr {max($error, $half_error)}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best_choice $choice
    }
  }
  set top_master [lindex $best_choice 0]
  if {$top_master ne ""} {
    $last_top swapMaster [$db findMaster $top_master]
  }
  set added 0
  set stages {}
  foreach stage $stage_buffers master [lrange $best_choice 1 end] head $heads indices $halves tag {0 1} {
    set_half_stage $stage $master
    if {$master eq "none"} {
      lassign $stage buffer input feed delayed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      set chosen {}
    } else {
      incr added
      set chosen [list $master]
    }
    estimate_parasitics -placement
    set more [branch_half_delay $head $indices $insertion $aim $vernier_masters $max_delays $root_x $root_y $tag]
    incr added [llength $more]
    lappend stages [format "half %d {%s}" $tag [join [concat $chosen $more] " "]]
  }
  puts [format "tree: partition branch vernier: last top delay %s, %s, %.1f ps from the middle at most" \
    [expr {$top_master eq "" ? "none" : $top_master}] [join $stages {, }] $best_error]
  set offsets [partition_offsets $insertion]
  puts [format "tree: partition branch of %d buffers and %d delay buffers, %d delay buffers ahead of the top's tree,\
    %d idle tree buffers removed, partitions %+.1f to %+.1f ps from the top's flops at FF" \
    [expr {$::branch_count + 2}] $added $top_delays $idle [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets]]
}

# Partition clocks in a window ahead of the top's flops
# At the fast corner each partition's flops (its clk pin plus the fast view's shortest insertion) should lead the
# mean arrival at the top's flops by an amount inside the window. Leading by less, the top pads the partition's
# inputs from its registers; leading by more, the partition's outputs to the top's registers. The tree builder
# left them anywhere from 56 ps ahead to 40 ps behind. A partition that leads by too little has its clock gate
# tried on the three nets above it and on root-tree nets, all driven within reach, and keeps the latest that is
# early enough. One that then leads by too much gets delay buffers ahead of its clock gate, one at a time.
proc clock_window_move {index insertion low high reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set aim [expr {($low + $high) / 2.0}]
  set offset [partition_offset $index $insertion]
  set gate [partition_clock_gate $index]
  set clock_pin [$gate findITerm CLK]
  set home [$clock_pin getNet]
  set home_arrival [get_property [get_pins [[$home getFirstOutput] getName]] arrival_min_rise]
  lassign [$gate getLocation] gate_x gate_y

  # Candidates: the three nets above the gate's own and the root tree's nets, each driven by a buffer within
  # reach. A farther driver left 450 ps of slew at the gate, and the clock port itself can't take the load.
  set ranked {}
  set net $home
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$net getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    lassign [[$upper_driver getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach_um * $dbu} {
      lappend ranked [list $level $net]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $home} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[gate_of_net $net] ne "clk"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach_um * $dbu} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]] arrival_min_rise]
    lappend ranked [list [expr {abs($offset + $arrival - $home_arrival - $aim)}] $net]
  }
  # The latest trial that is early enough wins, since delay buffers can then bring it back into the window.
  set best $home
  set best_offset $offset
  foreach candidate [lrange [lsort -real -index 0 [lsort -unique -index 1 $ranked]] 0 7] {
    $clock_pin disconnect
    $clock_pin connect [lindex $candidate 1]
    estimate_parasitics -placement
    set trial [partition_offset $index $insertion]
    if {$trial <= $high && ($best_offset > $high || $trial > $best_offset) || $best_offset > $high && $trial < $best_offset} {
      set best [lindex $candidate 1]
      set best_offset $trial
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  return [expr {$best ne $home}]
}

proc clock_window_delay {index insertion low high buffer_master max_buffers} {
  set block [ord::get_db_block]
  set gate [partition_clock_gate $index]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  set added 0
  while {$added < $max_buffers && [partition_offset $index $insertion] < $low} {
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master "partition_delay_${index}_$added"]
    set delayed [odb::dbNet_create $block "clk_partition_delay_${index}_$added"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    if {[partition_offset $index $insertion] > $high} {
      $clock_pin disconnect
      $clock_pin connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      incr added -1
      estimate_parasitics -placement
      break
    }
  }
  return $added
}

proc balance_partition_clocks {low high reach_um buffer_name max_buffers} {
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set insertion [view_min_insertion_ps ff]
  estimate_parasitics -placement
  set moves 0
  set buffers 0
  for {set index 0} {$index < 8} {incr index} {
    set offset [partition_offset $index $insertion]
    if {$offset > $high} {
      incr moves [clock_window_move $index $insertion $low $high $reach_um]
    }
    if {[partition_offset $index $insertion] < $low} {
      incr buffers [clock_window_delay $index $insertion $low $high $buffer_master $max_buffers]
    }
    puts [format "tree: u_channel_%d flops %+.1f ps from the top's flops at FF, %+.1f ps before" $index \
      [partition_offset $index $insertion] $offset]
  }
  puts "tree: $moves partition clock gates moved, $buffers delay buffers put ahead of them"
}

# Partitions inside the window after the last placement of the tree stage, at the fast corner
proc report_partition_window {low high} {
  set insertion [view_min_insertion_ps ff]
  set inside 0
  set offsets {}
  for {set index 0} {$index < 8} {incr index} {
    set offset [partition_offset $index $insertion]
    lappend offsets [format %+.1f $offset]
    if {$offset >= $low && $offset <= $high} {
      incr inside
    }
  }
  puts "tree: $inside of 8 partitions inside the window of [expr {-$high}] to [expr {-$low}] ps ahead of the\
    top's flops at FF: [join $offsets { }] ps"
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

# Port registers near the mean arrival
# Sign-off holds every register on a port path to 50 ps of the mean arrival at every corner, and the tree builder
# leaves a few of them up to 85 ps away. Each such register's clock pin moves to the leaf net nearby, of the same
# clock gate, whose arrival puts it closest to the mean.
proc gate_of_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc balance_port_registers {limit_ps reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set reference [mean_flop_arrival arrival_max_rise]

  # Leaf nets of the tree: clock nets driven by a buffer, by clock gate domain
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    dict lappend leaves [gate_of_net $net] [list $net $x $y $arrival]
  }

  set registers [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set moved 0
  set left 0
  set late_gates {}
  foreach cell [lsort -unique $registers] {
    set name [get_full_name $cell]
    if {$name eq "" || [string match u_channel_* $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {abs($arrival - $reference) <= $limit_ps} {
      continue
    }
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set wire [expr {$arrival - [get_property [get_pins [$driver getName]] arrival_max_rise]}]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {abs($arrival - $reference)}]
    set candidates [expr {[dict exists $leaves [gate_of_net $net]] ? [dict get $leaves [gate_of_net $net]] : {}}]
    foreach leaf $candidates {
      lassign $leaf candidate leaf_x leaf_y leaf_arrival
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_um * $dbu} {
        continue
      }
      set error [expr {abs($leaf_arrival + $wire - $reference)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best eq "" || $best eq $net} {
      incr left
      set gate [gate_of_net $net]
      if {$arrival > $reference && [$block findInst $gate] ne "NULL"} {
        dict lappend late_gates $gate [expr {$arrival - $reference}]
      } elseif {[$block findInst $gate] ne "NULL"} {
        dict lappend late_gates $gate -1000
      }
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
  puts "tree: $moved port registers moved to leaf nets nearer the mean arrival, $left found none"

  # A clock gate whose port registers are all late moves up one level, if that keeps them off the early side.
  set gates_moved 0
  dict for {gate offsets} $late_gates {
    if {[tcl::mathfunc::min {*}$offsets] < 0} {
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    set stage [expr {[get_property [get_pins $driver_name/Y] arrival_max_rise] \
      - [get_property [get_pins $driver_name/A] arrival_max_rise]}]
    if {[tcl::mathfunc::min {*}$offsets] - $stage < -$limit_ps} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    incr gates_moved
  }
  puts "tree: $gates_moved clock gates of late port registers moved up one level"
}
