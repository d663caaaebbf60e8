# Timing view of a routed level at one corner

source [file join [file dirname [info script]] load.tcl]

# Constraints
# Ports get no driving cell, since its delay on clk would go into every arc of the view.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "handoff: $design $corner setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY)
