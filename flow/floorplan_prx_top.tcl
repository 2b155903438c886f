source flow/load.tcl
read_views
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# MACROS BY KIND
set slices {}
set contexts {}
set merge_srams {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  switch -- [[$inst getMaster] getName] {
    prx_slice {
      dict set slices $name $inst
    }
    fakeram_256x64 {
      dict set contexts $name $inst
    }
    fakeram7_256x256 {
      dict set merge_srams $name $inst
    }
  }
}
if {[dict size $slices] != 4 || [dict size $contexts] != 2 || [dict size $merge_srams] != 2} {
  utl::error FLW 30 "expected 4 slices, 2 context and 2 merge macros"
}

set slice_master [$db findMaster prx_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set context_master [$db findMaster fakeram_256x64]
set context_width [um [$context_master getWidth]]
set context_height [um [$context_master getHeight]]
set merge_master [$db findMaster fakeram7_256x256]
set merge_width [um [$merge_master getWidth]]
set merge_height [um [$merge_master getHeight]]

# SLICE ROW
# Slice origins sit on a 0.432 um grid (M5 pitch and site width), shifted
# by half a step for mirrored copies, so every slice pin lands on a track.
set site_width 0.054
set row_height 0.270
set grid_x 0.432
proc snap_slice {x orient} {
  global grid_x
  set offset [expr {$orient eq "MY" ? $grid_x / 2 : 0.0}]
  return [expr {ceil(($x - $offset) / $grid_x - 1e-9) * $grid_x + $offset}]
}

set slice_y [expr {$core_margin + $buffer_strip}]
set slice_x {}
set x [expr {$keepout_size + $slice_keepout_gap}]
for {set k 0} {$k < 4} {incr k} {
  set x [snap_slice $x [dict get $macro_orient u_slice$k]]
  lappend slice_x $x
  set x [expr {$x + $slice_width + $slice_channel}]
}

# DIE
# The width follows from the slice row, and the north strip holds the merge
# macros with a band of rows above and below them.
set die_width [expr {ceil(([lindex $slice_x 3] + $slice_width + $east_strip + $core_margin) / $grid_x) * $grid_x}]
set north_height [expr {$merge_height + 2 * $north_strip_margin}]
set core_height [expr {ceil(($buffer_strip + $slice_height + $north_height) / $row_height) * $row_height}]
set min_core_height [expr {$die_width / $max_aspect - 2 * $core_margin}]
if {$core_height < $min_core_height} {
  set core_height [expr {ceil($min_core_height / $row_height) * $row_height}]
}
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# KEEP-OUT
# The core PLL takes the southwest corner. It gets no rows, a hard placement
# blockage, and an obstruction on M1 to M7, so that only M8 and M9 power
# cross it.
set keepout [list 0 0 [dbu $keepout_size] [dbu $keepout_size]]
odb::dbBlockage_create $block {*}$keepout
set tech [$db getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows are cut back wherever cells must not go, so that taps and end caps
# stand only where cells can.
proc cut_rows {lx ly ux uy} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $uy || [$box yMax] <= $ly || [$box xMin] >= $ux || [$box xMax] <= $lx} {
      continue
    }
    set site_master [$row getSite]
    set site_dbu [$site_master getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($lx - $row_lx) / $site_dbu}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site_master $row_lx $y $orient HORIZONTAL $left_sites $site_dbu
    }
    set start [expr {int(ceil(double($ux - $row_lx) / $site_dbu)) * $site_dbu + $row_lx}]
    set right_sites [expr {($row_ux - $start) / $site_dbu}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site_master $start $y $orient HORIZONTAL $right_sites $site_dbu
    }
  }
}

cut_rows 0 0 [dbu $keepout_size] [dbu $keepout_size]

# SLICES
for {set k 0} {$k < 4} {incr k} {
  place_macro -macro_name u_slice$k -location [list [lindex $slice_x $k] $slice_y] \
    -orientation [dict get $macro_orient u_slice$k] -exact
  [dict get $slices u_slice$k] setPlacementStatus FIRM
}

# SLICE CHANNELS
# The channels carry wires only. A cell placed there reaches the north strip
# by a detour, because the slices beside it take every layer up to M6.
for {set k 1} {$k < 4} {incr k} {
  set channel_lx [expr {[lindex $slice_x [expr {$k - 1}]] + $slice_width}]
  set channel_ux [lindex $slice_x $k]
  set channel [list [dbu $channel_lx] [dbu $slice_y] [dbu $channel_ux] [dbu [expr {$slice_y + $slice_height}]]]
  odb::dbBlockage_create $block {*}$channel
  cut_rows {*}$channel
}

# NORTH STRIP
# The merge macros stand on either side of the die centre under the host
# pins, their pin edges facing the channel between them, which holds their
# data flops. The context macros face each other across a channel in the
# north-east, near the command pins.
set north_y [expr {$slice_y + $slice_height}]
set strip_height [expr {$core_uy - $north_y}]
set centre_x [expr {($core_lx + $core_ux) / 2}]

