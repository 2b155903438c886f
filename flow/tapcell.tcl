source flow/load.tcl
read_db $build/2_2_scan_swap.odb

# TAPS
# Every row segment gets a tap at each end, so short rows beside the banks
# are covered too.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

write_db $build/2_3_tapcell.odb
