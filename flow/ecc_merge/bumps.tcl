# Supply bumps of ecc_merge on a 50 um grid
#
# The bumps sit on one grid over the whole die, centred on it. VSS takes every second site in a checkerboard,
# so each supply bump has ground bumps on all four sides. Of the other sites, those over the switched region go
# to VDD_SW and the rest to VDD_AO, whose straps run over the region too. The sites are written as a table
# (x and y of the bump centre in um, net), and each bump becomes pins of its net: the parts of that net's M9
# straps under the bump's square footprint. The grid is then fed at the bumps alone.

set die [$block getDieArea]
set region_box [lindex [$region getBoundaries] 0]
set bump_file [open $result_dir/bumps.csv w]
puts $bump_file "x_um,y_um,net"
set count [dict create VSS 0 VDD_SW 0 VDD_AO 0]
set columns [expr {int(floor([$die dx] / 1000.0 / $bump_pitch)) + 1}]
set rows [expr {int(floor([$die dy] / 1000.0 / $bump_pitch)) + 1}]
set first_x [expr {([$die dx] / 1000.0 - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {([$die dy] / 1000.0 - ($rows - 1) * $bump_pitch) / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set inside [expr {$x * 1000 >= [$region_box xMin] && $x * 1000 <= [$region_box xMax] \
      && $y * 1000 >= [$region_box yMin] && $y * 1000 <= [$region_box yMax]}]
    if {($row + $column) % 2 == 0} {
      set net VSS
    } elseif {$inside} {
      set net VDD_SW
    } else {
      set net VDD_AO
    }
    dict incr count $net
    puts $bump_file [format "%.3f,%.3f,%s" $x $y $net]
  }
}
close $bump_file

set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($bump_footprint / 2.0 * $dbu)}]
set pin_count [dict create VSS 0 VDD_SW 0 VDD_AO 0]
set handle [open $result_dir/bumps.csv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] x y net_name
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set found 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set x0 [expr {max([$box xMin], $cx - $half)}]
      set x1 [expr {min([$box xMax], $cx + $half)}]
      set y0 [expr {max([$box yMin], $cy - $half)}]
      set y1 [expr {min([$box yMax], $cy + $half)}]
      if {$x0 < $x1 && $y0 < $y1} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr found
      }
    }
  }
  if {$found == 0} {
    error "no $net_name strap on M9 under the bump at $x, $y um"
  }
  dict incr pin_count $net_name $found
}
close $handle
puts "bumps: [dict get $count VSS] VSS, [dict get $count VDD_AO] VDD_AO, [dict get $count VDD_SW] VDD_SW;\
  pins on M9 under them: [dict get $pin_count VSS], [dict get $pin_count VDD_AO] and [dict get $pin_count VDD_SW]"
