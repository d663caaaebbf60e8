# Hold cells of a routed layout, by master and by the kind of path they pad

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [regexp {^(hold|HB)} [$inst getName]]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Kind of path: the first pin past the chain of hold cells, and the first driver before it
proc path_kind {inst} {
  set net [single_output $inst]
  set ends {}
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      lappend ends port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        set next [single_output $load]
      } elseif {[[$load getMaster] isBlock]} {
        lappend ends macro
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends scan
      } else {
        lappend ends logic
      }
    }
    set net $next
  }
  if {"scan" in $ends && [llength [lsort -unique $ends]] == 1} {
    return "scan hop"
  }
  if {"macro" in $ends} {
    return "macro or partition input"
  }
  if {"port" in $ends} {
    return "output port"
  }
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "input port"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match input* [[$driver getInst] getName]]} {
      return "input port"
    }
    if {![is_hold_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "register or logic"
}

set masters {}
set kinds {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  dict incr masters [$master getName]
  dict incr kinds [path_kind $inst]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ 0 {*}[dict values $masters]]
puts [format "hold cells: %d, %.1f um2" $total $area]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts [format "  %-24s %6d" $name $count]
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "  %-24s %6d" $name $count]
}
