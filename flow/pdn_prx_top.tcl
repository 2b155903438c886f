source flow/load.tcl
read_db $build/2_3_tapcell.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails and M5/M6 straps as in the slice wherever the top has rows, M7
# straps across the die, and the M8/M9 mesh that the bumps feed. The
# keep-out's obstructions stop everything up to M7. M9's sheet resistance
# is as high as M7's, so the bumps' current spreads through a dense M8/M9
# mesh at M8's widest strap under 1.805 um, where a wider one would need
# two cuts at every via.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 break the cut spacing, so these take
# the pitches that passed the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x256} -orient {R0 MY} \
  -voltage_domains CORE -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# SLICE GRID
# The M7 straps over each slice land on its M6 supply pins. They stand at
# M7's widest allowed width and four times as dense as over the top's own
# cells, because each slice draws about 84 mA through them.
define_pdn_grid -name slices -macro -cells prx_slice -orient {R0 MY} -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

pdngen

write_db $build/2_floorplan.odb
