# SESSION
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/${level}_settings.tcl
# The top routes with no other run beside it, so it takes twice the
# slice's threads.
set_thread_count [dict get {prx_slice 6 prx_top 12} $level]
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

read_db $build/5_2_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# The routed wires come from the SPEF. A net that the repairs below change
# or make is estimated from placement instead, since a net without
# parasitics reads as bare pins (EST-0027), and a net whose load moves to
# a new buffer keeps only part of its extracted wire, without its delay.
estimate_parasitics -placement
read_spef -corner SS $build/5_2_route.spef
read_spef -corner FF $build/5_2_route.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set dbu_um [$block getDbUnitsPerMicron]

proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns {scene} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
}

# Latency in ps at SS of every register clock pin, by pin name.
proc register_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [sta::get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  return $found
}

# Registers whose data comes from an input or goes to an output, named by
# their clock pins. The scan ports count too, because sign-off times their
# budgets in every mode, so the chains' first and last flops are port
# registers.
proc port_registers {latencies} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "test_mode"} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set names {}
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {[catch {get_full_name [get_cells -of_objects $pin]} inst]} {
      continue
    }
    if {[dict exists $latencies $inst/CLK]} {
      dict set names $inst/CLK 1
    }
  }
  # A register's path starts at its output pin, so it is found by its cell.
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if {[catch {get_full_name [get_cells -of_objects $pin]} inst]} {
      continue
    }
    if {[dict exists $latencies $inst/CLK]} {
      dict set names $inst/CLK 1
    }
  }
  return [dict keys $names]
}

set before [list [slack SS max] [tns SS] [slack SS min] [slack FF min]]
global_route -start_incremental
set start_cells [llength [$block getInsts]]
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}

# BLOCK CLOCKS
set block_lines {}
if {[llength $blackboxes]} {
  source flow/eco_blocks.tcl
}

# REPEATER STAGES
# A repeater stage belongs midway between the register that feeds it and
# the pin that it feeds. On P21 slice 0's issue stage stood beside the span
# calculator, 340 um from the slice's pins, and missed setup at them by
# 49 ps at sign-off with 576 ps to spare at its own inputs. A register
# whose output path has less than eco_stage_tight of setup, whose input
# has eco_stage_room more, and which feeds exactly one pin through buffers
# and inverters is moved to the midpoint of its source and that pin. The
# buffers and inverters on both wires are spread evenly along the new
# wires, since removing them stops the incremental router (GRT-0703), and
# its clock comes from a leaf buffer of its own beside it, on the net
# above the nearest ungated leaf.
set eco_stage_tight 300.0               ;# ps of setup on the register's output path
set eco_stage_room 150.0                ;# ps more setup on its input path
set eco_stage_distance 50.0             ;# um, the least move made
set eco_stage_leaf 14                   ;# registers on each new leaf buffer

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# The driver of a net behind buffers and inverters, and the cells passed.
proc wire_source {net} {
  set passed {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $driver $passed]
    }
    lappend passed [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The loads of a net beyond buffers and inverters, without scan inputs,
# and the cells passed. A port counts as a load.
proc wire_sinks {net} {
  set sinks {}
  set passed {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend passed $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $passed]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A clock net is ungated when no clock gate drives it or any net above it.
proc ungated_clock {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {![string match BUF* $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Clock buffers left without a load are removed, with their nets.
proc remove_empty_clock_buffers {} {
  global block clock_buffers
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

set stage_registers {}
set stage_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$inst findITerm D] getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set output_slack [get_property [sta::find_pin $name/[[$output getMTerm] getName]] slack_max]
  set input_slack [get_property [sta::find_pin $name/D] slack_max]
  if {$output_slack > $eco_stage_tight || $input_slack - $output_slack < $eco_stage_room} {
    continue
  }
  lassign [wire_source [[$inst findITerm D] getNet]] source source_cells
  lassign [wire_sinks [$output getNet]] sinks sink_cells
  if {$source eq "NULL" || [llength $sinks] != 1 || [lindex $sinks 0] eq "port"} {
    continue
  }
  lassign [iterm_xy $source] source_x source_y
  lassign [iterm_xy [lindex $sinks 0]] sink_x sink_y
  set x [expr {($source_x + $sink_x) / 2}]
  set y [expr {($source_y + $sink_y) / 2}]
  lassign [$inst getLocation] inst_x inst_y
  if {abs($x - $inst_x) + abs($y - $inst_y) < $eco_stage_distance * $dbu_um} {
    continue
  }
  dict set stage_registers [$inst getName] [list $inst $x $y]
  set count [llength $source_cells]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1)}]
    dict set stage_cells [[lindex $source_cells $index] getName] [list [lindex $source_cells $index] \
      [expr {$x + $share * ($source_x - $x)}] [expr {$y + $share * ($source_y - $y)}]]
  }
  set count [llength $sink_cells]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1)}]
    dict set stage_cells [[lindex $sink_cells $index] getName] [list [lindex $sink_cells $index] \
      [expr {$x + $share * ($sink_x - $x)}] [expr {$y + $share * ($sink_y - $y)}]]
  }
}
puts "repeater stages: [dict size $stage_registers] registers and [dict size $stage_cells] buffers and inverters move"

