# SYNTHESIS
set period 833.3
set abc_delay 650                       ;# period less flop, setup and margins
set cell_estimate 14,000
set flop_estimate {about 5,500}
set named_registers {u_mbist.active_q u_reset_sync.sync_q}   ;# BIST select and the synchronizer, named by the constraints and scan
set blackboxes {prx_slice}
set flop_memories {u_span_calc.fetch_slice}   ;# fetch pipeline, one register a stage

# FLOORPLAN
set max_aspect 3.0
set core_margin 1.08
set keepout_size 30.0                   ;# core PLL at the southwest die corner
set slice_channel 10.0
set slice_keepout_gap 1.0
set buffer_strip 5.4                    ;# rows under the slices for the decoder port buffers
set east_strip 10.0                     ;# room east of slice 3 for the command port buffers
set north_strip_margin 16.2             ;# rows above and below the merge macros, for the host register and merge inputs
set merge_channel 60.0                  ;# between the merge macros, whose 1,050 pins face it, for their data flops
set context_channel 20.0
set context_east_band 25.0              ;# command arbiter beside the east pins
set sram_halo 1.0

# Pin edges of each pair face the channel between them, and slices 2 and 3
# are mirrored so that every slice's sec_* pins face the merge.
set macro_orient [dict create \
  u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY \
  u_span_calc.u_context_a.u_macro MY u_span_calc.u_context_b.u_macro R0 \
  {u_merge.g_macro[0].u_sram.u_macro} MY {u_merge.g_macro[1].u_sram.u_macro} R0]
set pin_layer_north_south M5
set pin_layer_east_west M4

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.60
set tap_distance 25

# SCAN
set scan_chains 8
set scan_first_chain 32
set scan_max_length 1000
set scan_excluded {u_reset_sync.*}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_wire_layer M5                 ;# the platform's clock estimate is 51 ohm/um, M5 has 19
set min_clock_layer M4
set hold_margin 10
set sram_clock_lead 2                   ;# tree levels that the SRAMs run ahead of their flops
set clock_fixed_cells {u_clock_mux.*}   ;# the root stays beside the PLL keep-out
set block_clock_wire 60                 ;# um between buffers on the trunk and the slices' branches
set clock_strip_offset 2.0              ;# um from the slices' north edge to the trunk
set clock_delay_step 22                 ;# ps, one BUFx12 in a delay chain at SS
set max_clock_delays 12

# GLOBAL ROUTE
set grt_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt_repair 1

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
