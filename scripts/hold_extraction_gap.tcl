# Usage: TOP=ecc_channel NETLIST=final.v LIBS="a.lib b.lib" SDC=effective.sdc SIGNOFF_SPEF=FF.spef FLOW_SPEF=final.spef \
#   OUT=gap.tsv sta -no_init -no_splash -exit scripts/hold_extraction_gap.tcl

set top $::env(TOP)
set out_file $::env(OUT)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.2}]
set extractions {signoff flow}
set spef_files [dict create signoff $::env(SIGNOFF_SPEF) flow $::env(FLOW_SPEF)]

# Libraries, netlist and constraints
# Each extraction gets a corner of its own over the same libraries, so both are timed in one session.
define_corners {*}$extractions
foreach corner $extractions {
  foreach lib $::env(LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $top

# Sign-off writes its effective constraints in ns and fF, while the kit's libraries count in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics
# They are read after the constraints, as sign-off does, so that the port loads reach every net's reduced
# wire model.
foreach corner $extractions {
  read_spef -corner $corner [dict get $spef_files $corner]
}
report_parasitic_annotation -report_unannotated > [file rootname $out_file].annotation.rpt

# Worst hold path per endpoint
proc pin_name {object} {
  if {$object in {NULL {}}} { return "" }
  return [sta::get_full_name $object]
}

proc through_clamp {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[string match u_clamp_* [pin_name $pin]]} { return 1 }
  }
  return 0
}

foreach corner $extractions {
  set path_ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max $slack_limit]
  set corner_worst 1
  foreach path_end $path_ends {
    set endpoint [pin_name [$path_end pin]]
    set slack [$path_end slack]
    set corner_worst [expr {min($corner_worst, $slack)}]
    if {[info exists worst($corner,$endpoint)] && [lindex $worst($corner,$endpoint) 0] <= $slack} continue
    set worst($corner,$endpoint) [list $slack \
      [pin_name [get_property $path_end startpoint]] \
      [pin_name [get_property $path_end startpoint_clock]] \
      [pin_name [$path_end target_clk]] \
      [$path_end check_role] \
      [through_clamp $path_end]]
    set endpoints($endpoint) 1
  }
  puts "$corner: [llength $path_ends] paths under [expr {$slack_limit * 1000}] ps, worst [format %.2f [expr {$corner_worst * 1e12}]] ps"
}

# Table
# Slacks are in ps. An endpoint above the limit in one extraction has an empty field there.
set out [open $out_file w]
puts $out [join {endpoint slack_signoff slack_flow startpoint launch_clock capture_clock role through_clamp startpoint_flow} \t]
foreach endpoint [lsort [array names endpoints]] {
  set slacks {}
  foreach corner $extractions {
    lappend slacks [expr {[info exists worst($corner,$endpoint)] ?
      [format %.4f [expr {[lindex $worst($corner,$endpoint) 0] * 1e12}]] : ""}]
  }
  set source [expr {[info exists worst(signoff,$endpoint)] ? "signoff" : "flow"}]
  lassign $worst($source,$endpoint) slack startpoint launch capture role through_clamp
  set flow_start [expr {[info exists worst(flow,$endpoint)] ? [lindex $worst(flow,$endpoint) 1] : ""}]
  puts $out [join [list $endpoint {*}$slacks $startpoint $launch $capture $role $through_clamp $flow_start] \t]
}
close $out

# Worst hold path of each extraction, for comparison with sign-off's report
foreach corner $extractions {
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > [file rootname $out_file].$corner.rpt
}

# Endpoints with the largest gap, path by path in both extractions
set detail_count [expr {[info exists ::env(DETAIL)] ? $::env(DETAIL) : 5}]
set detail_limit 60e-12
set gaps {}
foreach endpoint [array names endpoints] {
  if {[info exists worst(signoff,$endpoint)] && [info exists worst(flow,$endpoint)]
      && min([lindex $worst(signoff,$endpoint) 0], [lindex $worst(flow,$endpoint) 0]) < $detail_limit} {
    lappend gaps [list $endpoint [expr {[lindex $worst(signoff,$endpoint) 0] - [lindex $worst(flow,$endpoint) 0]}]]
  }
}
set detail_file [file rootname $out_file].worst_gaps.rpt
file delete $detail_file
foreach entry [lrange [lsort -real -index 1 $gaps] 0 [expr {$detail_count - 1}]] {
  set endpoint [lindex $entry 0]
  if {[string first / $endpoint] < 0} {
    set target [get_ports $endpoint]
  } else {
    set target [get_pins $endpoint]
  }
  foreach corner $extractions {
    report_checks -path_delay min -scenes $corner -to $target \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $detail_file
  }
}
