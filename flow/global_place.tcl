source flow/load.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/$level.func.sdc
routing_setup
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PORT BUFFERS
# buffer_ports leaves out inputs that the SDC holds by case analysis, so
# those get theirs by insert_buffer, at the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $buffer_master} {
    continue
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name port_buffer_[$bterm getName] -net_name [$bterm getName]_buffered \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPORT
estimate_parasitics -placement
set file [open $build/reports/gpl_timing.txt w]
puts $file [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
puts [exec cat $build/reports/gpl_timing.txt]

# New cells join the supply nets by the rules kept in the database.
global_connect

write_db $build/3_1_gpl.odb