set stage_nets {}
foreach entry [concat [dict values $stage_registers] [dict values $stage_cells]] {
  lassign $entry inst x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set stage_nets [$net getName] 1
    }
  }
}

# Leaves of the ungated register tree, by net name, with their buffers.
set stage_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set upper [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $upper eq "NULL"} {
    continue
  }
  set upper_term [$upper getFirstOutput]
  if {$upper_term eq "NULL" || [[[$upper_term getInst] getMaster] getName] ni $clock_buffers || ![ungated_clock $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      dict set stage_leaves [$net getName] $inst
      break
    }
  }
}

set stage_clock_buffers 0
set order {}
dict for {name entry} $stage_registers {
  lappend order [list [lindex $entry 1] $name]
}
set names {}
foreach entry [lsort -real -index 0 $order] {
  lappend names [lindex $entry 1]
}
for {set first 0} {$first < [llength $names]} {incr first $eco_stage_leaf} {
  set group [lrange $names $first [expr {$first + $eco_stage_leaf - 1}]]
  set x 0.0
  set y 0.0
  foreach name $group {
    lassign [dict get $stage_registers $name] inst inst_x inst_y
    set x [expr {$x + $inst_x / [llength $group]}]
    set y [expr {$y + $inst_y / [llength $group]}]
  }
  set nearest ""
  set best 0
  dict for {leaf buffer} $stage_leaves {
    lassign [$buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set upper [[$nearest findITerm A] getNet]
  set pins {}
  foreach name $group {
    set iterm [[lindex [dict get $stage_registers $name] 0] findITerm CLK]
    $iterm disconnect
    $iterm connect $upper
    lappend pins $name/CLK
  }
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$upper getName] -load_pins $pins \
    -location [list [expr {$x / $dbu_um}] [expr {$y / $dbu_um}]] \
    -buffer_name clkstage_$stage_clock_buffers -net_name clknet_stage_$stage_clock_buffers
  incr stage_clock_buffers
}

remove_empty_clock_buffers

# The moved cells' nets keep the extracted wires of their old places, so
# they are estimated again from placement. They run side by side as buses
# of 40 to 110 um, and on P28 their extracted slew at SS was 1.5 to 2.1
# times the placement estimate (437 ps against 248 ps at _38000_/A). The
# extraction read 0.29 fF/um on the issue data wires, with the coupling to
# the bus beside them, against the estimate's 0.17 fF/um, and a scan-enable
# branch ran on M2 to M5 at twice its span. On P34 such a branch (a
# BUFx16f to 16 scan enables, 85 um away) read 6.0 kOhm to its far pins
# at sign-off against the estimate's 2.7 kOhm, and 439 ps of slew where
# the estimate with the capacitance alone raised read 195 ps. The stage's
# nets are therefore estimated with eco_stage_res times the signal wire's
# resistance and eco_stage_cap times its capacitance (397 ps on that
# branch) and repaired for slew on that estimate, with every other net
# held by a dont-touch, so that the nets that the repair makes on them get
# the same estimate and no other net does. The scan enable is free during
# this repair, since the slew repair passes over a constant net.
set eco_stage_res 2.2                   ;# 6.0 against 2.7 kOhm
set eco_stage_cap 1.7                   ;# 0.29 against 0.17 fF/um
set scene [sta::cmd_scene]
set signal_wire [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
proc set_signal_wire {res_factor cap_factor} {
  global signal_wire
  lassign $signal_wire resistance capacitance
  set_wire_rc -signal -resistance [sta::format_resistance [expr {$res_factor * $resistance * 1e-6}] 6] \
    -capacitance [sta::format_capacitance [expr {$cap_factor * $capacitance * 1e-6}] 6]
}

# The slew margin covers the difference to sign-off's own extraction,
# which read 34 pins over the limit where this session's SPEF read one.
set eco_slew_margin 20                  ;# percent of the Liberty limit
set stage_repair_cells 0
if {[dict size $stage_nets]} {
  set_signal_wire $eco_stage_res $eco_stage_cap
  dict for {name value} $stage_nets {
    if {[$block findNet $name] ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $stage_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set stage_start [llength [$block getInsts]]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  set stage_repair_cells [expr {[llength [$block getInsts]] - $stage_start}]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set_signal_wire 1.0 1.0
}

# BLOCK INPUT DRIVE
# A block's timing view takes each input pin as driven by a BUFx4 beside
# it, and it has no slew limit, so this level never sees the slow edge that
# a long wire gives the block's first cells. Slice 0's issue pins reached
# 614 ps at SS, where the slice's own sign-off saw 15 to 42 ps, and its
# first buffer then took 117 ps against the 35 ps in the view. Every block
# input over eco_block_slew, just above the slice's own worst, gets that
# BUFx4 at its pin. The decoder pins, driven by the port buffers below
# them, stay under it (at most 45 ps on P21).
#
# The setup repair below removes no buffer at such a level, since it
# cannot see what these are for and would take them out again. A
# dont-touch would also stop the slew repair from buffering the long net
# in front of them (RSZ-3006).
set eco_block_slew 45.0                 ;# ps at SS
set block_drive_cell BUFx4_ASAP7_75t_R  ;# the driver that the block's views were written with
set block_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blackboxes} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[get_property [sta::find_pin $name] slew_max] <= $eco_block_slew} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $block_drive_cell -net [$net getName] -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu_um}] [expr {double($y) / $dbu_um}]] \
      -buffer_name blockin_[llength $block_drivers]]
    lappend block_drivers $buffer
  }
}

