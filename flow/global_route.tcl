# SESSION
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/${level}_settings.tcl
set_thread_count 6
source $platform_dir/liberty_suppressions.tcl
file mkdir $build/reports

define_corners SS FF
foreach corner {SS FF} {
  set block_libs {}
  foreach block $blackboxes {
    lappend block_libs $::env(BLOCK_DIR)/${block}_$corner.lib
  }
  foreach lib [concat [cell_libs $corner] $sram_libs $block_libs] {
    read_liberty -corner $corner $lib
  }
}

read_db $build/4_cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# The budgets' reference register is chosen from the arrivals that the
# parasitics give, so they are estimated before the SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns {scene} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
}

# The router's table ends with a line of totals, whose last column is the
# overflow.
proc overflow {log} {
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+(.*)$} $line -> columns]} {
      return [lindex [string map {% ""} $columns] end]
    }
  }
  return unknown
}

proc routed_length {log} {
  if {[regexp {Total wirelength: ([0-9.]+) um} $log -> length]} {
    return $length
  }
  return unknown
}

# GLOBAL ROUTE
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::redirectStringBegin
set failed [catch {
  global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose
} message]
set log [utl::redirectStringEnd]
puts $log
if {$failed} {
  write_db $build/5_1_grt-failed.odb
  set file [open $build/reports/grt.txt w]
  puts $file "global route failed: $message"
  puts $file "overflow     [overflow $log]"
  close $file
  utl::error FLW 50 "global route failed: $message"
}
set first_overflow [overflow $log]
set first_length [routed_length $log]

estimate_parasitics -global_routing
set before [list [slack SS max] [tns SS] [slack SS min] [slack FF min]]

# TIMING REPAIR
# Global routes are longer than the placement estimate. The moved and new
# cells are routed again incrementally. At the top that incremental route
# stops with GRT-0229 (a usage count of 65535 on one edge), so a level
# with grt_repair at 0 is left unrepaired here.
set final_overflow $first_overflow
if {![info exists grt_repair] || $grt_repair} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  utl::redirectStringBegin
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -verbose
  set log [utl::redirectStringEnd]
  puts $log
  set final_overflow [overflow $log]
} else {
  unset_case_analysis [get_ports scan_en]
}

estimate_parasitics -global_routing
set shift_hold [list [slack SS min] [slack FF min]]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is kept and
# there is nothing for a diode to repair.
set antenna_nets [check_antennas]

# REPORT
set file [open $build/reports/grt.txt w]
puts $file "func constraints, global route parasitics, propagated clocks"
puts $file [format "%-24s %10s %10s" "" "routed" "repaired"]
puts $file [format "%-24s %10.1f %10.1f" "setup wns SS (ps)" [lindex $before 0] [slack SS max]]
puts $file [format "%-24s %10.1f %10.1f" "setup tns SS (ps)" [lindex $before 1] [tns SS]]
puts $file [format "%-24s %10.1f %10.1f" "hold wns SS (ps)" [lindex $before 2] [slack SS min]]
puts $file [format "%-24s %10.1f %10.1f" "hold wns FF (ps)" [lindex $before 3] [slack FF min]]
puts $file [format "%-24s %10s %10.1f" "hold wns SS, scan (ps)" "" [lindex $shift_hold 0]]
puts $file [format "%-24s %10s %10.1f" "hold wns FF, scan (ps)" "" [lindex $shift_hold 1]]
puts $file [format "%-24s %10s %10s" "overflow" $first_overflow $final_overflow]
puts $file [format "wire length              %s um (first route)" $first_length]
puts $file [format "repair cells             %d" [expr {[llength [$block getInsts]] - $start_cells}]]
puts $file [format "antenna violations       %d nets" $antenna_nets]
close $file
puts [exec cat $build/reports/grt.txt]

# New cells join the supply nets by the rules kept in the database.
global_connect

write_db $build/5_1_grt.odb
