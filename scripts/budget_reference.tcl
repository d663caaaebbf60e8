# Setup of one output port at SS against the register that its budget counts from, in one session
#
# Reads a routed ecc_merge with its extracted wires and prints the reference register that the constraints
# chose and the setup path to the port. The session is set by the environment:
#   CORNERS    ss (the slow corner alone, as sign-off times it) or both (ss and ff, as the layout flow does)
#   ORDER      sdc_first (constraints read before the extracted wires, as the final stage reads them) or
#              spef_first (extracted wires first, as the ECO stage reads the constraints again)
#   REFERENCE  flow (the flow's fast-corner reference, common/reference.tcl of the layout flow) or
#              helper (the sign-off helper's register nearest the mean arrival)
#   KIT_DIR, CHANNEL_VIEWS, FINAL_DB, SPEF, SDC, PORT, LAYOUT_THREADS
# Written for the trace of the final report's setup on pwr_sw_idle (run record of the release run of
# fce778b); it changes nothing in the layout.

set kit_dir $::env(KIT_DIR)
set views $::env(CHANNEL_VIEWS)
set_thread_count $::env(LAYOUT_THREADS)
set both [expr {$::env(CORNERS) eq "both"}]
if {$::env(CORNERS) ni {ss both} || $::env(ORDER) ni {sdc_first spef_first} || $::env(REFERENCE) ni {flow helper}} {
  error "budget_reference: CORNERS, ORDER or REFERENCE not understood"
}

if {$both} {
  define_corners ss ff
}
foreach corner [expr {$both ? {ss ff} : {ss}}] {
  set tag [string toupper $corner]
  set corner_arg [expr {$both ? [list -corner $corner] : {}}]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$corner_arg [glob $kit_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]
    }
  }
  read_liberty {*}$corner_arg $views/ecc_channel_${tag}.lib
}
read_db $::env(FINAL_DB)

proc read_wires {} {
  if {$::both} {
    read_spef -corner ss $::env(SPEF)
    read_spef -corner ff $::env(SPEF)
  } else {
    read_spef $::env(SPEF)
  }
}

set ::clock_tree_built 1
if {$::env(ORDER) eq "spef_first"} {
  read_wires
}
if {$::env(REFERENCE) eq "flow"} {
  source [file join [file dirname [info script]] .. flow common reference.tcl]
  read_constraints $::env(SDC)
} else {
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
if {$::env(ORDER) eq "sdc_first"} {
  read_wires
}

set corner_arg [expr {$both ? {-corner ss} : {}}]
set path [lindex [find_timing_paths -path_delay max {*}$corner_arg -to [get_ports $::env(PORT)]] 0]
if {$path eq ""} {
  error "budget_reference: no setup path to $::env(PORT)"
}
puts [format "budget_reference: CORNERS=%s ORDER=%s REFERENCE=%s reference %s, setup slack %.1f ps at SS" \
  $::env(CORNERS) $::env(ORDER) $::env(REFERENCE) [get_full_name [lindex $core 3]] [get_property $path slack]]
report_checks -path_delay max {*}$corner_arg -to [get_ports $::env(PORT)] -format full_clock -digits 1
