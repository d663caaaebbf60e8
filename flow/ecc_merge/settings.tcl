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
