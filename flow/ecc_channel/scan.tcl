# Scan flops and chains by database edits

proc scan_master_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Flop swap
# The scan twin has other pins, so each flop is rebuilt under its own name rather than swapped in place.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set unswapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend unswapped "[$inst getName] ([$master getName])"
      }
      continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [net_of $inst $pin]
      if {$net ne ""} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $unswapped] > 0} {
    puts "scan: [llength $unswapped] registers have no scan twin and stay off the chains"
    foreach line [lrange $unswapped 0 19] {
      puts "  $line"
    }
  }
}

# Clock gate test enables
# Synthesis ties the test pin of the gates it adds low, so in shift their flops would stop whenever the
# gate's enable, which comes from scan data, is 0. Every gate's test pin goes to scan_en.
proc connect_gate_test_enables {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] eq $scan_enable} {
      continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr moved
  }
  puts "scan: $moved clock gate test enables moved to scan_en"
}

# Clock root
# Walks from a clock pin up through clock gates, buffers and inverters to the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net $next
  }
  return "too deep"
}

proc is_synchronizer_first_stage {inst} {
  return [string match -nocase *sync*stage1* [$inst getName]]
}

proc package_parameter {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $text -> value]} {
    error "$name not found in $file"
  }
  return $value
}

# Chain stitching
# Flops are ordered along a serpentine over bands of rows and the path is cut into chains of equal length,
# so every chain covers a compact slab of the partition.
proc stitch_scan_chains {chain_count max_length band_height report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend groups [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set total 0
  dict for {root flops} $groups {
    incr total [llength $flops]
  }
  if {$total == 0} {
    error "no scan flops to stitch"
  }

  # Chains per clock, in proportion to its flops
  set allotment {}
  set assigned 0
  dict for {root flops} $groups {
    set count [expr {max(1, int(round(double([llength $flops]) * $chain_count / $total)))}]
    dict set allotment $root $count
    incr assigned $count
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $allotment] 0]
  dict incr allotment $largest [expr {$chain_count - $assigned}]

  set report [open $report_file w]
  set chain 0
  dict for {root flops} $groups {
    set count [dict get $allotment $root]

    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set band [expr {int($y / ($band_height * $dbu))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    # Tcl sorts are stable, so sorting by position along the band and then by band gives the serpentine.
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }

    set flop_count [llength $ordered]
    set length [expr {int(ceil(double($flop_count) / $count))}]
    # Over-long chains are still stitched, so that the placement can go on, and the floorplan check fails on them.
    if {$length > $max_length} {
      puts "scan: WARNING clock $root needs chains of $length flops, over $max_length;\
        the package must give at least [expr {int(ceil(double($total) / $max_length))}] chains"
    }
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$flop_count * $index / $count}]
      set end [expr {$flop_count * ($index + 1) / $count - 1}]
      set members [lrange $ordered $start $end]
      if {[is_synchronizer_first_stage [lindex $members end]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }
      connect_chain $block $db $chain $members
      puts $report "chain $chain clock $root flops [llength $members]"
      foreach inst $members {
        puts $report "  [$inst getName]"
      }
      incr chain
    }
  }
  close $report
  if {$chain != $chain_count} {
    error "stitched $chain chains, expected $chain_count"
  }
  puts "scan: $total flops on $chain_count chains, at most [expr {int(ceil(double($total) / $chain_count))}] each"
}

proc connect_chain {block db chain members} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is not a port of the design"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
    if {$previous eq ""} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port was tied low in the netlist, so its tie cell goes and a buffer from the last flop drives it.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]] && [tie_is_unused $tie]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc tie_is_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
