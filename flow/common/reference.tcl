# Budget reference at the fast corner
# Sign-off times each corner in a session of its own, where the port budgets count from the register nearest
# that corner's mean clock arrival. The layout sessions hold both corners, and the register nearest the mean at
# both read the partition's channel inputs 7 ps better at FF than sign-off did, and the top's NoC and channel
# inputs 9 ps better. Once the tree stands, the budgets count from the register nearest the mean at FF, where
# hold binds, among those no later than the mean at SS, so that the slow corner's hold is not read better than
# sign-off's either.
proc fast_corner_reference {clock} {
  set arrivals [::clock_arrival::sinks $clock]
  if {![dict exists $arrivals ff]} {
    return [list -clock $clock]
  }
  set fast [dict get $arrivals ff]
  set slow [dict get $arrivals ss]
  set fast_mean [expr {[tcl::mathop::+ {*}[dict values $fast]] / [dict size $fast]}]
  set slow_mean [expr {[tcl::mathop::+ {*}[dict values $slow]] / [dict size $slow]}]
  set ranked {}
  dict for {pin time} $fast {
    if {[dict exists $slow $pin] && [dict get $slow $pin] <= $slow_mean} {
      lappend ranked [list [expr {abs($time - $fast_mean)}] [get_full_name $pin] $pin]
    }
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
  puts [format "constraints: budgets count from %s, %.2f ps from the mean at FF and %.2f ps ahead of it at SS" \
    $name $offset [expr {$slow_mean - [dict get $slow $pin]}]]
  return [list -clock $clock -reference_pin $pin]
}

proc use_fast_corner_reference {args} {
  if {[info commands ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {
      fast_corner_reference $clock
    }
  }
}

proc read_constraints {sdc_file} {
  trace add execution source leave use_fast_corner_reference
  read_sdc $sdc_file
  trace remove execution source leave use_fast_corner_reference
}
