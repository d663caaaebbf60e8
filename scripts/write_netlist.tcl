# Verilog netlist of a placed or routed database

set database $::env(DATABASE)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $database
}

write_verilog $::env(NETLIST)
