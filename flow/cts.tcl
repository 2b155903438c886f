# SESSION
# Hold is repaired at SS and FF together, so both corners are loaded here
# and load.tcl, which reads one, is not used.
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

read_db $build/3_2_place.odb
read_sdc constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu_um [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns {scene} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs and hardened blocks a macro tree of
# their own, and it balances that tree badly against the registers. Their
# clock pins are taken off the clock here and hung on the register tree
# once it is built.
set sram_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[string match fakeram* [$master getName]]} {
    lappend sram_pins [list $pin [[$pin getNet] getName]]
  } else {
    lappend block_pins [list $pin [[$pin getNet] getName]]
  }
  $pin disconnect
}

# The tree builder moves the driver of a clock net to the middle of its
# sinks. Cells named in clock_fixed_cells (the clock mux) are held in place.
if {[info exists clock_fixed_cells]} {
  foreach inst [$block getInsts] {
    foreach pattern $clock_fixed_cells {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        $inst setPlacementStatus FIRM
      }
    }
  }
}

# CLOCK TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# Nets of the ungated tree below a root net, each with its parent net and
# the location of its buffer, and the leaves among them.
proc ungated_tree {root} {
  set parents [dict create [$root getName] ""]
  set places [dict create]
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        set child [[$inst findITerm Y] getNet]
        if {$child ne "NULL" && ![dict exists $parents [$child getName]]} {
          dict set parents [$child getName] [$net getName]
          dict set places [$child getName] [$inst getLocation]
          lappend queue $child
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && [$net getName] ni $leaves} {
        lappend leaves [$net getName]
      }
    }
  }
  return [list $parents $places $leaves]
}

# Each SRAM takes its clock from the ungated tree, sram_clock_lead levels
# above the leaf nearest to it, through a buffer of its own beside the pin.
# Its write-data flops sit behind clock gates and are clocked early, and
# the SRAM's 50 ps hold on them then costs fewer buffers. The buffer keeps
# the pin's load and wire off the upper net, which would slow every leaf
# below it.
foreach entry $sram_pins {
  lassign $entry pin root
  lassign [ungated_tree [$block findNet $root]] parents places leaves
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach name $leaves {
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 40 "no register tree for [[$pin getInst] getName]"
  }
  for {set level_up 0} {$level_up < $sram_clock_lead && [dict get $parents $nearest] ne ""} {incr level_up} {
    set nearest [dict get $parents $nearest]
  }
  $pin connect [$block findNet $nearest]
  if {$sram_clock_lead > 0} {
    set name [string map {. _ \\ "" \[ _ \] _} [[$pin getInst] getName]]
    insert_buffer -buffer_cell $clock_root_buffer -net $nearest -load_pins [list [[$pin getInst] getName]/clk] \
      -location [list [expr {double($x) / $dbu_um}] [expr {double($y) / $dbu_um}]] -buffer_name clkbuf_$name -net_name clknet_$name
  }
  puts "SRAM clock [[$pin getInst] getName] on $nearest"
}

# HARDENED BLOCKS
# A block's clock pin must lead the top's registers by the block's own
# insertion delay (its timing view's clock tree path, midway between min
# and max), so that its registers and the top's share one mean arrival.
# The blocks get a branch of their own from the root, buffered along its
# length. The latest block then sets the target, the register tree is
# delayed at its root to meet it, and earlier blocks get delay buffers.
proc rise_arrival {pin_name {corner SS}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  utl::error FLW 42 "no $corner clock arrival at $pin_name"
}

# A macro's clock pin carries no clock arrival of its own here, so the pin
# is measured at the output of the buffer that drives it.
proc pin_arrival {pin {corner SS}} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
    }
  }
  utl::error FLW 43 "[[$pin getInst] getName]/clk has no driver"
}

proc clock_tree_path {lib kind} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  # The first quoted number after the arc's type is its cell_rise value.
  if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[^\"\]+)\"" $text -> value]} {
    utl::error FLW 41 "$lib has no $kind clock tree path"
  }
  return $value
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $names
}

proc add_delays {count loads location prefix} {
  global clock_root_buffer
  for {set delay 0} {$delay < $count} {incr delay} {
    insert_buffer -buffer_cell $clock_root_buffer -net [[[lindex $loads 0] getNet] getName] \
      -load_pins [pin_names $loads] -location $location \
      -buffer_name clkdly_${prefix}_$delay -net_name clknet_${prefix}_$delay
  }
}