# PORT REGISTER CLOCKS
# Registers on port paths must stand near the mean clock arrival. Early
# ones are split off their leaf net onto a buffer of their own, one more
# buffer a round, until they lie within eco_port_skew of the mean. The
# buffer is the tree's own, since a BUFx4f driving a group of port
# registers gave 64.7 ps of clock-pin slew at TT against the kit's 60 ps.
set eco_port_skew 20.0                  ;# ps, half the sign-off bound of 5% of the period
set eco_clock_buffer [lindex $clock_buffers 0]
set latencies [register_latencies]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set port_pins [port_registers $latencies]

# The tree builder balances the branches behind clock gates with delay
# buffers above the gates, and on P26 one of them (delaybuf_2_clk, above
# three gates of the span calculator) left the 48 command port registers
# about 47 ps after the mean (cmd_data[29] at 765.3 ps against 717.3 ps,
# over sign-off's 41.7 ps). A buffer whose net drives only clock gates is
# taken out when the port registers behind it lie on average more than
# eco_branch_late after the mean and none of them less than
# eco_branch_floor after it, so that none turns early by more than
# eco_port_skew.
set eco_branch_late 30.0                ;# ps after the mean, port registers' average
set eco_branch_floor 5.0                ;# ps after the mean, earliest port register

# Register clock pins below a net, through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend sinks [sta::get_full_name [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  return $sinks
}

