# Flat timing of the routed ecc_merge with its partitions from their routed netlist

set kit_dir $::env(KIT_DIR)
set result_dir $::env(RESULT_DIR)
# Sign-off times each corner in a session of its own, and the port budgets count from the register nearest
# the mean arrival at that corner. FLAT_CORNER gives the corner, so that a session does the same.
set corners [expr {[info exists ::env(FLAT_CORNER)] ? [list $::env(FLAT_CORNER)] : {ss ff}}]
set label flat
set_thread_count $::env(CHECK_THREADS)
file mkdir $result_dir

# Inputs
# With CHANNEL_VIEWS set, the partitions are read as their timing views instead, as the top's own flow
# reads them, for a comparison in the same session setup.
set inputs [list $::env(MERGE_NETLIST) $::env(MERGE_SPEF) $::env(SDC)]
if {[info exists ::env(CHANNEL_VIEWS)] && $::env(CHANNEL_VIEWS) ne ""} {
  set channel_views $::env(CHANNEL_VIEWS)
  set label views
  foreach corner $corners {
    lappend inputs $channel_views/ecc_channel_[string toupper $corner].lib
  }
} else {
  set channel_views ""
  lappend inputs $::env(CHANNEL_NETLIST) $::env(CHANNEL_SPEF)
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  lappend inputs $kit_dir/$macro.lib
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input missing or empty: $path"
  }
}

# Liberty
# The kit's Liberty comes first, since the first library read sets the units. The register files have a
# typical view only, which serves both corners.
define_corners {*}$corners
foreach corner $corners {
  set corner_tag [string toupper $corner]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      set files [glob -nocomplain $kit_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib]
      if {[llength $files] != 1} {
        error "expected one $group $vt $corner_tag library in $kit_dir, found [llength $files]"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty -corner $corner $kit_dir/$macro.lib
  }
  if {$channel_views ne ""} {
    read_liberty -corner $corner $channel_views/ecc_channel_${corner_tag}.lib
  }
}

# Netlists
if {$channel_views eq ""} {
  read_verilog $::env(CHANNEL_NETLIST)
}
read_verilog $::env(MERGE_NETLIST)
link_design ecc_merge

# Fillers, taps and decaps have no Liberty and become empty boxes. Any other cell without a timing model
# would cut every path through it, so it stops the run.
set empty_boxes [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    dict incr empty_boxes [get_property $cell ref_name]
  }
}
dict for {master count} $empty_boxes {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    error "$count instances of $master have no timing model"
  }
}

set channels [get_cells -filter "ref_name == ecc_channel" *]
if {[llength $channels] != 8} {
  error "expected 8 instances of ecc_channel, found [llength $channels]"
}

# Parasitics
# One extraction of each level serves both corners, and the partition's SPEF is read once for every
# instance. The SPEFs are read ahead of the constraints, so that the port budgets count from the extracted
# clock tree.
foreach corner $corners {
  read_spef -corner $corner $::env(MERGE_SPEF)
  if {$channel_views eq ""} {
    foreach channel $channels {
      read_spef -corner $corner -path [get_full_name $channel] $::env(CHANNEL_SPEF)
    }
  }
}

# Nets that drive no load are not extracted and are let through.
report_parasitic_annotation -report_unannotated > $result_dir/annotation.rpt
set handle [open $result_dir/annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "no driver counts in $result_dir/annotation.rpt"
}
set loadless 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pattern]
  }
  if {[llength $pin] != 1} {
    error "unannotated driver $name is not a pin or port of the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr loadless
  } else {
    lappend missing $name
  }
}
if {$loadless + [llength $missing] != $unannotated_count} {
  error "listed [expr {$loadless + [llength $missing]}] unannotated drivers of $unannotated_count"
}
if {[llength $missing] > 0 || $partial_count > 0} {
  error "parasitics missing on [llength $missing] loaded nets and partly on $partial_count, listed in\
    $result_dir/annotation.rpt: [lrange $missing 0 4]"
}

