# Power grid of ecc_channel, M1 to M6, with its pins on M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register-file straps
# The macros bring their supply as M4 bars across their full width, so denser and wider M5 straps over them take
# it up to M6: with 0.12 um straps every 2.16 um the register files saw 0.63% of static drop against the 0.4%
# limit. Their vias to the M4 pins take one row of two cuts at most, since a second row or a third cut gives an
# M4 enclosure of four times the minimum width, which the deck's M4.W.3 forbids. With one row the straps stand
# every 0.72 um, as every 1.08 um left VSS at 0.42%.
# The grid keeps no halo, so the core straps still reach the rails of the rows beside each macro.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo 0
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.4
add_pdn_connect -grid register_files -layers {M4 M5} -max_rows 1 -max_columns 2
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# Register-file pin vias
# pdngen sizes each via's M4 landing to the register file's pin, 0.096 um high. That is an even multiple of
# the 24 nm minimum, which M4.W.3 allows only where it merges with the pin, and the kit's register files have
# no layout to carry one. Every such via is swapped for one with a 0.072 um landing centred in the pin, which
# is legal on its own and keeps the cut, so the drop does not change.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_landing [expr {round(0.096 * $dbu)}]
set odd_landing [expr {round(0.072 * $dbu)}]
set replaced [dict create]
foreach via [$block getVias] {
  if {[$via getViaGenerateRule] eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
    continue
  }
  set params [$via getViaParams]
  if {[$params getYCutSize] + 2 * [$params getYBottomEnclosure] != $pin_landing} {
    continue
  }
  set name [string map {_96_ _72_} [$via getName]]
  set narrow [odb::dbVia_create $block $name]
  $narrow setViaGenerateRule [$via getViaGenerateRule]
  $params setYBottomEnclosure [expr {($odd_landing - [$params getYCutSize]) / 2}]
  $narrow setViaParams $params
  dict set replaced [$via getName] $narrow
}
set swapped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![dict exists $replaced [[$box getBlockVia] getName]]} {
        continue
      }
      set narrow [dict get $replaced [[$box getBlockVia] getName]]
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $narrow $x $y $shape
      incr swapped
    }
  }
}
puts "register-file pin vias: $swapped swapped to a 0.072 um M4 landing"