set port_set {}
foreach name $port_pins {
  dict set port_set $name 1
}
set branch_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set feed [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $feed eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set gates 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    } else {
      incr others
    }
  }
  if {!$gates || $others} {
    continue
  }
  set offsets {}
  foreach name [clock_sinks $net] {
    if {[dict exists $port_set $name]} {
      lappend offsets [expr {[dict get $latencies $name] - $mean}]
    }
  }
  if {![llength $offsets] || [tcl::mathop::+ {*}$offsets] / [llength $offsets] <= $eco_branch_late
      || [tcl::mathfunc::min {*}$offsets] < $eco_branch_floor} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  lappend branch_buffers [$inst getName]
}
remove_empty_clock_buffers
if {[llength $branch_buffers]} {
  puts "late gated branches: [join $branch_buffers {, }] taken out"
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
}

# A late one moves a level up the tree: its clock pin goes onto the net in
# front of its leaf buffer, one buffer earlier. The leaf must be a tree
# buffer, so that no register leaves its clock gate, and any register that
# the move makes early is delayed again below.
#
# On P24 registers moved onto the net of a repair buffer (wire7607, a
# BUFx12f) and 30 onto one clock gate's root net, which then had 53 pins,
# and 16 of them reached 67.2 ps of clock slew at TT against the kit's
# 60 ps. The net in front must therefore be driven by a tree buffer, and
# it takes at most eco_upper_moves registers. The stage still times a
# moved pin on its new net's old extracted wire, so it reads the moved
# registers early (29.2 ps at worst on P24, 42.8 ps at sign-off).
#
# On P29 the host queue's upper net (clknet_4_2_0_core_clk_regs) took
# eight registers beside its 12 leaf buffers and carried 27.7 fF at 41.1 ps
# of slew at SS on sign-off's extraction, so a tree buffer's net takes 16.
set eco_port_late 30.0                  ;# ps after the mean, against sign-off's 41.7
set eco_upper_moves 16
set late_pins {}
foreach name $port_pins {
  if {[dict get $latencies $name] > $mean + $eco_port_late} {
    dict set late_pins $name 1
  }
}

