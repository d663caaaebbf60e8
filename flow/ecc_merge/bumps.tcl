# Supply bumps of ecc_merge on a 50 um grid
#
# The bumps sit on one grid over the whole die, half a pitch in from its lower left corner. VSS takes every
# second site in a checkerboard, so each supply bump has ground bumps on all four sides. Of the other sites,
# those over the switched region go to VDD_SW, except every fourth, which keeps VDD_AO for the always-on
# straps that run over the region too. All remaining sites go to VDD_AO. The sites are written as a table
# (x and y of the bump centre in um, net) for the top's grid and for the IR analysis, which feeds each bump
# as its pad footprint on the M9 straps.

set die [$block getDieArea]
set region_box [lindex [$region getBoundaries] 0]
set bump_file [open $result_dir/bumps.csv w]
puts $bump_file "x_um,y_um,net"
set count [dict create VSS 0 VDD_SW 0 VDD_AO 0]
set switched_site 0
for {set row 0} {($row + 0.5) * $bump_pitch <= [$die dy] / 1000.0} {incr row} {
  for {set column 0} {($column + 0.5) * $bump_pitch <= [$die dx] / 1000.0} {incr column} {
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set inside [expr {$x * 1000 >= [$region_box xMin] && $x * 1000 <= [$region_box xMax] \
      && $y * 1000 >= [$region_box yMin] && $y * 1000 <= [$region_box yMax]}]
    if {($row + $column) % 2 == 0} {
      set net VSS
    } elseif {$inside && [incr switched_site] % 4 != 0} {
      set net VDD_SW
    } else {
      set net VDD_AO
    }
    dict incr count $net
    puts $bump_file [format "%.3f,%.3f,%s" $x $y $net]
  }
}
close $bump_file
puts "bumps: [dict get $count VSS] VSS, [dict get $count VDD_AO] VDD_AO, [dict get $count VDD_SW] VDD_SW"