# Each macro row moves up to the next row edge that puts the macros' M4
# pins on M4 tracks. Off the tracks the router reaches a pin only through
# a via, and the pins of a macro then compete for the M5 tracks at its edge.
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
proc on_tracks {y master} {
  global track_origin track_step row_height
  set pin_box [[$master findMTerm clk] getBBox]
  set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  for {set step 0} {$step < $track_step} {incr step} {
    if {([dbu $y] + $pin_offset - $track_origin) % $track_step == 0} {
      return $y
    }
    set y [expr {$y + $row_height}]
  }
  utl::error FLW 3 "no row edge puts the pins of [$master getName] on M4 tracks"
}

set merge_y [on_tracks [expr {$north_y + round(($strip_height - $merge_height) / 2 / $row_height) * $row_height}] $merge_master]
set merge_x [list \
  [expr {floor(($centre_x - $merge_channel / 2 - $merge_width) / $site_width) * $site_width}] \
  [expr {ceil(($centre_x + $merge_channel / 2) / $site_width) * $site_width}]]
set merge_names [lsort [dict keys $merge_srams]]
foreach name $merge_names x $merge_x {
  place_macro -macro_name [[dict get $merge_srams $name] getName] -location [list $x $merge_y] \
    -orientation [dict get $macro_orient $name] -exact
  [dict get $merge_srams $name] setPlacementStatus FIRM
}

set context_y [on_tracks [expr {$north_y + round(($strip_height - $context_height) / 2 / $row_height) * $row_height}] $context_master]
set context_b_x [expr {floor(($core_ux - $context_east_band - $context_width) / $site_width) * $site_width}]
set context_a_x [expr {floor(($context_b_x - $context_channel - $context_width) / $site_width) * $site_width}]
foreach name [lsort [dict keys $contexts]] x [list $context_a_x $context_b_x] {
  place_macro -macro_name [[dict get $contexts $name] getName] -location [list $x $context_y] \
    -orientation [dict get $macro_orient $name] -exact
  [dict get $contexts $name] setPlacementStatus FIRM
}

# PINS
# Each decoder pin stands on the south edge right under its slice pin, on
# the nearest M5 track.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^dec(\d)_(.*)$} $name -> k rest]} {
    continue
  }
  set box [[[dict get $slices u_slice$k] findITerm dec_$rest] getBBox]
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer $pin_layer_north_south \
    -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
}

set host_half [expr {$merge_width + $merge_channel / 2}]
set edge_gap 2.0
set test_pins {clk test_clk rst_n test_mode}
set request_pins {}
set host_pins {}
set command_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    req_* { lappend request_pins $name }
    host_* { lappend host_pins $name }
    cmd_* { lappend command_pins $name }
    scan_* { lappend scan_pins $name }
  }
}
set_io_pin_constraint -pin_names $host_pins \
  -region top:[expr {$centre_x - $host_half}]-[expr {$centre_x + $host_half}]
set_io_pin_constraint -pin_names $request_pins \
  -region top:[expr {$centre_x + $host_half + $edge_gap}]-[expr {$core_ux - $edge_gap}]
set_io_pin_constraint -pin_names $scan_pins \
  -region top:[expr {$core_lx + $edge_gap}]-[expr {$centre_x - $host_half - $edge_gap}]
set_io_pin_constraint -pin_names $command_pins \
  -region right:[expr {$north_y}]-[expr {$core_uy - $edge_gap}]
set_io_pin_constraint -pin_names $test_pins \
  -region left:[expr {$keepout_size + 1}]-[expr {$keepout_size + 11}]
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south \
  -min_distance 2 -min_distance_in_tracks

# TIE CELLS
foreach {cell port} [concat $tie_low $tie_high] {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $lib/$cell/$port
}

# REPORT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set file [open $build/reports/floorplan.txt w]
puts $file [format "die             %.3f x %.3f um (aspect %.2f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $file [format "keep-out        %.1f x %.1f um at the southwest corner" $keepout_size $keepout_size]
puts $file [format "slices at x     %s um, y %.3f um" [join [lmap x $slice_x {format %.3f $x}] " "] $slice_y]
set channels {}
for {set k 1} {$k < 4} {incr k} {
  lappend channels [format %.3f [expr {[lindex $slice_x $k] - [lindex $slice_x [expr {$k - 1}]] - $slice_width}]]
}
puts $file "slice channels  [join $channels { }] um"
puts $file [format "north strip     %.2f um" $strip_height]
puts $file [format "cell area       %.1f um2 (flops as scan flops)" $cell_area]
puts $file [format "macro area      %.1f um2" $macro_area]
puts $file [format "utilization     %.2f%%" [expr {100 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]
close $file
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_1_floorplan.odb
