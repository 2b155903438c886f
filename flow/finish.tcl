source flow/load.tcl
read_db $build/$::env(FINISH_FROM)
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires beside them. A filler must carry the implant of its neighbours,
# so each one named in the settings comes in all three flavors.
set fillers {}
foreach cell $fill_cells {
  foreach suffix {R L SL} {
    lappend fillers [regsub {_R$} $cell _$suffix]
  }
}
filler_placement $fillers
check_placement
global_connect

# GRID
set grid_report {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name -error_file $build/reports/grid_$name.rpt} result]} {
    lappend grid_report [format "%-4s fails: %s" $name $result]
  } elseif {!$result} {
    lappend grid_report [format "%-4s fails, unconnected instances in reports/grid_%s.rpt" $name $name]
  } else {
    lappend grid_report [format "%-4s connected" $name]
  }
}

# FINAL VIEWS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
# Extraction comes after the database and DEF are written, because it drops
# the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# REPORT
set dbu_um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu_um / $dbu_um}]
set used_area 0.0
set cell_area 0.0
set cells 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_um / $dbu_um}]
  if {[$master getName] in $fillers} {
    incr fill_count
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

set file [open $build/reports/final.txt w]
puts $file [format "cells          %d (taps, macros and fill left out)" $cells]
puts $file [format "cell area      %.1f um2" $cell_area]
puts $file [format "utilization    %.1f%% (cells, taps and macros over the core)" [expr {100 * $used_area / $core_area}]]
puts $file [format "fill cells     %d" $fill_count]
foreach line $grid_report {
  puts $file "grid           $line"
}
close $file
puts [exec cat $build/reports/final.txt]