# Registers that launch setup paths with less than eco_launch_slack and
# are clocked more than eco_launch_late after the mean take the same move
# when their own input has eco_launch_room to spare. On P26 the merge's
# write pointer and host queue registers, about 80 ps after the mean,
# launched 38 of the 46 failing paths, into write-data and host registers
# that hang early behind clock gates.
#
# The bound lies above zero because the reroute shifts the paths. On P28
# the host queue's macro select (u_merge.u_host.queue_macro_q[0]) launched
# no failing path in this session, 44 ps after the mean, and at sign-off it
# was 93 ps after the host data registers and launched the worst path
# (-16.5 ps), with 257 ps to spare at its own input.
#
# A register's launched slack is the slack at its output pin, so every
# launch register of a tight path is found. On P29 the search went by the
# worst path of each endpoint, which the host queue's read pointer held,
# and the macro select (-27.1 ps in that session) was never listed.
#
# The slice keeps a bound of zero. At 30 ps two of its ingress registers
# move up, and the clock delay buffers below then stop the slice's ECO
# with EST-0104 (inconsistent parasitics state), which the top does not
# meet. At zero none moves, as on the signed-off slice.
set eco_launch_slack [dict get {prx_slice 0.0 prx_top 30.0} $level]
set eco_launch_late 20.0                ;# ps after the mean
set eco_launch_room 80.0                ;# ps of setup at the register's input
set launch_slacks {}
foreach name [dict keys $latencies] {
  if {[dict exists $late_pins $name] || [dict get $latencies $name] <= $mean + $eco_launch_late} {
    continue
  }
  set inst [sta::sta_to_db_inst [[sta::find_pin $name] instance]]
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  if {$output eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set inst_name [$inst getName]
  set launched [get_property [sta::find_pin $inst_name/[[$output getMTerm] getName]] slack_max]
  if {$launched >= $eco_launch_slack || [get_property [sta::find_pin $inst_name/D] slack_max] < $eco_launch_room} {
    continue
  }
  dict set launch_slacks $name $launched
}
set launch_moves [dict size $launch_slacks]

# Late port registers move first, the latest first, since each upper net
# takes only a few, and the launch registers follow with the tightest
# launched path first. On P29 eight registers filled the host queue's
# upper net (clknet_4_2_0_core_clk_regs) by their clock arrival alone,
# and the write pointer (u_merge.write_pointer_q[2]) that launched the
# worst write-data paths found it full.
set late_order {}
foreach name [dict keys $late_pins] {
  lappend late_order [list [expr {-[dict get $latencies $name]}] $name]
}
set late_order [lsort -real -index 0 $late_order]
set launch_order {}
dict for {name launched} $launch_slacks {
  lappend launch_order [list $launched $name]
}
set moved_up 0
set upper_moves {}
foreach entry [concat $late_order [lsort -real -index 0 $launch_order]] {
  set name [lindex $entry 1]
  set iterm [[sta::sta_to_db_inst [[sta::find_pin $name] instance]] findITerm CLK]
  set leaf_term [[$iterm getNet] getFirstOutput]
  if {$leaf_term eq "NULL" || [[[$leaf_term getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  set upper [[[$leaf_term getInst] findITerm A] getNet]
  set upper_term [$upper getFirstOutput]
  if {$upper_term eq "NULL" || [[[$upper_term getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  if {[dict exists $upper_moves [$upper getName]] && [dict get $upper_moves [$upper getName]] >= $eco_upper_moves} {
    continue
  }
  dict incr upper_moves [$upper getName]
  $iterm disconnect
  $iterm connect $upper
  incr moved_up
}
if {$moved_up} {
  remove_empty_clock_buffers
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
}

set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set groups {}
  foreach name $port_pins {
    if {[dict get $latencies $name] >= $mean - $eco_port_skew} {
      continue
    }
    set iterm [[sta::sta_to_db_inst [[sta::find_pin $name] instance]] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $name
  }
  if {![dict size $groups]} {
    break
  }
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach name $pins {
      lassign [[sta::sta_to_db_inst [[sta::find_pin $name] instance]] getLocation] inst_x inst_y
      set x [expr {$x + double($inst_x) / $dbu_um / [llength $pins]}]
      set y [expr {$y + double($inst_y) / $dbu_um / [llength $pins]}]
    }
    insert_buffer -buffer_cell $eco_clock_buffer -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name clkeco_$delay_count -net_name clknet_eco_$delay_count
    incr delay_count
  }
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
}
set port_early 0
set port_late 0
set port_worst 0.0
foreach name $port_pins {
  set offset [expr {[dict get $latencies $name] - $mean}]
  set port_worst [expr {max($port_worst, abs($offset))}]
  if {$offset < -$eco_port_skew} {
    incr port_early
  } elseif {$offset > $eco_port_skew} {
    incr port_late
  }
}

# CLOCK PIN SLEW
# A leaf net of the tree that runs far gives its last registers a slow
# edge. The kit allows 60 ps at TT, and a slew set by the wire is nearly
# the same at SS (69.1 ps at SS against 65.0 ps at TT on the slice's worst
# pin), so any register clock pin over eco_clock_slew at SS is split off
# onto a buffer at the centroid of the slow pins of its net.
set eco_clock_slew 55.0                 ;# ps at SS
set slow_groups {}
foreach name [dict keys [register_latencies]] {
  if {[get_property [sta::find_pin $name] slew_max] > $eco_clock_slew} {
    set iterm [[sta::sta_to_db_inst [[sta::find_pin $name] instance]] findITerm CLK]
    dict lappend slow_groups [[$iterm getNet] getName] $name
  }
}
set slow_pins 0
dict for {net pins} $slow_groups {
  set x 0.0
  set y 0.0
  foreach name $pins {
    lassign [[sta::sta_to_db_inst [[sta::find_pin $name] instance]] getLocation] inst_x inst_y
    set x [expr {$x + double($inst_x) / $dbu_um / [llength $pins]}]
    set y [expr {$y + double($inst_y) / $dbu_um / [llength $pins]}]
  }
  insert_buffer -buffer_cell $eco_clock_buffer -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name clkslew_$slow_pins -net_name clknet_slew_$slow_pins
  incr slow_pins [llength $pins]
}
set clock_cells [expr {[llength [$block getInsts]] - $start_cells - [llength $block_drivers] - $stage_repair_cells}]

# REPAIR
# Slew and capacitance first, then setup at SS, then hold at SS and FF with
# scan_en free and held to its shift budget's minimum, so that the enable's
# own paths are repaired too, then slew again.
repair_design -slew_margin $eco_slew_margin
set design_cells [expr {[llength [$block getInsts]] - $start_cells - [llength $block_drivers] - $stage_repair_cells - $clock_cells}]

# WIRE SLEW
# The repair builds its buffers on placement estimates, so a net whose
# route runs long on the lower layers can keep a slow edge at its far
# loads. On P38 a BUFx10 select driver (place5738) gave 23 of its 56 loads
# 322 to 340 ps at SS, 20 um west of it, against the Liberty limit of
# 320 ps, with 34.7 ps at its own output, and the routed SPEF already read
# 312.7 ps there before this session's repair. A load that the SPEF reads
# over the repair's target, on a net whose driver has under half of that
# slew, is split off onto a buffer at the centroid of the slow loads in
# each eco_wire_bin square.
#
# Only the top splits its loads. The slice meets slew at its own sign-off,
# and on its clean build four such buffers left a register's data pin
# beside them without an access point in the incremental route
# (DRT-1231 at rd_bank_data[275]/D), which the top, taking up every
# route, does not meet.
set eco_wire_split [dict get {prx_slice 0 prx_top 1} $level]
set eco_wire_limit 320.0                ;# ps, the cells' max_transition
set eco_wire_bin 10.0                   ;# um
set eco_wire_buffer BUFx6f_ASAP7_75t_R
set wire_target [expr {$eco_wire_limit * (1.0 - $eco_slew_margin / 100.0)}]
set wire_nets {}
if {$eco_wire_split} {
  set wire_nets [$block getNets]
}
set wire_groups {}
foreach net $wire_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master getName] in $clock_buffers || [string match ICG* [$driver_master getName]] || [$driver_master isBlock]} {
    continue
  }
  set driver_slew [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max]
  if {$driver_slew > $wire_target / 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] in $blackboxes} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[get_property [sta::find_pin $name] slew_max] <= $wire_target} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    set bin [expr {int($x / ($eco_wire_bin * $dbu_um))}],[expr {int($y / ($eco_wire_bin * $dbu_um))}]
    dict lappend wire_groups [list [$net getName] $bin] [list $name $x $y]
  }
}
set wire_loads 0
set wire_buffers 0
dict for {key loads} $wire_groups {
  set x 0.0
  set y 0.0
  set pins {}
  foreach load $loads {
    lassign $load name pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu_um / [llength $loads]}]
    set y [expr {$y + double($pin_y) / $dbu_um / [llength $loads]}]
    lappend pins $name
  }
  insert_buffer -buffer_cell $eco_wire_buffer -net [lindex $key 0] -load_pins $pins -location [list $x $y] \
    -buffer_name wireslew_$wire_buffers -net_name net_wireslew_$wire_buffers
  incr wire_buffers
  incr wire_loads [llength $pins]
}
puts "wire slew: $wire_loads loads over [format %.0f $wire_target] ps split off onto $wire_buffers buffers"

