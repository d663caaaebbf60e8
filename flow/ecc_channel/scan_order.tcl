# Scan chain order along the clock tree

proc power_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return unconnected
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Flop or port behind a scan input, as {flop INST}, {port NAME} or {other TEXT}
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {other open}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list other "[$net getName] undriven"]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list other "[$inst getName] ([[$inst getMaster] getName])"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {other "too deep"}
}

# Chains by scan port, as {head_net tail_iterm flops}
# A chain's ends are taken at its port buffers, so the repair cells that were sized for the old first and last
# flops are left without load and go.
proc trace_scan_chains {first_port} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port] || $port < $first_port} {
      continue
    }
    set net [$bterm getNet]
    set tail ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan_out\[$port\] is not driven from a flop"
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {[is_scan_flop $inst] || $input eq "NULL"} {
        error "scan_out\[$port\] is driven by [$inst getName] ([[$inst getMaster] getName])"
      }
      if {$tail eq ""} {
        set tail $input
      }
      set net [$input getNet]
      set source [$net getFirstOutput]
      if {$source ne "NULL" && [is_scan_flop [$source getInst]]} {
        break
      }
    }
    if {$source eq "NULL" || ![is_scan_flop [$source getInst]]} {
      error "scan_out\[$port\] is not driven from a flop"
    }
    set members {}
    set flop [$source getInst]
    while 1 {
      set members [linsert $members 0 $flop]
      set head_net [[$flop findITerm SI] getNet]
      lassign [scan_source $head_net] kind source
      if {$kind eq "port"} {
        if {$source ne "scan_in\[$port\]"} {
          error "chain $port starts at $source"
        }
        break
      }
      if {$kind ne "flop"} {
        error "chain $port is broken at [$flop getName]/SI: $source"
      }
      if {[llength $members] > 100000} {
        error "chain $port loops"
      }
      set flop $source
    }

    set head_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set loads [$head_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set head_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    dict set chains $port [list $head_net $tail $members]
  }
  return $chains
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Open path through points, nearest neighbour then 2-opt
proc short_path {points start} {
  set count [llength $points]
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index != $start} {
      lappend left $index
    }
  }
  set order [list $start]
  set current [lindex $points $start]
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [manhattan $current [lindex $points [lindex $left $index]]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
    }
    set next [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $next
    set current [lindex $points $next]
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $points [lindex $order $i]]
      set b [lindex $points [lindex $order [expr {$i + 1}]]]
      set ab [manhattan $a $b]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $points [lindex $order $j]]
        if {$j + 1 < $count} {
          set d [lindex $points [lindex $order [expr {$j + 1}]]]
          set gain [expr {$ab + [manhattan $c $d] - [manhattan $a $c] - [manhattan $b $d]}]
        } else {
          set gain [expr {$ab - [manhattan $a $c]}]
        }
        if {$gain > 0} {
          set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] \
            [lrange $order [expr {$j + 1}] end]]
          set b [lindex $points [lindex $order [expr {$i + 1}]]]
          set ab [manhattan $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Clock nets one stage down
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV)} $cell] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend children $output
    }
  }
  return $children
}

# Scan flops under each clock net, as {count x_sum y_sum children}
proc measure_subtree {net flops_by_net subtree_name} {
  upvar $subtree_name subtree
  set count 0
  set x 0
  set y 0
  if {[dict exists $flops_by_net $net]} {
    foreach inst [dict get $flops_by_net $net] {
      lassign [inst_centre $inst] inst_x inst_y
      incr count
      incr x $inst_x
      incr y $inst_y
    }
  }
  set kept {}
  foreach child [clock_children $net] {
    lassign [measure_subtree $child $flops_by_net subtree] child_count child_x child_y
    if {$child_count > 0} {
      lappend kept $child
      incr count $child_count
      incr x $child_x
      incr y $child_y
    }
  }
  set subtree($net) [list $count $x $y $kept]
  return [list $count $x $y]
}

proc nearest_first {current flops ordered_name} {
  upvar $ordered_name ordered
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set member 0} {$member < [llength $left]} {incr member} {
      set distance [manhattan $current [inst_centre [lindex $left $member]]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $member
      }
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $inst
    set current [inst_centre $inst]
  }
  return $current
}

