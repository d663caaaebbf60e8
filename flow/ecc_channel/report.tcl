# Stage reports of ecc_channel

# Wires come from the placement unless the stage has routed or extracted them.
set report_dir $::env(RESULT_DIR)
if {![info exists wire_parasitics]} {
  set wire_parasitics placement
}
if {$wire_parasitics ne "extracted"} {
  estimate_parasitics -$wire_parasitics
}

# Timing
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns_ss [worst_slack -min -corner ss]
set hold_wns_ff [worst_slack -min -corner ff]
set hold_wns [expr {min($hold_wns_ss, $hold_wns_ff)}]
report_clock_properties > $report_dir/timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end >> $report_dir/timing.rpt
report_checks -path_delay max -corner ss -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $report_dir/timing.rpt
report_checks -path_delay min -corner ss -group_path_count 3 -digits 1 >> $report_dir/timing.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Cells by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {macro tap filler scan_flop flop clock_gate buffer inverter tie logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set flavours [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set kind filler
  } elseif {[string match SDF* $name]} {
    set kind scan_flop
  } elseif {[$master isSequential] && ![string match ICG* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  if {$kind ni {macro tap filler}} {
    switch -glob -- $name {
      *_ASAP7_75t_SL { dict incr flavours SLVT }
      *_ASAP7_75t_L { dict incr flavours LVT }
      *_ASAP7_75t_R { dict incr flavours RVT }
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Utilization is standard-cell area, taps included, over the core less the macros.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_count 0
set cell_area 0.0
foreach kind $kinds {
  if {$kind ni {macro tap filler}} {
    incr cell_count $count($kind)
    set cell_area [expr {$cell_area + $area($kind)}]
  }
}
set utilization [expr {100.0 * ($cell_area + $area(tap)) / ($core_area - $area(macro))}]
set core_fill [expr {100.0 * ($cell_area + $area(tap) + $area(macro)) / $core_area}]

set handle [open $report_dir/cells.rpt w]
puts $handle [format "%-12s %8s %10s" kind cells area_um2]
foreach kind $kinds {
  puts $handle [format "%-12s %8d %10.1f" $kind $count($kind) $area($kind)]
}
puts $handle [format "%-12s %8d %10.1f" cells $cell_count $cell_area]
dict for {flavour number} $flavours {
  puts $handle [format "%-12s %8d %9.1f%%" $flavour $number [expr {100.0 * $number / $cell_count}]]
}
puts $handle [format "core area %.1f um2, utilization %.1f%% (cells and taps over the core less the macros)" $core_area $utilization]
puts $handle [format "cells, taps and macros fill %.1f%% of the core" $core_fill]
close $handle

set handle [open $report_dir/metrics.txt w]
puts $handle "setup_wns_ps [format %.1f $setup_wns]"
puts $handle "setup_tns_ps [format %.1f $setup_tns]"
puts $handle "hold_wns_ps [format %.1f $hold_wns]"
puts $handle "hold_wns_ss_ps [format %.1f $hold_wns_ss]"
puts $handle "hold_wns_ff_ps [format %.1f $hold_wns_ff]"
puts $handle "cells $cell_count"
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "macro_area_um2 [format %.1f $area(macro)]"
puts $handle "tap_area_um2 [format %.1f $area(tap)]"
puts $handle "core_area_um2 [format %.1f $core_area]"
puts $handle "utilization_pct [format %.2f $utilization]"
puts $handle "core_fill_pct [format %.2f $core_fill]"
puts $handle "slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SLVT] / $cell_count}]]"
close $handle

set clock_kind [expr {[get_property [lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]
puts "setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps at SS; hold WNS\
  [format %.1f $hold_wns_ss] ps at SS, [format %.1f $hold_wns_ff] ps at FF ($clock_kind clocks, $wire_parasitics wires)"
puts [format "%d cells, %.1f um2; utilization %.1f%%, sized for %.0f%%" $cell_count $cell_area $utilization \
  [expr {100 * $target_utilization}]]
