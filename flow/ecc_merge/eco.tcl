# Electrical repair of the routed ecc_merge

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set ::env(LAYOUT_DB) $::env(ROUTED_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set result_dir $::env(RESULT_DIR)
source $flow_dir/across.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The timer takes extracted wires only from a SPEF file, at each corner.
proc read_extracted_wires {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef -corner ss $spef_file
  read_spef -corner ff $spef_file
}

# Electrical violations at SS
# scan_en and test_mode are constant in the functional constraints, so the repairs and the stage reports never
# see the slews on their trees. Sign-off judges every pin, the partitions' own input limits included (scan_en
# at 275 ps), so the constants are lifted for the count and the repair.
set test_ports [get_ports {scan_en test_mode}]

# Sign-off's extraction put long wires up to 12% over the flow's, so the stage counts and repairs against the
# slew limit less the repair margin.
set_max_transition [expr {(100 - $slew_margin) / 100.0 * $max_slew_ps}] [current_design]
proc electrical_violations {file} {
  unset_case_analysis $::test_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 $::test_ports
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Port registers clocked early
# Sign-off holds every register on a port path within 50 ps of the mean arrival at each corner. The tree stage
# balances them on placement estimates, but the long clock wires across the partitions to the south strip came
# out faster once routed: in a trial top the isolation flops, held in the south strip beside their clamps, and
# the sequencer's parked flops stood 52 to 65 ps before the mean at SS on the extracted final route, where the tree
# stage had put them within 27 ps, and sign-off read iso_en[2] 57 ps early. Each clk register on a port path that
# the extracted route clocks more than port_register_window early gets delay buffers ahead of its clock pin, one
# at a time, until the next one would take it further past the mean than it stands before it.
source $flow_dir/balance.tcl
proc early_port_registers {limit_ps} {
  set reference [mean_flop_arrival arrival_max_rise]
  set clocked {}
  foreach cell [all_registers -clock clk -edge_triggered] {
    dict set clocked [get_full_name $cell] 1
  }
  set early {}
  foreach cell [lsort -unique [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]] {
    set name [get_full_name $cell]
    if {![dict exists $clocked $name] || [string match u_channel_* $name]} {
      continue
    }
    set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $reference}]
    if {$offset < -$limit_ps} {
      lappend early [list $name $offset]
    }
  }
  return $early
}
set port_delay_count 0
proc register_output_slack {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}
proc delay_port_register {name offset buffer_master max_buffers} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set early [expr {-$offset}]
  for {set added 0} {$added < $max_buffers} {incr added} {
    set index $::port_delay_count
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master port_delay_$index]
    set delayed [odb::dbNet_create $block clk_port_delay_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::port_delay_count
    set delay [expr {[get_property [get_pins port_delay_$index/Y] arrival_max_rise] \
      - [get_property [get_pins port_delay_$index/A] arrival_max_rise]}]
    # A buffer that would leave the register's output paths under the setup margin is taken back, unless the
    # register stands beyond port_register_limit without it.
    if {[register_output_slack $name] < $::setup_margin && $early <= $::port_register_limit} {
      $clock_pin disconnect
      $clock_pin connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      puts [format "eco: %s %.1f ps early, a delay buffer taken back for its output paths' setup" $name $early]
      break
    }
    set early [expr {$early - $delay}]
    if {$early <= $::port_register_window} {
      incr added
      break
    }
  }
  puts [format "eco: %s %.1f ps early, %d delay buffers of about %.1f ps" $name [expr {-$offset}] $added $delay]
  return $added
}
proc delay_early_port_registers {early} {
  set added 0
  foreach register $early {
    incr added [delay_port_register {*}$register [[ord::get_db] findMaster $::port_delay_buffer] \
      $::port_delay_max_buffers]
  }
  return $added
}

# Clock leaf buffers
# The tree is built from BUFx12 alone, and its last level drives clusters of up to 24 register clock pins, about
# 17 fF with their wires. The top's own registers are clocked in idle, and the idle check of release 1.1 put
# 1.2 mW of the tree's 4.2 mW in the internal power of those leaf buffers (run record "Hold recovery for release
# 1.1", section Clock leaf buffers). A smaller buffer drives such a load with a slower edge but hardly later, and
# its smaller input pin speeds up the level above. So every tree buffer that drives no other buffer of the tree,
# those of the partitions' clock pins included, so that the partitions' clock window moves with the top's flops,
# takes a smaller buffer on the routed top, in place: the small leaf buffer up to clock_leaf_small_load of
# extracted load, the large one above it. Leaves of registers that drive output ports keep the tree's buffer:
# their slower edge adds to the clock-to-output delay of the launching register, and flat timing, which counts
# the output budgets from the reference register's derated clock, read pwr_sw_idle 11.3 ps short with it (run
# release_6a0cedf).
proc size_clock_leaves {tree_masters small_master large_master small_load} {
  set block [ord::get_db_block]
  set output_registers [dict create]
  # Keyed by the database's names, which escape brackets: keyed by the timer's names, registers such as
  # iso_en[3] went unmatched and their leaves were sized down (release run of fce778b, 11 leaves kept).
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      dict set output_registers [$inst getName] 1
    }
  }
  set small 0
  set large 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $tree_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 1
    set output_register 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      if {[string match BUF* $load_master] || [string match INV* $load_master] || [string match HB* $load_master]} {
        set leaf 0
        break
      }
      if {[dict exists $output_registers [$load_inst getName]]} {
        set output_register 1
      }
    }
    if {!$leaf} {
      continue
    }
    if {$output_register} {
      incr kept
    } elseif {[get_property [get_nets [$net getName]] capacitance] <= $small_load} {
      replace_cell [get_cells [$inst getName]] $small_master
      incr small
    } else {
      replace_cell [get_cells [$inst getName]] $large_master
      incr large
    }
  }
  return "$small to $small_master, $large to $large_master, $kept of output-port registers kept"
}

