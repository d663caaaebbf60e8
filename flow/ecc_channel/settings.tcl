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