# Depth-first walk of the tree
proc walk_subtree {net flops_by_net subtree_name current_name ordered_name} {
  upvar $subtree_name subtree $current_name current $ordered_name ordered
  set items {}
  set centres {}
  if {[dict exists $flops_by_net $net]} {
    set flops [dict get $flops_by_net $net]
    set x 0
    set y 0
    foreach inst $flops {
      lassign [inst_centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend items [list flops $flops]
    lappend centres [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  foreach child [lindex $subtree($net) 3] {
    lassign $subtree($child) count x y
    lappend items [list net $child]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  set start 0
  for {set index 1} {$index < [llength $centres]} {incr index} {
    if {[manhattan $current [lindex $centres $index]] < [manhattan $current [lindex $centres $start]]} {
      set start $index
    }
  }
  foreach index [short_path $centres $start] {
    lassign [lindex $items $index] kind payload
    if {$kind eq "flops"} {
      set current [nearest_first $current $payload ordered]
    } else {
      walk_subtree $payload $flops_by_net subtree current ordered
    }
  }
}

# Shift order of one clock
# Neighbours share a leaf net where they can, and otherwise a branch as low in the tree as the walk allows. In
# release 1.0, hold repair padded about half of the hops between leaves with no common branch within two levels,
# and almost none of the others.
proc order_by_leaves {root flops} {
  set block [ord::get_db_block]
  set flops_by_net {}
  foreach inst $flops {
    dict lappend flops_by_net [[$inst findITerm CLK] getNet] $inst
  }
  set root_net [[$block findBTerm $root] getNet]
  array set subtree {}
  set reached [lindex [measure_subtree $root_net $flops_by_net subtree] 0]
  if {$reached != [llength $flops]} {
    error "the tree of $root reaches $reached of its [llength $flops] scan flops"
  }
  set ordered {}
  set current [list 0 0]
  walk_subtree $root_net $flops_by_net subtree current ordered
  return [list $ordered [dict size $flops_by_net]]
}

proc leaf_crossings {members} {
  set count 0
  set previous ""
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Port pins of a chain
proc chain_ends {port} {
  set block [ord::get_db_block]
  set ends {}
  foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
    set box [[$block findBTerm $name] getBBox]
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $ends
}

# Chain reorder
# The chains of one clock root and supply are pooled and cut into as many chains as they had, of equal length
# to one flop. Only scan inputs and the inputs of the scan_out buffers are rewired.
proc reorder_scan_chains {first_port max_length report_file} {
  set block [ord::get_db_block]
  set chains [trace_scan_chains $first_port]

  set groups {}
  set crossings_before 0
  dict for {port chain} $chains {
    lassign $chain head_net tail members
    set first [lindex $members 0]
    set key [list [clock_root [$first findITerm CLK]] [power_net_of $first]]
    foreach inst $members {
      if {[list [clock_root [$inst findITerm CLK]] [power_net_of $inst]] ne $key} {
        error "chain $port mixes clocks or supplies at [$inst getName]"
      }
    }
    dict lappend groups $key $port
    incr crossings_before [leaf_crossings $members]
  }

  set order {}
  set leaf_count 0
  dict for {key ports} $groups {
    set flops {}
    foreach port $ports {
      lappend flops {*}[lindex [dict get $chains $port] 2]
    }
    lassign [order_by_leaves [lindex $key 0] $flops] ordered leaves
    incr leaf_count $leaves

    set count [llength $ports]
    set flop_count [llength $ordered]
    if {int(ceil(double($flop_count) / $count)) > $max_length} {
      error "clock [lindex $key 0] has $flop_count flops for $count chains, over $max_length a chain"
    }
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
      lappend pieces [lrange $ordered [expr {$flop_count * $index / $count}] \
        [expr {$flop_count * ($index + 1) / $count - 1}]]
    }

    # Pieces to port pairs, cheapest first
    set offers {}
    for {set piece 0} {$piece < $count} {incr piece} {
      set members [lindex $pieces $piece]
      set first [inst_centre [lindex $members 0]]
      set last [inst_centre [lindex $members end]]
      foreach port $ports {
        lassign [chain_ends $port] entry exit
        set forward [expr {[manhattan $entry $first] + [manhattan $last $exit]}]
        set backward [expr {[manhattan $entry $last] + [manhattan $first $exit]}]
        lappend offers [list [expr {min($forward, $backward)}] $piece $port [expr {$backward < $forward}]]
      }
    }
    set taken_pieces {}
    set taken_ports {}
    foreach offer [lsort -integer -index 0 $offers] {
      lassign $offer cost piece port reverse
      if {[dict exists $taken_pieces $piece] || [dict exists $taken_ports $port]} {
        continue
      }
      dict set taken_pieces $piece 1
      dict set taken_ports $port 1
      set members [lindex $pieces $piece]
      if {$reverse} {
        set members [lreverse $members]
      }
      # A synchronizer's first stage never ends a chain
      set last [expr {[llength $members] - 1}]
      while {$last > 0 && [is_synchronizer_first_stage [lindex $members $last]]} {
        incr last -1
      }
      if {$last != [llength $members] - 1} {
        set flop [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $flop]]
      }
      dict set order $port $members
    }
  }

  # Rewiring
  set touched {}
  dict for {port members} $order {
    lassign [dict get $chains $port] head_net tail
    set previous $head_net
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if {$old ne $previous} {
        dict set touched [$old getId] $old
        $scan_input disconnect
        $scan_input connect $previous
      }
      set previous [net_of $inst QN]
      if {$previous eq ""} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set old [$tail getNet]
    if {$old ne $previous} {
      dict set touched [$old getId] $old
      $tail disconnect
      $tail connect $previous
    }
  }

  # Cells and nets left without a load
  set removed 0
  set nets [dict values $touched]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_scan_flop [$driver getInst]]} {
      set inst [$driver getInst]
      set input_net [[$inst findITerm A] getNet]
      if {$input_net ne "NULL"} {
        lappend nets $input_net
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }

  set crossings_after 0
  set handle [open $report_file w]
  foreach port [lsort -integer [dict keys $order]] {
    set members [dict get $order $port]
    incr crossings_after [leaf_crossings $members]
    puts $handle "chain $port clock [clock_root [[lindex $members 0] findITerm CLK]] flops [llength $members]"
    foreach inst $members {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
  puts "scan: chains reordered over $leaf_count clock leaves, $crossings_before hops between leaves before and\
    $crossings_after after, $removed cells left without load removed"
}

# Scan hops under the hold margin at FF, chain heads left out
proc count_scan_hold_hops {margin} {
  set count 0
  foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI" || ![is_scan_flop [$iterm getInst]]} {
      continue
    }
    if {[lindex [scan_source [$iterm getNet]] 0] eq "flop"} {
      incr count
    }
  }
  return $count
}
