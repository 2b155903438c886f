source flow/load.tcl
read_db $build/3_2_place.odb

# CONSTRAINTS
# The shift constraints hold no input by case analysis, so the model keeps
# the scan arcs beside the functional ones. Without a driver on clk the
# model does not count one into every arc.
set ::abstract_view 1
read_sdc constraints/$level.shift.sdc
routing_setup
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# VIEWS
# One corner a session, so each view keeps its own clock-to-output delay.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
} else {
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
}
