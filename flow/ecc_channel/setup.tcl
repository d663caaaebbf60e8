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

source [file join [file dirname [info script]] .. common reference.tcl]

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
