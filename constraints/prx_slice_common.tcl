set clock [get_clocks [expr {$mode eq "shift" ? "test_clk" : "clk"}]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock $clock
}

# MARGINS
set_clock_uncertainty -setup 25 $clock
set_clock_uncertainty -hold 8 $clock
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# Abstract views are written without a driver on clk, because the timing
# model would count it into every arc.
set driven [all_inputs]
if {[info exists ::abstract_view] && $::abstract_view} {
  set driven [lsearch -all -inline -not -exact $driven [get_ports clk]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival [get_name $clock]]

# Decoder
set decoder_inputs [get_ports {dec_valid dec_data[*] dec_tag[*] dec_last}]
set decoder_outputs [get_ports dec_ready]
set_input_delay {*}$outside -max 390 $decoder_inputs
set_input_delay {*}$outside -min 0 $decoder_inputs
set_output_delay {*}$outside -max 390 $decoder_outputs
set_output_delay {*}$outside -min 0 $decoder_outputs

# Span calculator, merge, BIST and reset
set top_inputs [get_ports {rst_n iss_* sec_ready bist_start}]
set top_outputs [get_ports {rel_* sec_valid sec_data[*] sec_last sec_tag[*] sec_sector[*] sec_status[*] bist_done bist_fail[*]}]
set_input_delay {*}$outside -max 400 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 400 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan
# Outside shift the chains carry no data, and their ports keep the ordinary
# 400 ps budget so that every path to and from them stays timed.
set scan_budget [expr {$mode eq "shift" ? 2000 : 400}]
set scan_inputs [get_ports {scan_in[*]}]
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
