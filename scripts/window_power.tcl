# Power of the routed top in each activity window, typical corner

set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set_thread_count $::env(POWER_THREADS)

# Typical Liberty
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $kit_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib]
  }
}
read_liberty $kit_dir/fakeregfile_64x64.lib
read_liberty $kit_dir/fakeregfile_128x64.lib

# Routed netlists
# The partition comes in as its netlist, not as its abstract, so that every partition cell is counted. The
# hierarchy is kept, since a SPEF read under an instance path needs it.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ecc_merge

# Extracted wires, one partition SPEF for all eight instances
read_spef $::env(TOP_SPEF)
foreach channel {0 1 2 3 4 5 6 7} {
  read_spef -path u_channel_$channel $::env(CHANNEL_SPEF)
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Register files, which are not counted
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
puts "window_power: [llength $macros] register files"

# Power of each window
foreach {window activity} $::env(WINDOWS) {
  read_saif -scope $::env(ACTIVITY_SCOPE) $activity
  report_activity_annotation -report_unannotated > $result_dir/annotation_$window.rpt
  report_power -digits 6 > $result_dir/power_$window.rpt
  report_power -digits 6 -instances $macros > $result_dir/macros_$window.rpt
  puts "window_power: $window done"
}
