# Earliest data at the partitions' inputs and latest hold requirement at their outputs, in the routed top at FF,
# counted from each partition's own mean flop arrival (its clk pin plus the fast view's shortest insertion)

set flow_dir flow/ecc_merge
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(ROUTED_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/balance.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

set insertion [view_min_insertion_ps ff]
set top_mean [mean_flop_arrival arrival_min_rise]
puts [format "offsets: top flops' mean arrival at FF %.1f ps, fast view insertion %.1f ps" $top_mean $insertion]

# Port groups as the partition's constraints name them
set groups {
  request {req_valid req_addr req_data req_strb}
  control {rst_n flush cfg_code_base cfg_fold_window rd_idle}
  channel_in {wr_ready rd_ready rsp_valid rsp_data rsp_tag}
  scan_in {scan_in}
  status {req_ready flush_done idle err_corrected err_uncorrectable}
  channel_out {wr_valid wr_addr wr_data wr_strb rd_valid rd_addr rd_tag rsp_ready}
  scan_out {scan_out}
}
proc group_of {port} {
  foreach {group names} $::groups {
    if {[regsub {\[.*} $port {}] in $names} {
      return $group
    }
  }
  return ""
}

set worst [dict create]
for {set index 0} {$index < 8} {incr index} {
  set reference [expr {[get_property [get_pins u_channel_$index/clk] arrival_min_rise] + $insertion}]
  foreach pin [get_pins u_channel_$index/*] {
    set port [get_property $pin lib_pin_name]
    set group [group_of $port]
    if {$group eq ""} {
      continue
    }
    set times {}
    foreach edge {rise fall} {
      if {[get_property $pin direction] eq "input"} {
        set arrival [get_property $pin arrival_min_$edge]
        if {$arrival ne "" && abs($arrival) < 1e6} {
          lappend times [expr {$arrival - $reference}]
        }
      } else {
        set arrival [get_property $pin arrival_min_$edge]
        set slack [get_property $pin slack_min_$edge]
        if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
          lappend times [expr {$reference - ($arrival - $slack)}]
        }
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set value [tcl::mathfunc::min {*}$times]
    if {![dict exists $worst $group] || $value < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $value [get_full_name $pin]]
    }
  }
}
foreach {group names} $groups {
  if {![dict exists $worst $group]} {
    puts "offsets: $group no timed pin"
    continue
  }
  lassign [dict get $worst $group] value pin
  puts [format "offsets: %-12s %8.1f ps  %s" $group $value $pin]
}

# Spread of the top's own flops, and of those that drive the partitions' request and control pins
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
  if {![string match u_channel_* [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_min_rise]
  }
}
puts [format "offsets: top flops at FF from %.1f to %.1f ps, %d flops" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
for {set index 0} {$index < 8} {incr index} {
  set flops [expr {[get_property [get_pins u_channel_$index/clk] arrival_min_rise] + $insertion}]
  puts [format "offsets: u_channel_%d flops %+.1f ps from the top flops' mean at FF" $index [expr {$flops - $top_mean}]]
}
set launch {}
for {set index 0} {$index < 8} {incr index} {
  set reference [expr {[get_property [get_pins u_channel_$index/clk] arrival_min_rise] + $insertion}]
  foreach pin [get_pins u_channel_$index/*] {
    if {[group_of [get_property $pin lib_pin_name]] ni {request control}} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
      if {[get_property $start ref_name] eq "ecc_channel"} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $start -filter "is_clock == 1"]
      if {[llength $clock_pin] == 1} {
        lappend launch [expr {[get_property $clock_pin arrival_min_rise] - $reference}]
      }
    }
  }
}
puts [format "offsets: request and control launch flops from %+.1f to %+.1f ps of the partitions' flops" \
  [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch]]
