# Scan chains of a routed database, traced from each scan_out port back to its scan_in

source [file join [file dirname [info script]] .. ecc_channel scan.tcl]

proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return unconnected
}

# Chains of a partition's table as {chain {input_inversions {{flop cell inversions} ...}}}, in shift order
proc read_scan_table {path} {
  set chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
      set chain [lindex $words 1]
      dict set chains $chain [list [dict get [lrange $words 2 end] input_inversions] {}]
    } elseif {[llength $words] == 5 && [string is integer [lindex $words 0]]} {
      lassign [dict get $chains $chain] input stages
      lappend stages [lrange $words 1 3]
      dict set chains $chain [list $input $stages]
    }
  }
  close $handle
  return $chains
}

# Walks back from NET. Each stage is {flop cell inversions partition}, where the inversions run from the flop's
# state to the next stage's scan input, its own QN included. Stages come from scan_out backwards, and pending
# holds the inversions not yet given to a stage. Returns {start stages pending problem}.
proc trace_back {net pending partition_chains} {
  set stages {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL" || $net eq ""} {
      return [list "" $stages $pending "an open scan input"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> start]} {
          return [list "" $stages $pending "the chain starts at port [$bterm getName]"]
        }
        return [list $start $stages $pending ""]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $stages $pending "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      if {![dict exists $partition_chains $inner]} {
        return [list "" $stages $pending "[$inst getName]/$pin has no chain in the partition's table"]
      }
      lassign [dict get $partition_chains $inner] input inner_stages
      set last 1
      foreach stage [lreverse $inner_stages] {
        lassign $stage flop flop_cell inversions
        if {$last} {
          incr inversions $pending
          set last 0
        }
        lappend stages [list [$inst getName]/$flop $flop_cell $inversions [$inst getName]]
      }
      set pending $input
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[string match SDFH* $cell] && $pin eq "QN"} {
      lappend stages [list [$inst getName] $cell [expr {$pending + 1}] ""]
      set pending 0
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $cell] || [string match CKINV* $cell]} {
      incr pending
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $cell]} {
      # Isolation clamp: the chain goes on through whichever input leads back to a scan input.
      set tried {}
      foreach side {A B} {
        lassign [trace_back [[$inst findITerm $side] getNet] $pending $partition_chains] start more rest problem
        if {$problem eq ""} {
          return [list $start [concat $stages $more] $rest ""]
        }
        lappend tried "$side: $problem"
      }
      return [list "" $stages $pending "clamp [$inst getName] leads to no scan input ([join $tried {; }])"]
    } else {
      return [list "" $stages $pending "net [$net getName] is driven by [$inst getName] ($cell/$pin)"]
    }
  }
  return [list "" $stages $pending "no scan input within 100000 steps"]
}

proc write_scan_table {block partition_table path} {
  set design [$block getName]
  set partition_chains {}
  if {$partition_table ne ""} {
    set partition_chains [read_scan_table $partition_table]
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
      lappend ports $port
    }
  }
  set ports [lsort -integer $ports]

  set problems {}
  set traced 0
  set own 0
  set handle [open $path w]
  puts $handle "# $design scan chains, traced from the routed database by flow/handoff/scan_table.tcl"
  puts $handle "# chain PORT instance NAME supply NET clock ROOT flops N input_inversions K"
  puts $handle "#   POSITION FLOP CELL INVERSIONS POLARITY (position 0 is next to scan_in)"
  foreach port $ports {
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    lassign [trace_back $out_net 0 $partition_chains] start stages pending problem
    if {$problem ne ""} {
      lappend problems "chain $port is broken after [llength $stages] flops from scan_out: $problem"
      continue
    }
    if {$start != $port} {
      lappend problems "chain $port starts at scan_in\[$start\]"
    }
    if {[llength $stages] == 0} {
      lappend problems "chain $port has no flops"
      continue
    }
    set stages [lreverse $stages]

    # Owner, supply and clock, which must be one for the whole chain
    set owners [lsort -unique [lmap stage $stages {
      expr {[lindex $stage 3] eq "" ? $design : [lindex $stage 3]}
    }]]
    if {[llength $owners] != 1} {
      lappend problems "chain $port runs through [join $owners {, }]"
    }
    set owner [lindex $owners 0]
    set supplies {}
    set clocks {}
    if {$owner eq $design} {
      foreach stage $stages {
        set inst [$block findInst [lindex $stage 0]]
        dict set supplies [supply_of $inst] 1
        dict set clocks [clock_root [$inst findITerm CLK]] 1
      }
    } else {
      set inst [$block findInst $owner]
      dict set supplies [supply_of $inst] 1
      dict set clocks [clock_root [$inst findITerm clk]] 1
    }
    set supplies [dict keys $supplies]
    set clocks [dict keys $clocks]
    if {[llength $supplies] != 1 || [llength $clocks] != 1} {
      lappend problems "chain $port has supplies {$supplies} and clocks {$clocks}"
    }

    set polarity 0
    set polarities {}
    foreach stage [lreverse $stages] {
      set polarity [expr {($polarity + [lindex $stage 2]) % 2}]
      lappend polarities $polarity
    }
    set polarities [lreverse $polarities]

    puts $handle "chain $port instance $owner supply [join $supplies ,] clock [join $clocks ,]\
      flops [llength $stages] input_inversions $pending"
    set position 0
    foreach stage $stages stage_polarity $polarities {
      lassign $stage flop cell inversions partition
      if {$partition eq ""} {
        incr own
      }
      puts $handle "  $position $flop $cell $inversions $stage_polarity"
      incr position
    }
    incr traced [llength $stages]
  }
  close $handle

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$own != $scan_flops} {
    lappend problems "[expr {$scan_flops - $own}] of $design's $scan_flops scan flops are on no chain"
  }
  puts "scan table: [llength $ports] chains, $traced flops, $own of $design's own $scan_flops scan flops"
  foreach problem $problems {
    puts "scan table: FAIL $problem"
  }
  if {[llength $problems] > 0} {
    error "[llength $problems] scan chains do not trace, see the lines above"
  }
}