# Repair on the final route
# The repair after the first detailed route cannot see what the second route changes, which left three pins over
# the slew limit at sign-off. Each round repairs on the extracted wires of the last route and routes the
# changed nets again. The database is written after each route and ahead of extraction, which drops the
# router's patches.
read_extracted_wires $result_dir/before.spef
set before [electrical_violations $result_dir/electrical_before.rpt]
set early [early_port_registers $port_register_window]
puts "eco: $before electrical violations at SS after the final route, [llength $early] port registers clocked early"
set violations $before
set round 0
while {($violations > 0 || [llength $early] > 0 || $round == 0) && $round < 2} {
  incr round
  global_route -start_incremental
  if {$round == 1} {
    puts "eco: clock leaf buffers [size_clock_leaves $clock_buffers {*}$clock_leaf_buffers $clock_leaf_small_load]"
    # The port budgets count from a register's clock arrival, which the new leaves move: they are read again, so
    # that the repairs below see the budgets that the final stage and sign-off see.
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    # The budgets read again move with the leaves: in a trial top the reference register came 16 ps earlier
    # against the isolation flop iso_en[3], and its paths through the clamps to scan_out, at +16.5 ps after the
    # route, fell to 0.0 ps (run win4). Setup is repaired to the margin on the new budgets before the recovery.
    set cells_before [llength [$block getInsts]]
    repair_setup -setup_margin $setup_margin -skip_buffer_removal
    puts "eco: setup repair on the new budgets added [expr {[llength [$block getInsts]] - $cells_before}] cells,\
      setup WNS [format %.1f [worst_slack -max -corner ss]] ps at SS"
    # Power recovery
    # Setup repair after the first route sped up 965 of the hold cells that global route had put in to LVT, and
    # left 3,025 SLVT cells, most of the top's leakage (release 1.1). The setup slack beyond the recovery margin
    # goes back to leakage and area on the extracted route, down to the recovery margin of the settings.
    # Paths to the top's output ports are left as they are: flat timing, which counts their budgets from the
    # reference register at SS with its derated clock, reads irq and pwr_sw_idle about 45 ps worse than the flow
    # does, and recovery on them failed it by 30.7 ps (run recover_a2).
    set port_cells {}
    foreach cell [get_fanin -to [all_outputs] -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend port_cells $inst
      }
    }
    set cells_before [llength [$block getInsts]]
    repair_timing -recover_power 100 -setup_margin $recover_setup_margin
    foreach inst $port_cells {
      $inst setDoNotTouch 0
    }
    puts "eco: power recovery at a setup margin of $recover_setup_margin ps, [llength $port_cells] cells on output port paths kept, [expr {[llength [$block getInsts]] - $cells_before}] cells added"
  }
  if {[llength $early] > 0} {
    puts "eco: round $round put [delay_early_port_registers $early] delay buffers ahead of port registers"
  }
  unset_case_analysis $test_ports
  set cells_before [llength [$block getInsts]]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
  set_case_analysis 0 $test_ports
  puts "eco: round $round added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  # A delayed register's inputs lose hold by as much as its clock gains, and the electrical repair sizes up
  # delay cells that drive long wires, so hold is repaired after both.
  set cells_before [llength [$block getInsts]]
  repair_hold -hold_margin $hold_margin
  puts "eco: round $round hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  detailed_placement
  global_connect
  puts "eco: [assign_across_rule] nets across the partitions on wide M7 after repair"
  global_route -end_incremental
  detailed_route -output_drc $result_dir/drc_$round.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  check_placement
  write_db $result_dir/eco.odb
  write_def $result_dir/eco.def
  read_extracted_wires $result_dir/eco.spef
  set violations [electrical_violations $result_dir/electrical_$round.rpt]
  set early [early_port_registers $port_register_window]
  puts "eco: $violations electrical violations at SS after round $round, [llength $early] port registers clocked early"
}

# Results
# With nothing to repair, the routed database passes on unchanged.
if {$round == 0} {
  file copy -force $::env(ROUTED_DB) $result_dir/eco.odb
  file copy -force [file rootname $::env(ROUTED_DB)].def $result_dir/eco.def
}
file copy -force $result_dir/electrical_[expr {$round == 0 ? "before" : $round}].rpt $result_dir/electrical_after.rpt
puts "eco: $violations electrical violations at SS on the written database, $before before"
foreach register $early {
  puts [format "eco: %s still %.1f ps early" {*}$register]
}
set wire_parasitics extracted
source $flow_dir/report.tcl
