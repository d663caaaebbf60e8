# Scan flops and chains of ecc_merge by database edits
#
# The flop swap, the gate test enables and the chain wiring are the partition's procedures. The top's chains
# take the high scan pins, after the partitions' 8 x CHANNEL_SCAN_CHAINS: all but the last shift on clk, and the
# last holds the register port's flops, which shift on reg_clk.

source [file join [file dirname [info script]] .. ecc_channel scan.tcl]

proc order_by_bands {flops band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc stitch_top_chains {first_chain chain_count max_length band_height report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set groups [dict create clk {} reg_clk {}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root ni {clk reg_clk}} {
        error "scan flop [$inst getName] is clocked from $root"
      }
      dict lappend groups $root $inst
    }
  }
  set register_flops [dict get $groups reg_clk]
  if {[llength $register_flops] > $max_length} {
    error "the register port has [llength $register_flops] scan flops, over one chain of $max_length"
  }
  set report [open $report_file w]
  set chain $first_chain
  set core_chains [expr {$chain_count - 1}]
  set ordered [order_by_bands [dict get $groups clk] $band_height]
  set flop_count [llength $ordered]
  set length [expr {int(ceil(double($flop_count) / $core_chains))}]
  if {$length > $max_length} {
    puts "scan: WARNING clk needs chains of $length flops, over $max_length"
  }
  for {set index 0} {$index < $core_chains} {incr index} {
    set members [lrange $ordered [expr {$flop_count * $index / $core_chains}] [expr {$flop_count * ($index + 1) / $core_chains - 1}]]
    if {[is_synchronizer_first_stage [lindex $members end]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    connect_chain $block $db $chain $members
    puts $report "chain $chain clock clk flops [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    incr chain
  }
  set members [order_by_bands $register_flops $band_height]
  if {[is_synchronizer_first_stage [lindex $members end]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  connect_chain $block $db $chain $members
  puts $report "chain $chain clock reg_clk flops [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  close $report
  puts "scan: [expr {$flop_count + [llength $register_flops]}] top flops on $chain_count chains from scan_in\[$first_chain\],\
    $flop_count on clk (at most $length a chain) and [llength $register_flops] on reg_clk"
}
