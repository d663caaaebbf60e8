# Wide M7 across the partitions
# A net between the strips crosses the partitions on M7 alone, 244 um with no room for a buffer on the way.
# Sign-off's extraction writes such a straight run as one resistor of about 3 kohm with its capacitance at the
# two ends, where the flow's extraction of the same database splits it into pieces of 50 ohm with the same total
# resistance and capacitance; the timer then read 343 ps of slew at the far end where the flow read 205 ps
# (closure run of 5d543b4). No repair can reach the middle of such a wire, so each net whose pins span more than
# across_span gets M7 at the next width that the layer allows, which cuts its resistance fivefold.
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
