# Libraries, design and constraints of ecc_channel

set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# Liberty
define_corners ss ff
foreach corner {ss ff} {
  set corner_tag [string toupper $corner]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner [glob $kit_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib]
    }
  }
  # The register files come with a typical view only, which serves both corners.
  read_liberty -corner $corner $kit_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $kit_dir/fakeregfile_128x64.lib
}

# Layout views and netlist
if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_verilog $::env(NETLIST)
  link_design ecc_channel
}

# Budget reference
# Sign-off times each corner in a session of its own, where the port budgets count from the register nearest
# that corner's mean clock arrival. These sessions hold both corners, and the register nearest the mean at both
# read the channel inputs' hold 7 ps better at FF than sign-off did. Once the tree stands, the budgets count
# from the register nearest the mean at FF, where hold binds, among those no later than the mean at SS, so that
# the slow corner's hold is not read better than sign-off's either.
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

# Constraints
# Every query in the constraints must find something, so that a constraint naming a missing object stops the run.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $sdc_queries {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraint query matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_constraints $::env(SDC)
foreach query $sdc_queries {
  rename ::$query {}
  rename ::sdc_$query ::$query
}

# Wire estimates
source $platform_dir/setRC.tcl

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Hold repair with the delay cells
set hold_options [expr {[info exists ::env(HOLD_OPTIONS)] ? $::env(HOLD_OPTIONS) : ""}]
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args {*}$::hold_options
  set_dont_use $::hold_cells
}
