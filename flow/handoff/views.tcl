# Netlists, abstract and scan chain table of a routed level

set flow_dir [file dirname [info script]]
set_thread_count $::env(LAYOUT_THREADS)
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set design [$block getName]
set result_dir $::env(RESULT_DIR)

# Netlists
write_verilog $result_dir/$design.v
write_verilog -include_pwr_gnd $result_dir/$design.pg.v

# Abstract
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef
}

# Scan chains
source $flow_dir/scan_table.tcl
set partition_table [expr {[info exists ::env(PARTITION_TABLE)] ? $::env(PARTITION_TABLE) : ""}]
write_scan_table $block $partition_table $result_dir/$design.scan_chains.txt
