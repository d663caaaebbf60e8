# Routed database of one level at one corner, with its extracted wires

set corner $::env(CORNER)
set_thread_count $::env(LAYOUT_THREADS)

# Liberty of this corner alone, with the register files for the partition or the partition's view for the top
foreach lib [concat $::env(CELL_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# Layout and wires
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
set design [[ord::get_db_block] getName]
