# Power grid of ecc_merge, M1 to M9
#
# One grid covers the block. The strips' rows get M1 and M2 rails and M5 and M6 straps of VDD_AO and VSS,
# which stop at the partitions' outlines. M7, M8 and M9 carry VDD_AO, VSS and VDD_SW side by side over the
# whole block. Over each partition a grid of its own joins its M6 pins to the M7 straps of the same net, so
# partitions 0 to 3 take VDD_AO and 4 to 7 take VDD_SW, and all take VSS, which is one net in metal across both
# supplies.

# Scan flops came in after the first connection.
global_connect
set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_SW

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5 -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_group_pitch \
  -offset 1.0 -nets {VDD_AO VSS VDD_SW}
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_group_pitch -offset 1.0 -nets {VDD_AO VSS VDD_SW}
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_group_pitch -offset 1.0 -nets {VDD_AO VSS VDD_SW}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 pins to the M7 straps above
define_pdn_grid -name partitions -macro -cells {ecc_channel} -halo 0 -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