# The top takes up every route after its repairs, which moved its worst
# setup by 12 ps and its worst hold at FF by 6 to 12 ps against this
# session's figures, so it repairs to margins beyond that.
set eco_setup_margin [dict get {prx_slice 0 prx_top 15} $level]
set eco_hold_margin [expr {$hold_margin + [dict get {prx_slice 0 prx_top 5} $level]}]
set setup_options {}
if {[llength $block_drivers]} {
  lappend setup_options -skip_buffer_removal
}

# A block's timing view derates neither its own clock tree nor its first
# cells, so flat timing on P23 read the paths into the slices 16.6 ps worse
# in setup (slice 0's issue pins) and 17.2 to 20.3 ps worse in hold at FF
# (the decoder pins) than this level did. On P28 the gap at dec1_valid was
# 20.9 ps at FF (-1.3 ps flat against +19.6 ps here). Checks at the blocks'
# clock pins take eco_block_margin more uncertainty while the repairs run.
# A pin's uncertainty replaces the clock's, so the constraints' own figures
# are repeated here.
set eco_block_margin {setup 20.0 hold 30.0}
set clock_uncertainty {setup 25.0 hold 8.0}
set block_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blackboxes} {
    lappend block_clock_pins [$inst getName]/clk
  }
}
if {[llength $block_clock_pins]} {
  dict for {side value} $clock_uncertainty {
    set_clock_uncertainty -$side [expr {$value + [dict get $eco_block_margin $side]}] [get_pins $block_clock_pins]
  }
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$setup_options
set setup_cells [expr {[llength [$block getInsts]] - $start_cells - [llength $block_drivers] - $stage_repair_cells - $clock_cells - $design_cells - $wire_buffers}]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# Flat timing on P19 and P29 read dec_valid into the skid buffer's write
# flag (u_ingress.skid_write_q) at -0.8 ps at FF and -2.8 ps in shift,
# where the slice's own analysis reads +21.5 ps. The flat path times the
# top's tree in front of the slice's pin late for the flag and early for
# the input's reference, 33 ps apart at FF. The flag hangs on the ungated
# tree, and its setup from the pin has 198 ps to spare, so the slice
# repairs dec_valid's hold with its input eco_valid_hold earlier. Its
# setup-critical load, the skid buffer's clock gates, keeps 157 ps of hold.
set eco_valid_hold [dict get {prx_slice 25.0 prx_top 0.0} $level]
set valid_reference [at_mean_arrival clk]
if {$eco_valid_hold > 0} {
  set_input_delay {*}$valid_reference -min [expr {-$eco_valid_hold}] [get_ports dec_valid]
}
repair_timing -hold -hold_margin $eco_hold_margin
if {$eco_valid_hold > 0} {
  set_input_delay {*}$valid_reference -min 0 [get_ports dec_valid]
}
if {[llength $block_clock_pins]} {
  unset_clock_uncertainty -setup -hold [get_pins $block_clock_pins]
}
set hold_cells [expr {[llength [$block getInsts]] - $start_cells - [llength $block_drivers] - $stage_repair_cells - $clock_cells - $design_cells - $wire_buffers - $setup_cells}]

# Hold buffers on wide nets such as scan_en can slow their other loads
# past the slew limit, so slew is repaired once more.
repair_design -slew_margin $eco_slew_margin
set design_cells [expr {[llength [$block getInsts]] - $start_cells - [llength $block_drivers] - $stage_repair_cells - $clock_cells - $wire_buffers - $setup_cells - $hold_cells}]
set shift_hold [list [slack SS min] [slack FF min]]
set_case_analysis 0 [get_ports scan_en]

# PLACEMENT
# Only new and resized cells move, so the routes of every other net stay.
# They keep one site clear on each side, which leaves the pins of the
# cells beside them reachable.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [dict get $start_insts $name] ne [[$inst getMaster] getName]
      || [dict exists $stage_registers $name] || [dict exists $stage_cells $name]} {
    dict set moved $name $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [lmap name [dict keys $moved] {sta::find_instance $name}] -left 1 -right 1
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Every net of a new or resized cell loses its wires and is routed again,
# and so does every net of a cell beside one. The router otherwise keeps
# the old access points of those pins, finds them blocked and stops
# (DRT-1231).
set near_distance [expr {round(1.0 * $dbu_um)}]
set bin_size [expr {round(10.0 * $dbu_um)}]
set bins {}
dict for {name inst} $moved {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $near_distance) / $bin_size}]} {$bx <= ([$box xMax] + $near_distance) / $bin_size} {incr bx} {
    for {set by [expr {([$box yMin] - $near_distance) / $bin_size}]} {$by <= ([$box yMax] + $near_distance) / $bin_size} {incr by} {
      dict lappend bins $bx,$by [list [expr {[$box xMin] - $near_distance}] [expr {[$box yMin] - $near_distance}] \
        [expr {[$box xMax] + $near_distance}] [expr {[$box yMax] + $near_distance}]]
    }
  }
}
set touched [dict values $moved]
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near_found 0
  foreach bx [lsort -unique [list [expr {[$box xMin] / $bin_size}] [expr {[$box xMax] / $bin_size}]]] {
    foreach by [lsort -unique [list [expr {[$box yMin] / $bin_size}] [expr {[$box yMax] / $bin_size}]]] {
      if {$near_found || ![dict exists $bins $bx,$by]} {
        continue
      }
      foreach near [dict get $bins $bx,$by] {
        lassign $near lx ly ux uy
        if {[$box xMin] <= $ux && [$box xMax] >= $lx && [$box yMin] <= $uy && [$box yMax] >= $ly} {
          set near_found 1
          break
        }
      }
    }
  }
  if {$near_found} {
    lappend touched $inst
  }
}
set dirty {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}

