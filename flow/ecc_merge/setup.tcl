# Libraries and design of ecc_merge, with the partitions as blocks

set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# Liberty
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $kit_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}

# Layout views and netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(CHANNEL_LEF)
read_verilog $::env(NETLIST)
link_design ecc_merge
