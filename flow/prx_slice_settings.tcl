# SYNTHESIS
set period 833.3
set abc_delay 650                       ;# period less flop, setup and margins
set cell_estimate 24,000
set flop_estimate {4,000 to 5,000}
set named_registers {u_mbist.active_q}   ;# BIST select, held by case analysis in mbist
set blackboxes {}

# FLOORPLAN
set utilization 0.53
set max_aspect 1.3
set core_margin 1.08                    ;# four rows, for the pins and the power ring
set sram_halo 1.0

# Bank b stands in column b mod 4, MY | channel | R0 MY | channel | R0.
set macro_orient {}
for {set bank 0} {$bank < 8} {incr bank} {
  dict set macro_orient "u_bank_buffer.g_bank\[$bank\].u_sram.u_macro" [lindex {MY R0 MY R0} [expr {$bank % 4}]]
}
set south_band_share 0.3                ;# ingress share of the height left by the banks
set pin_layer_north_south M5
set pin_layer_east_west M4

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set place_density 0.62
set tap_distance 25

# SCAN
set scan_chains 8
set scan_first_chain 0
set scan_max_length 1000
set scan_excluded {}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_wire_layer M5                 ;# the platform's clock estimate is 51 ohm/um, M5 has 19
set min_clock_layer M4
set hold_margin 10
set sram_clock_lead 2                   ;# tree levels that the SRAMs run ahead of their flops

# GLOBAL ROUTE
set grt_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
