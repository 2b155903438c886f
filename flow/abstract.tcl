source flow/load.tcl

# CONSTRAINTS
# The shift constraints hold no input by case analysis, so the model keeps
# the scan arcs beside the functional ones. Without a driver on clk the
# model does not count one into every arc. Views of the routed slice take
# its own tree and extracted wires. Views of the placed slice, for the
# landing checks only, have ideal clocks and estimated wires.
set ::abstract_view 1
if {$::env(VIEWS_FROM) eq "placed"} {
  read_db $build/3_2_place.odb
  read_sdc constraints/$level.shift.sdc
  routing_setup
  estimate_parasitics -placement
} else {
  read_db $build/6_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/$level.shift.sdc
  read_spef $build/6_final.spef
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
# One corner a session, so each view keeps its own clock-to-output delay.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
} else {
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
}