# The buffers that follow a net one after another, each the only load of
# the net before it, and the net where the chain ends.
proc buffer_chain {net} {
  set cells {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [list $cells $net]
    }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
}

set block_report {}
if {[llength $block_pins]} {
  # TRUNK
  # The net from the clock mux to the register trees' roots is rebuilt on
  # the planned route: north along the west edge into the north strip, then
  # east along the strip's south side to the split above the channel
  # between the middle blocks. The tree builder's own route crosses the
  # blocks and leaves its buffers in the channels.
  set mux_net [$block findNet [lindex $block_pins 0 1]]
  lassign [buffer_chain $mux_net] trunk_cells split_net
  set loads {}
  foreach iterm [$split_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set split_loads $loads
  foreach iterm $split_loads {
    $iterm disconnect
    $iterm connect $mux_net
  }
  set trunk_nets {}
  foreach inst $trunk_cells {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
  foreach inst $trunk_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $trunk_nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set block_boxes {}
  set strip_y 0
  foreach entry $block_pins {
    set box [[[lindex $entry 0] getInst] getBBox]
    lappend block_boxes [list [$box xMin] [$box xMax]]
    set strip_y [expr {max($strip_y, [$box yMax])}]
  }
  set block_boxes [lsort -integer -index 0 $block_boxes]
  set middle [expr {[llength $block_boxes] / 2}]
  set split_x [expr {([lindex $block_boxes [expr {$middle - 1}] 1] + [lindex $block_boxes $middle 0]) / 2.0 / $dbu_um}]
  set strip_y [expr {double($strip_y) / $dbu_um + $clock_strip_offset}]
  lassign [[[$mux_net getFirstOutput] getInst] getLocation] mux_x mux_y
  set mux_x [expr {double($mux_x) / $dbu_um}]
  set mux_y [expr {double($mux_y) / $dbu_um}]
  set west_x [expr {double([[$block getCoreArea] xMin]) / $dbu_um + 1.0}]

  set rise [expr {abs($strip_y - $mux_y) + abs($west_x - $mux_x)}]
  set trunk_length [expr {$rise + $split_x - $west_x}]
  set trunk_count [expr {int(ceil($trunk_length / $block_clock_wire))}]
  for {set k $trunk_count} {$k >= 1} {incr k -1} {
    set distance [expr {$trunk_length * $k / $trunk_count}]
    if {$distance <= $rise} {
      set location [list $west_x [expr {$mux_y + ($strip_y - $mux_y) * $distance / $rise}]]
    } else {
      set location [list [expr {$west_x + $distance - $rise}] $strip_y]
    }
    set loads {}
    foreach iterm [$mux_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    insert_buffer -buffer_cell $clock_root_buffer -net [$mux_net getName] -load_pins [pin_names $loads] \
      -location $location -buffer_name clktrunk_$k -net_name clknet_trunk_$k
  }
  set root_net [lindex [buffer_chain $mux_net] 1]
  set root_location [list $split_x $strip_y]
  puts [format "trunk %.1f um, %d buffers, split at %.1f %.1f um" $trunk_length $trunk_count $split_x $strip_y]

  # BLOCK BRANCHES
  set tree_loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }
  foreach entry $block_pins {
    [lindex $entry 0] connect $root_net
  }
  foreach entry $block_pins {
    set pin [lindex $entry 0]
    set name [string map {. _} [[$pin getInst] getName]]
    insert_buffer -buffer_cell $clock_root_buffer -net [$root_net getName] -load_pins [pin_names [list $pin]] \
      -location $root_location -buffer_name clkbuf_$name -net_name clknet_$name
  }
  repair_clock_nets -max_wire_length $block_clock_wire
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set register_mean [mean_clock_arrival clk SS]
  set leads {}
  set latest $register_mean
  foreach entry $block_pins {
    set pin [lindex $entry 0]
    set lib $::env(BLOCK_DIR)/[[[$pin getInst] getMaster] getName]_SS.lib
    set early [clock_tree_path $lib min]
    set late [clock_tree_path $lib max]
    set insertion [expr {$early > 0 ? ($early + $late) / 2 : $late}]
    set lead [expr {[pin_arrival $pin] + $insertion}]
    lappend leads [list $pin $insertion $lead]
    puts [format "%-10s pin %6.1f + insertion %6.1f = %6.1f ps before delays, registers %6.1f ps" [[$pin getInst] getName] [pin_arrival $pin] $insertion $lead $register_mean]
    set latest [expr {max($latest, $lead)}]
  }

  # Delay buffers go in one at a time, each followed by a fresh measure,
  # until the registers and then each block lie within half a buffer of
  # the target.
  set count 0
  while {$latest - $register_mean > $clock_delay_step / 2 && $count < $max_clock_delays} {
    add_delays 1 $tree_loads $root_location registers_$count
    incr count
    detailed_placement
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk SS]
  }
  foreach entry $leads {
    lassign $entry pin insertion lead
    set box [$pin getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_um}]]
    set prefix [string map {. _} [[$pin getInst] getName]]
    set count 0
    while {$register_mean - ([pin_arrival $pin] + $insertion) > $clock_delay_step / 2 && $count < $max_clock_delays} {
      add_delays 1 [list $pin] $location ${prefix}_$count
      incr count
      detailed_placement
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement

  foreach corner {SS FF} {
    set register_mean [mean_clock_arrival clk $corner]
    lappend block_report [format "registers  mean %6.1f ps ($corner)" $register_mean]
    foreach entry $block_pins {
      set pin [lindex $entry 0]
      set lib $::env(BLOCK_DIR)/[[[$pin getInst] getMaster] getName]_$corner.lib
      set early [clock_tree_path $lib min]
      set late [clock_tree_path $lib max]
      set insertion [expr {$early > 0 ? ($early + $late) / 2 : $late}]
      set arrival [pin_arrival $pin $corner]
      lappend block_report [format "%-10s pin %6.1f + insertion %6.1f = %6.1f ps ($corner)" [[$pin getInst] getName] $arrival $insertion [expr {$arrival + $insertion}]]
    }
  }
  foreach line $block_report {
    puts $line
  }
}

detailed_placement
set tree_cells [llength [$block getInsts]]

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
# The budgets' reference register is chosen from the arrivals that the
# parasitics give, so they are estimated before the SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
set before [list [slack SS max] [tns SS] [slack SS min] [slack FF min]]

# TIMING REPAIR
# Setup at SS first. scan_en is then freed so that hold is repaired on the
# shift paths too, at both corners.
repair_timing -setup -repair_tns 100
set setup_cells [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [llength [$block getInsts]]
detailed_placement
check_placement
estimate_parasitics -placement
set shift_hold [list [slack SS min] [slack FF min]]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# REPORT
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu_um / $dbu_um}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu_um / $dbu_um}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}