# The top takes up every route. Its incremental route stopped in a late
# pass on a pin of a net that had kept its old wires (DRT-1231), and the
# top's own detailed route, with every net new, met no such pin and took
# no longer.
if {$level eq "prx_top"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/eco_drc_markers.rpt -verbose 1

# REPORT
set file [open $build/reports/eco.txt w]
puts $file "func constraints; before: routed SPEF, after: ECO estimates"
puts $file [format "%-28s %10.1f %10.1f" "setup wns SS (ps)" [lindex $before 0] [slack SS max]]
puts $file [format "%-28s %10.1f %10.1f" "setup tns SS (ps)" [lindex $before 1] [tns SS]]
puts $file [format "%-28s %10.1f %10.1f" "hold wns SS (ps)" [lindex $before 2] [slack SS min]]
puts $file [format "%-28s %10.1f %10.1f" "hold wns FF (ps)" [lindex $before 3] [slack FF min]]
puts $file [format "%-28s %10s %10.1f" "hold wns SS, scan free (ps)" "" [lindex $shift_hold 0]]
puts $file [format "%-28s %10s %10.1f" "hold wns FF, scan free (ps)" "" [lindex $shift_hold 1]]
puts $file [format "port registers               %d, worst %.1f ps from the mean %.1f ps (SS)" [llength $port_pins] $port_worst $mean]
puts $file [format "port registers off by more than %.0f ps: %d early, %d late" $eco_port_skew $port_early $port_late]
puts $file [format "registers moved up            %d (port registers over %.0f ps late, %d launch registers over %.0f ps late)" $moved_up $eco_port_late $launch_moves $eco_launch_late]
puts $file [format "late gated branches          %d delay buffers taken out" [llength $branch_buffers]]
puts $file [format "repeater stage registers     %d moved, with %d buffers and inverters, %d leaf buffers" [dict size $stage_registers] [dict size $stage_cells] $stage_clock_buffers]
puts $file [format "repeater stage slew cells    %d (wires at %.1f times the signal resistance, %.1f times its capacitance)" $stage_repair_cells $eco_stage_res $eco_stage_cap]
puts $file [format "block input drivers          %d (pins over %.0f ps at SS)" [llength $block_drivers] $eco_block_slew]
puts $file [format "clock delay cells            %d" $clock_cells]
puts $file [format "clock pins over %.0f ps (SS)  %d, split off onto %d buffers" $eco_clock_slew $slow_pins [dict size $slow_groups]]
puts $file [format "slew and capacitance cells   %d" $design_cells]
puts $file [format "wire slew buffers            %d, for %d loads over %.0f ps on the routed SPEF (SS)" $wire_buffers $wire_loads $wire_target]
puts $file [format "setup cells                  %d" $setup_cells]
puts $file [format "hold cells                   %d" $hold_cells]
puts $file [format "rerouted nets                %d" [dict size $dirty]]
foreach line $block_lines {
  puts $file "block clock                  $line"
}
close $file
puts [exec cat $build/reports/eco.txt]

write_db $build/5_3_eco.odb
