# Effective constraints of a routed level in one mode

source [file join [file dirname [info script]] load.tcl]

# The port budgets are resolved against the routed tree at this corner, so the written file needs neither
# the clock-arrival helper nor the flow's procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "handoff: $design [file tail $::env(SDC)] at $corner, [llength [all_clocks]] clocks"

write_sdc -digits 4 $::env(OUTPUT)
