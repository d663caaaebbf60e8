# Layout settings of ecc_channel by stage

# Floorplan
# Core of 1136 sites by 893 rows (61.344 x 241.11 um), sized to 54% from the first placement's cell area
# and shaped so that the top comes out at 2:1.
set core_sites 1136
set core_rows 893
set core_margin_x 0.216
set core_margin_y 0.27
set target_utilization 0.54
set macro_halo_x 2.0
set macro_halo_y 1.08
set macro_top_clearance 12.96
set macro_bottom_clearance 12.96
set tap_distance 25
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set pin_spacing_tracks 4

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set strap_pitch 5.4

# Scan
set scan_max_chain_length 250
set scan_band_height 1.08

# Placement and routing
set min_routing_layer M2
set max_routing_layer M6
set placement_density 0.62

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
# Each register file's own clock buffer is a BUFx6f 3 um from its clock pins. A BUFx12 read the partition's
# worst static drop there (0.42%, against 0.4%), and 0.44% when moved 8 um into the core.
set regfile_clock_buffer BUFx6f_ASAP7_75t_L
set regfile_buffer_offset 3

# Timing repair
# Hold is repaired to 7 ps beyond the 8 ps uncertainty, because sign-off's extraction read the routed partition
# of release 1.0 up to 6.6 ps worse than the flow's (the plan, Hold margins). Repair pads only the ends that miss
# it, since the router's own padding of narrow ends for coupling and variation would pay that twice.
set setup_margin 10
set hold_margin 7
# The kit's delay cells pad hold, and no other repair may take them. The stock don't-use list bars them with
# every xp cell, though HB4xp67 gives about 2.6 times the delay of a BUFx2 for 1.4 times its area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# Clock trunks stay on M4 and above, and every layer keeps a quarter of its global-routing capacity in hand for
# the detailed router.
set min_clock_routing_layer M4
set route_adjustment 0.25

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
