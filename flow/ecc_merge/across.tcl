# Wide M7 across the partitions
# A net between the strips crosses the partitions on M7 alone, with no room for a buffer on the way. Sign-off's
# extraction put three such nets of 243 um 7% over the slew limit where the flow's read them under 256 ps, so
# each net whose pins span more than the partitions' height gets M7 at the next width that the layer allows.
# Repairs split nets into new ones, which carry no rule, so every stage gives the rule again before it routes.
proc assign_across_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule across_partitions] eq "NULL"} {
    create_ndr -name across_partitions -width [list M7 $::across_width] -spacing [list M7 $::across_spacing]
  }
  set rule [$block findNonDefaultRule across_partitions]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {$low eq "" || $y < $low} { set low $y }
      if {$high eq "" || $y > $high} { set high $y }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      foreach y [list [$box yMin] [$box yMax]] {
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
      }
    }
    if {$low ne "" && $high - $low > $::across_span * $dbu} {
      if {[$net getNonDefaultRule] ne $rule} {
        $net setNonDefaultRule $rule
      }
      incr count
    }
  }
  return $count
}
