source flow/load.tcl
read_db $build/3_1_scan.odb
read_sdc constraints/$level.func.sdc
routing_setup
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# DESIGN REPAIR
# repair_design leaves nets that the SDC holds at a constant alone, so
# scan_en is freed here to get its buffers, then held again for timing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring

# TIMING REPAIR
# Setup only, at SS with placement parasitics. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set logic_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set file [open $build/reports/place_timing.txt w]
puts $file "corner       SS, func constraints, placement parasitics, ideal clocks"
puts $file [format "setup wns    %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup tns    %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "cells        %d (taps and macros left out)" $cells]
puts $file [format "flops        %d" $flops]
puts $file [format "cell area    %.1f um2" $logic_area]
puts $file [format "slvt share   %.1f%% (%d cells, limit 35%%)" [expr {100.0 * $slvt / max($cells, 1)}] $slvt]
puts $file [format "utilization  %.1f%% (cells, taps and macros over the core)" [expr {100 * $cell_area / $core_area}]]
puts $file ""
close $file
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/reports/place_timing.txt
puts [exec head -8 $build/reports/place_timing.txt]

# New cells join the supply nets by the rules kept in the database.
global_connect

write_db $build/3_2_place.odb