set file [open $build/reports/cts_timing.txt w]
puts $file "func constraints, placement parasitics, propagated clocks"
puts $file [format "%-24s %10s %10s" "" "tree" "repaired"]
puts $file [format "%-24s %10.1f %10.1f" "setup wns SS (ps)" [lindex $before 0] [slack SS max]]
puts $file [format "%-24s %10.1f %10.1f" "setup tns SS (ps)" [lindex $before 1] [tns SS]]
puts $file [format "%-24s %10.1f %10.1f" "hold wns SS (ps)" [lindex $before 2] [slack SS min]]
puts $file [format "%-24s %10.1f %10.1f" "hold wns FF (ps)" [lindex $before 3] [slack FF min]]
puts $file [format "%-24s %10s %10.1f" "hold wns SS, scan (ps)" "" [lindex $shift_hold 0]]
puts $file [format "%-24s %10s %10.1f" "hold wns FF, scan (ps)" "" [lindex $shift_hold 1]]
puts $file [format "clock tree cells         %d" [expr {$tree_cells - $start_cells}]]
puts $file [format "setup repair cells       %d" [expr {$setup_cells - $tree_cells}]]
puts $file [format "hold repair cells        %d" [expr {$hold_cells - $setup_cells}]]
puts $file [format "cells                    %d (taps and macros left out)" $cells]
puts $file [format "utilization              %.1f%% (cells, taps and macros over the core)" [expr {100 * $cell_area / $core_area}]]
foreach line $block_report {
  puts $file "block clock              $line"
}
puts $file ""
close $file
report_clock_skew -setup -scenes SS -digits 1 >> $build/reports/cts_timing.txt
report_clock_skew -hold -scenes FF -digits 1 >> $build/reports/cts_timing.txt
report_clock_latency -scenes SS -digits 1 >> $build/reports/cts_timing.txt
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 >> $build/reports/cts_timing.txt
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 >> $build/reports/cts_timing.txt
puts [exec head -16 $build/reports/cts_timing.txt]

# New cells join the supply nets by the rules kept in the database.
global_connect

write_db $build/4_cts.odb
