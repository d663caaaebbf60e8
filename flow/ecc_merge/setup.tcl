# Libraries, design and constraints of ecc_merge, with the partitions as blocks

set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# Liberty
# Each corner takes the partition's timing view of that corner.
set channel_views $::env(CHANNEL_VIEWS)
define_corners ss ff
foreach corner {ss ff} {
  set corner_tag [string toupper $corner]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner [glob $kit_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib]
    }
  }
  read_liberty -corner $corner $channel_views/ecc_channel_${corner_tag}.lib
}

# Layout views and netlist
if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(CHANNEL_LEF)
  read_verilog $::env(NETLIST)
  link_design ecc_merge
}

source [file join [file dirname [info script]] .. common reference.tcl]

# Constraints
# Every query in the constraints must find something, so that a constraint naming a missing object stops the run.
if {[info exists ::env(SDC)]} {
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
}

# Wire estimates
source $platform_dir/setRC.tcl

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Hold repair with the delay cells
# The wires from the clamps to the pins stay untouched while hold is repaired. The isolation flops reach the
# channel and scan pins through them on long wires, so a delay cell there costs those paths its delay in setup,
# and flat timing read -5.6 ps at SS on ch7_wr_data[65] behind one (run int5). The partitions' data is padded
# ahead of the clamps instead.
set hold_options [expr {[info exists ::env(HOLD_OPTIONS)] ? $::env(HOLD_OPTIONS) : ""}]
proc clamp_output_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_clamp_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      # On through the port buffer to the pin
      set net [$iterm getNet]
      while {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
        set next "NULL"
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
          set load_inst [[lindex $loads 0] getInst]
          if {[string match BUF* [[$load_inst getMaster] getName]]} {
            set next [[$load_inst findITerm Y] getNet]
          }
        }
        set net $next
      }
    }
  }
  return $nets
}

proc repair_hold {args} {
  set clamp_nets [clamp_output_nets]
  foreach net $clamp_nets {
    $net setDoNotTouch 1
  }
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args {*}$::hold_options
  set_dont_use $::hold_cells
  foreach net $clamp_nets {
    $net setDoNotTouch 0
  }
}

# Setup repair with the clamp wires held
# Setup repair pads the hold misses that its own moves make, with buffers, outside the procedure above: at global
# route of a trial top (run win2) 18 of them went between port buffers of channels 6 and 7 and their pins, and
# two on ch7_wr_data[128] took 84 ps at SS from the path from iso_en[3] through its clamp (-5.8 ps after the ECO).
# The same wires are therefore held during setup repair too.
proc repair_setup {args} {
  set clamp_nets [clamp_output_nets]
  foreach net $clamp_nets {
    $net setDoNotTouch 1
  }
  repair_timing -setup {*}$args
  foreach net $clamp_nets {
    $net setDoNotTouch 0
  }
}

# Untimed endpoints
# Input ports that drive nothing (the register port's unused write-data bits) are listed too, and pass.
proc check_constrained {report_file} {
  check_setup -unconstrained_endpoints -no_clock -verbose > $report_file
  set handle [open $report_file]
  set misses {}
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      set net [[ord::get_db_block] findBTerm $name]
      if {[llength [[$net getNet] getITerms]] == 0} {
        continue
      }
    }
    lappend misses $name
  }
  close $handle
  if {[llength $misses] > 0} {
    error "[llength $misses] untimed endpoints or registers, listed in $report_file: [lrange $misses 0 4]"
  }
}