# Constraints
# The partition's own constraints give its register files 10% in place of the top's 5%, which a flat
# session must repeat, since the top's constraints have no such cells.
# The port budgets count from the register nearest the mean clock arrival over the top's own registers, as the
# interface specification states. The partitions are blocks to the top's constraints, so their registers never
# count there. Read flat, they would outnumber the top's eighteen to one and move the reference, so the
# constraints' reference is taken here over the same registers as with the views.
proc top_mean_arrival {clock} {
  set gaps [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set top_pins [dict filter $pins script {pin time} {expr {![string match u_channel_* [get_full_name $pin]]}}]
    if {[dict size $top_pins] == 0} {
      error "no register of the top on $clock at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $top_pins]] / [dict size $top_pins]}]
    dict for {pin time} $top_pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  if {[dict size $gaps] == 0} {
    error "no clock arrival on $clock"
  }
  set ranked {}
  dict for {pin values} $gaps {
    lappend ranked [list [tcl::mathfunc::max {*}$values] [get_full_name $pin] $pin]
  }
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "$::label: $clock budgets count from %s, %.1f ps from the mean of the top's registers" [lindex $chosen 1] \
    [lindex $chosen 0]]
  return [list -clock $clock -reference_pin [lindex $chosen 2]]
}
# The constraints source the clock-arrival helper, which defines at_mean_arrival, and call it at once. Each time
# a file has been sourced, at_mean_arrival is pointed at the reference above, so that every budget, those of
# constraints that source other constraints included, counts from it.
set ::top_references 0
proc use_top_reference {args} {
  if {[info commands ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {
      incr ::top_references
      top_mean_arrival $clock
    }
  }
}
trace add execution source leave use_top_reference
set ::clock_tree_built 1
read_sdc $::env(SDC)
trace remove execution source leave use_top_reference
if {$::top_references == 0} {
  error "the constraints took no budget from the mean clock arrival"
}
set_propagated_clock [all_clocks]
if {$channel_views eq ""} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
}
if {[llength [all_clocks]] == 0} {
  error "the constraints define no clock"
}
write_sdc $result_dir/effective.sdc

# Path classes
# top: from the top's registers and inputs to its registers and outputs. partition: between registers of
# the partitions. crossing: through any partition pin, ports included. into and out: register to register
# across the boundary. In views mode the partitions have no registers of their own.
set channel_starts {}
set channel_ends {}
set top_starts {}
set top_ends {}
foreach {kind pins} [list starts [all_registers -clock_pins] ends [all_registers -data_pins]] {
  foreach pin $pins {
    if {[string match u_channel_* [get_full_name $pin]]} {
      lappend channel_$kind $pin
    } else {
      lappend top_$kind $pin
    }
  }
}
# Clock gate enables are checked like register inputs, but all_registers leaves them out.
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[string match u_channel_* [get_full_name $gate]]} {
    lappend channel_ends $enable
  } else {
    lappend top_ends $enable
  }
}
set classes {}
foreach {class options} [list top [list -from [concat [all_inputs] $top_starts] -to [concat $top_ends [all_outputs]]] \
  partition [list -from $channel_starts -to $channel_ends] crossing [list -through [get_pins -of_objects $channels]] \
  into [list -from $top_starts -to $channel_ends] out [list -from $channel_starts -to $top_ends]] {
  if {0 in [lmap {option value} $options {llength $value}]} {
    set options {}
  }
  lappend classes $class $options
}

# Worst slack in ps of the selected paths over all path groups, or empty where none is timed
proc worst_path_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack
set sides {setup max hold min}
set failures {}
set metrics {}
set summary [list [format "%-6s %-6s %9s %10s %6s %9s %9s %9s %9s %9s" corner check wns tns ends top partition \
  crossing into out]]
foreach corner $corners {
  foreach {side delay} $sides {
    set wns [worst_slack -$delay -corner $corner]
    set tns [total_negative_slack -$delay -corner $corner]
    if {abs($wns) > 1e20} {
      error "no $side path is timed at $corner"
    }
    set violators [llength [find_timing_paths -path_delay $delay -scene $corner -slack_max -0.0001 \
      -group_path_count 1000000 -endpoint_path_count 1]]
    lappend metrics "${side}_wns_${corner}_ps [format %.1f $wns]" "${side}_tns_${corner}_ps [format %.1f $tns]" \
      "${side}_violators_${corner} $violators"
    set row [format "%-6s %-6s %9.1f %10.1f %6d" $corner $side $wns $tns $violators]
    set message "$side at [string toupper $corner] [format %.1f $wns] ps ($violators [expr {$violators == 1 ? "endpoint" : "endpoints"}])"
    set class_worst ""
    foreach {class options} $classes {
      set slack ""
      if {$options ne ""} {
        set slack [worst_path_slack -path_delay $delay -scene $corner {*}$options]
      }
      if {$slack eq ""} {
        append row [format " %9s" -]
        continue
      }
      if {$class_worst eq "" || $slack < $class_worst} {
        set class_worst $slack
      }
      lappend metrics "${side}_${class}_${corner}_ps [format %.1f $slack]"
      append row [format " %9.1f" $slack]
      if {$slack < 0} {
        append message ", $class [format %.1f $slack] ps"
      }
    }
    lappend summary $row
    if {$class_worst eq "" || abs($class_worst - $wns) > 0.05} {
      error "the worst $side path at $corner ([format %.1f $wns] ps) is in none of the classes"
    }
    if {$wns < 0} {
      lappend failures $message
    }
  }
}

# Reports
set handle [open $result_dir/metrics.txt w]
puts $handle [join $metrics \n]
close $handle

set report $result_dir/timing.rpt
set handle [open $report w]
puts $handle [join $summary \n]
close $handle
report_clock_properties >> $report
foreach corner $corners {
  report_clock_latency -corner $corner >> $report
}
foreach corner $corners {
  foreach {side delay} $sides {
    report_checks -path_delay $delay -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end >> $report
    foreach {class options} $classes {
      if {$options ne ""} {
        report_checks -path_delay $delay -corner $corner {*}$options -digits 1 >> $report
      }
    }
  }
}
foreach row $summary {
  puts "$label: $row"
}

if {[llength $failures] > 0} {
  error "$label timing fails: [join $failures {; }]"
}
puts "$label: no negative slack at [join [string toupper $corners] { or }]"
