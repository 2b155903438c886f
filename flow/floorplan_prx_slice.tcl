source flow/load.tcl
read_views
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]

# CORE SIZE
# Flops count at their scan twin's size, because the swap comes after
# the floorplan.
set db [ord::get_db]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.270
set core_side [expr {sqrt(($cell_area + $sram_area) / $utilization)}]

# The die width is a multiple of 0.432 um (M5 pitch and site width), so a
# mirrored copy at the top still has its pins on tracks.
set die_width [expr {ceil(($core_side + 2 * $core_margin) / 0.432) * 0.432}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {round($core_side * $core_side / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set utilization_start [expr {($cell_area + $sram_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]

# BANKS
# Four columns of two, MY | channel | R0 MY | channel | R0 from west to
# east. The outer columns stand on the core edges and the inner two back to
# back at the centre, so each channel faces the pin edges of four banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 1 "expected 8 banks, found [dict size $banks]"
}
set sram_master [[dict get $banks 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

set centre_x [expr {($core_lx + $core_ux) / 2}]
set column_x [list \
  $core_lx \
  [expr {floor(($centre_x - $sram_width) / $site_width) * $site_width}] \
  [expr {ceil($centre_x / $site_width) * $site_width}] \
  [expr {floor(($core_ux - $sram_width) / $site_width) * $site_width}]]

# The banks sit toward the south, leaving the deeper band for the tracker,
# realigner and output stage beside the north pins.
set free_height [expr {$core_uy - $core_ly - 2 * $sram_height}]
set south_y [expr {$core_ly + round($free_height * $south_band_share / $row_height) * $row_height}]

# Each bank row moves up to the next row edge that puts the banks' M4 pins
# on M4 tracks. Off the tracks the router can reach a pin only through a
# via, and every pin of a bank then competes for one M5 track at its edge.
set track_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set pin_box [[$sram_master findMTerm clk] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_tracks {y} {
  global track_origin track_step pin_offset row_height
  for {set step 0} {$step < $track_step} {incr step} {
    if {([dbu $y] + $pin_offset - $track_origin) % $track_step == 0} {
      return $y
    }
    set y [expr {$y + $row_height}]
  }
  utl::error FLW 2 "no row edge puts the bank pins on M4 tracks"
}
set south_y [on_tracks $south_y]
set row_y [list $south_y [on_tracks [expr {$south_y + ceil($sram_height / $row_height) * $row_height}]]]

dict for {bank inst} $banks {
  set column [expr {$bank % 4}]
  set row [expr {$bank / 4}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [dict get $macro_orient [string map {\\ ""} [$inst getName]]] -exact
  $inst setPlacementStatus FIRM
}

# PINS
# Decoder pins on the south edge, every other pin on the north edge with
# sec_* in the east half toward the merge, and clk at the centre.
set north_pins {}
set sector_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match dec_* $name]} {
    lappend south_pins $name
  } elseif {[string match sec_* $name]} {
    lappend sector_pins $name
  } elseif {$name ne "clk"} {
    lappend north_pins $name
  }
}

set clk_x [expr {round(($die_width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer $pin_layer_north_south \
  -location [list $clk_x $die_height] -pin_size {0.024 0.084} -force_to_die_boundary

set edge_gap 2.0
set clk_gap 1.0
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$core_lx + $edge_gap}]-[expr {$core_ux - $edge_gap}]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$core_lx + $edge_gap}]-[expr {$clk_x - $clk_gap}]
set_io_pin_constraint -pin_names $sector_pins \
  -region top:[expr {$clk_x + $clk_gap}]-[expr {$core_ux - $edge_gap}]
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south \
  -min_distance 2 -min_distance_in_tracks

# TIE CELLS
foreach {cell port} [concat $tie_low $tie_high] {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $lib/$cell/$port
}

# REPORT
set file [open $build/reports/floorplan.txt w]
puts $file [format "die             %.3f x %.3f um" $die_width $die_height]
puts $file [format "core            %.3f x %.3f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $file [format "cell area       %.1f um2 (flops as scan flops)" $cell_area]
puts $file [format "sram area       %.1f um2" $sram_area]
puts $file [format "utilization     %.2f%% (target %.0f%%)" [expr {100 * $utilization_start}] [expr {100 * $utilization}]]
puts $file [format "aspect          %.3f" [expr {max($core_ux - $core_lx, $core_uy - $core_ly) / min($core_ux - $core_lx, $core_uy - $core_ly)}]]
puts $file [format "channels        %.2f um" [expr {[lindex $column_x 1] - $core_lx - $sram_width}]]
puts $file [format "south band      %.2f um" [expr {$south_y - $core_ly}]]
puts $file [format "north band      %.2f um" [expr {$core_uy - [lindex $row_y 1] - $sram_height}]]
close $file
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_1_floorplan.odb
