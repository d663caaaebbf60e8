# One level to gates at the slow corner, from key and value words that tools.mk passes

set option [dict create blackboxes {} threads 4]
foreach {key value} $argv {
  dict set option $key $value
}
set out [dict get $option out]
file mkdir $out

# Libraries
# The cell libraries come first because the first one sets the units (ps, fF). The register files are in ns and pF.
read_liberty [dict get $option cell_libs]
read_liberty [dict get $option macro_libs]
read_lef [dict get $option lefs]

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the scan step swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_thread_count [dict get $option threads]

# Sources
set blackbox_options {}
foreach module [dict get $option blackboxes] {
  lappend blackbox_options -blackbox $module
}
read_rtl -top [dict get $option top] {*}$blackbox_options [dict get $option rtl]

# Registers and clock gates
# Registers keep their names and polarity and are never merged, so that the RTL check and the equivalence
# check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Constraints
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Synthesis
synthesize -stages $out/stages
write_hints $out/hints

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/electrical.rpt

# Cell kinds and threshold flavours
# The threshold share counts standard cells only, so macros and hardened blocks stay out of it.
set count [dict create]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  switch -glob -- $name {
    *_ASAP7_75t_SL { set flavour SLVT }
    *_ASAP7_75t_L  { set flavour LVT }
    *_ASAP7_75t_R  { set flavour RVT }
    default        { set flavour none }
  }
  switch -glob -- $name {
    DFF*        { set kind flop }
    ICG*        { set kind clock_gate }
    TIE*        { set kind tie }
    BUF* - INV* { set kind buffer_inverter }
    FA* - HA*   { set kind adder }
    default     { set kind [expr {$flavour eq "none" ? "macro" : "logic"}] }
  }
  dict incr count total
  dict incr count $kind
  if {$flavour ne "none"} {
    dict incr count standard
    dict incr count $flavour
  }
}
set report [open $out/kinds.rpt w]
foreach key {total flop clock_gate logic adder buffer_inverter tie macro standard LVT RVT SLVT} {
  puts $report [format "%-16s %8d" $key [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]]
}
set slvt [expr {[dict exists $count SLVT] ? [dict get $count SLVT] : 0}]
puts $report [format "%-16s %8.1f" slvt_percent [expr {100.0 * $slvt / max(1, [dict get $count standard])}]]
close $report

# Netlist
write_netlist $out/synth.v
