# Timing view of the routed ecc_channel at one corner

set kit_dir $::env(KIT_DIR)
set corner $::env(CORNER)
set result_dir $::env(RESULT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# Liberty of this corner alone
# Each view is written in a session of its own, because with several corners loaded every view gets the
# slow corner's clock-to-output.
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $kit_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
  }
}
read_liberty $kit_dir/fakeregfile_64x64.lib
read_liberty $kit_dir/fakeregfile_128x64.lib

# Routed layout and its wires
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# Constraints
# The ports get no driving cell here, since its delay on clk would go into every arc of the view. The SPEF is
# read first so that the port budgets count from the extracted tree.
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Checks of the partition at this corner
report_checks -path_delay max -group_path_count 3 -digits 1 > $result_dir/timing_$corner.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $result_dir/timing_$corner.rpt
puts "views: $corner setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

write_timing_model -library_name ecc_channel_$corner -cell_name ecc_channel $result_dir/ecc_channel_$corner.lib
