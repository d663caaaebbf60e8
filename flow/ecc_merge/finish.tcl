# Fill and final views of ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(ROUTED_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set result_dir $::env(RESULT_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Filler cells
filler_placement $filler_cells
global_connect
check_placement

# Supply checks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$iterm getName] is not connected"
    }
  }
}
foreach net {VDD_AO VDD_SW VSS} {
  check_power_grid -net $net
}

# Results
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v

# Timing on extracted wires
# The timer takes extracted wires only from a SPEF file, at each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/final.spef
read_spef -corner ss $result_dir/final.spef
read_spef -corner ff $result_dir/final.spef
# The budgets count from a register's clock arrival, which the extracted wires move: read before them, they
# counted from a register that the wires then put 11.3 ps early at SS, and the top's report read pwr_sw_idle at
# +0.3 ps where the ECO stage read +11.6 ps (release run of fce778b, run probe_budget_reference). They are read
# again here, as in the ECO stage.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_latency > $result_dir/clock.rpt
report_clock_skew >> $result_dir/clock.rpt
report_clock_skew -hold >> $result_dir/clock.rpt
set wire_parasitics extracted
source $flow_dir/report.tcl
