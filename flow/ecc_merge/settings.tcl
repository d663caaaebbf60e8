# Layout settings of ecc_merge by stage

# Floorplan
set channel_width 10.0
set side_margin 5.0
set north_strip_height 35.1
set south_strip_height 10.26
set partition_halo 0.54
set tap_distance 25
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}

# Supply
set bump_pitch 50.0
set switched_partitions {4 5 6 7}

# Power grid
# The strips carry the rails and M5 and M6 straps of the standard-cell grid. M7 to M9 run over the whole block,
# each with straps of VDD_AO, VSS and VDD_SW side by side, so that every partition finds its own supply on M7
# over its M6 pins, and every bump footprint covers straps of its net on M9.
set rail_width 0.018
set strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_group_pitch 10.8
set upper_strap_width 2.0
set upper_strap_spacing 1.0
set upper_group_pitch 9.0
# A bump's pad is taken as a square half the bump pitch wide.
set bump_footprint 25.0

# Scan
set scan_max_chain_length 250
set scan_band_height 1.08

# Placement and routing
set min_routing_layer M2
set max_routing_layer M7
set placement_density 0.55
set target_utilization 0.30

# Strip assignment: nets with more pins than this cast no vote for their cells' strip (the clock, resets, test
# ports and wide selects), and passes over all cells stop once none moves.
set across_net_fanout 16
set strip_passes 10

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
# The ECO puts the first of these buffers in place of every tree buffer that drives registers, clock gates or
# partition clock pins only, up to the load below, and the second above it (eco.tcl, Clock leaf buffers). Sign-off
# limits the clock slew to 60 ps at TT. BUFx4 reaches 48 ps, four fifths of it, at 23 fF in the kit's TT Liberty
# (20 ps input slew), and the wire to the far pins adds to that; with BUFx4 on every leaf sign-off read 58.3 ps
# (run release_6a0cedf). BUFx6f stays under 40 ps to 33 fF.
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_leaf_small_load 20
# The partitions' flops lead the top's by 5 to 15 ps at the fast corner, by moving their clock gates to root-tree
# nets driven within 60 um or by delay buffers ahead of them.
set partition_clock_window {-15 -5}
# The eight clock gates hang on an H-tree of their own from the clock port, each above its partition's clock pin,
# and delay buffers ahead of the top's own tree then set the window's middle. The tree builder alone had left the
# partitions 23 ps apart, from 15.2 ps ahead to 8.1 ps behind, on the placement of release 1.0.
set partition_clock_branch 1
set partition_branch_buffer BUFx16f_ASAP7_75t_L
set partition_branch_leaf_gates 2
set partition_branch_delays 8
# Each half of the branch is then set to the window's middle by delay stages ahead of its head, each the buffer of
# this list whose delay lands nearest (low threshold voltage, as the tree). One delay buffer ahead of the top's
# tree moved the partitions about 18 ps, past the window, and moving single gates to earlier nets left two
# partitions 0.2 and 0.9 ps past it (release run of fce778b).
set partition_branch_vernier {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L}
set partition_clock_reach 60
set partition_delay_buffer BUFx2_ASAP7_75t_L
# Registers on port paths are kept within 30 ps of the mean arrival at SS, for the 50 ps that sign-off allows at
# every corner, by leaf nets within 40 um.
set port_register_window 30
set port_register_reach 40
# After the final route, a port register clocked more than the window early gets up to this many delay buffers
# ahead of its clock pin (about 24 ps each at SS), until it is inside the window. Each buffer costs the
# register's output paths as much setup as it takes from the skew, and the isolation flops reach the channel
# pins through the clamps on long wires, where flat timing with the flow's extraction read -6.6 ps at SS once
# iso_en[1] had been delayed to the mean (run int4).
set port_delay_buffer BUFx2_ASAP7_75t_R
set port_delay_max_buffers 5
# A delay buffer that would leave the register's output paths under the setup margin goes in only for a register
# that stands more than this far from the mean without it, 10 ps inside the 50 ps that sign-off allows. The
# leaf buffers of the ECO moved the mean 4 ps later, and a second buffer ahead of iso_en[1], then 31.2 ps early,
# left scan_out[279] 5.3 ps of setup (run tree6).
set port_register_limit 40

# Timing repair
# Slew and load keep a fifth of their limits in hand: the sign-off extraction and the typical corner, which the
# flow does not repair, put 37 scan-enable pins and a long data net up to 9% over the 320 ps slew limit.
set slew_margin 20
# The kit's default slew limit, as the final repair counts it
set max_slew_ps 320
set cap_margin 10
# Setup is repaired 25 ps beyond the uncertainty. The router's extraction reads long wires with about a tenth
# less capacitance than sign-off's, at the same resistance (net436 behind scan_in[455]: 14.7 fF against
# 16.4 fF), so at a margin of 10 sign-off read the top's port paths up to 26 ps worse than the final stage
# (run fix2: scan_in[455] +16.2 ps in the flow, -9.4 ps in sign-off at SS). At 25 sign-off read +16.5 ps.
set setup_margin 25
# Power recovery on the routed top keeps this much setup slack, 2 ps above the setup margin. The recovery ended
# under its margin and was taken back whole in the release run of 1.1 and in run fix4.
set recover_setup_margin 27
# Hold is padded 11 ps beyond the uncertainty. Sign-off's extraction read the routed top of release 1.0 up to
# 8.5 ps worse than the flow's (the plan, Hold margins), the layouts of 1.1 read the NoC inputs 9.1 ps worse
# (run int4), and the ECO's last route takes about 1 ps from them after its repair (run int7). Repair pads only
# the ends that miss it. Flat timing of the routed chip proves the paths through the partition views, whose
# insertion delay takes no early derate.
set hold_margin 11
# The kit's delay cells pad hold, and no other repair may take them.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# No hold repair after the tree. On placement wires it padded paths that routed 70 ps and more over their hold
# need (the channel data ports), and the routed top kept 20,651 hold buffers with it against 14,751 without.
# Global route and detailed route repair hold on their own wires.
set tree_hold_repair 0
# Hold repair may add buffers up to this share of the instances in one stage. The default stopped one trial top
# at 8,900 buffers with 30 ps of hold left on the NoC inputs.
set hold_buffer_percent 40

# Routing
set min_clock_routing_layer M4
set route_adjustment 0.25
# Nets whose pins lie more than this apart in y cross the partitions, and take M7 0.16 um wide (five tracks'
# worth of width in the layer's width table) at the spacing of wide M7.
set across_span 200
set across_width 0.16
set across_spacing 0.072

# Fill
# The strips are mostly empty rows, which the two-site fillers alone filled with 660,000 cells. Decap cells up to
# 22 sites wide take the long gaps first.
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
