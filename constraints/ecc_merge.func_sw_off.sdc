# ecc_merge functional mode with VDD_SW off and channels 4 to 7 parked (times in ps, loads in fF)

source [file join [file dirname [info script]] ecc_merge.func.sdc]

# Parked channels
set parked_gates {}
foreach channel {4 5 6 7} {
  lappend parked_gates "gen_channel*${channel}*.u_branch.u_clock_gate.u_icg/ENA"
}
# With VDD_SW off the sequencer holds the branch clock gates of channels 4 to 7 closed, so their partitions
# get no clock and none of their paths is timed.
set_case_analysis 0 [get_pins $parked_gates]
# The isolation state holds iso_en high while parked, so every clamp of channels 4 to 7 drives a constant 0
# and the clamped channel ports and status bits are not timed either.
set_case_analysis 0 [get_pins u_power_sequencer.iso_en*/QN]
