# SESSION
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/${level}_settings.tcl
set_thread_count 4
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

read_db $build/5_3_eco.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns {scene} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
}

# EXTRACTION
# The ECO's repairs run on placement estimates for every net that they
# make or change. P31's ECO ended with every path met on them (+0.1 ps),
# and its routed wires read -34.9 ps at the host data registers, behind a
# select net of 123 loads that the ECO had made. On P29 the wire delay
# from that net's driver to one load was 46.0 ps extracted against 6.6 ps
# estimated. This stage times the routed ECO database on its own
# extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner SS $build/5_3_eco.spef
read_spef -corner FF $build/5_3_eco.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set before [list [slack SS max] [tns SS] [slack SS min] [slack FF min]]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP
# Threshold voltage swaps only. A swapped cell keeps its footprint and its
# pins, so every wire and the extraction stay valid, and nothing is placed
# or routed again. The global router still marks the swapped cells' nets,
# and it stops the session (signal 11 in addDirtyNet) unless it holds the
# routes, so it is started incrementally, and never ended.
global_route -start_incremental
set timing_setup_margin 5.0             ;# ps at SS

# A clock gate sits at the root of its registers' branch, so its clock
# arrives early and its enable has less of the cycle than a register's
# input. On P31 the host payload's gate, enabled from host_tready, missed
# by 1.2 ps after the data swaps below. A gate whose enable misses setup
# gets the buffers that feed it in their RVT flavor, which delays the gate
# and its branch together. A feed buffer may drive other clock gates too,
# since P37's sign-off missed by 2.2 ps at four of the payload's lane
# gates, whose leaf buffer drives the four of them. An SLVT gate cell would move the
# branch early instead, and on P31 that took 4.2 ps of hold from the scan
# input behind host_tdata[47].
#
# The branch's registers must stay near the mean arrival, since port
# registers behind a gate count in sign-off's port skew. On P34 the delay
# put the host data registers 53.0 ps after the mean, against 41.7 ps, so
# a gate's swaps are taken back when any register behind it ends more than
# timing_branch_late after the mean.
set timing_branch_late 30.0             ;# ps at SS, against sign-off's 41.7

proc register_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [sta::get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  return $found
}

# Register clock pins below a clock net, through buffers and clock gates.
proc branch_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$load findITerm GCLK] getNet]
      } else {
        lappend pins [$load getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# A net with one load, or with clock gates alone as loads.
proc gate_feed {net} {
  if {[$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set loads 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr gates
      }
    }
  }
  return [expr {$loads == 1 || $gates == $loads}]
}

set feed_swaps 0
set feed_undone 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[get_property [sta::find_pin [$inst getName]/ENA] slack_max] >= $timing_setup_margin} {
    continue
  }
  set gate_swaps {}
  set net [[$inst findITerm CLK] getNet]
  while {[gate_feed $net]} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    if {![string match *_R $master]} {
      replace_cell [$driver getName] [regsub {_(L|SL)$} $master _R]
      lappend gate_swaps [$driver getName] $master
    }
    set top $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $gate_swaps]} {
    continue
  }
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set latest 0.0
  foreach pin [branch_sinks [[$top findITerm Y] getNet]] {
    if {[dict exists $latencies $pin]} {
      set latest [expr {max($latest, [dict get $latencies $pin])}]
    }
  }
  if {$latest > $mean + $timing_branch_late} {
    foreach {name master} $gate_swaps {
      replace_cell $name $master
    }
    incr feed_undone
  } else {
    incr feed_swaps [expr {[llength $gate_swaps] / 2}]
  }
}

# The port budgets refer to the register nearest the mean arrival, which
# can sit behind such a gate, so the constraints are read again with the
# gates' new delays.
if {$feed_swaps} {
  read_sdc constraints/$level.func.sdc
}
repair_timing -setup -sequence vt_swap -setup_margin $timing_setup_margin -repair_tns 100

# HOLD
# The ECO repairs hold on placement estimates too. On P36 the extracted
# route left one merge macro write-data pin 8.7 ps short at FF, launched
# from a register on an early gated branch. An endpoint under
# timing_hold_margin at FF gets its launch register's clock later: the
# buffers between that register and its clock gate go to RVT one at a
# time, nearest first, up to a buffer with timing_hold_sinks registers
# below it. Where that is not enough, a buffer that clocks the endpoint
# alone goes to SLVT. A swap is taken back where it brings setup under
# timing_setup_margin, another endpoint under the hold margin at SS or
# FF, or a register below it more than timing_branch_late after the mean.
set timing_hold_margin 3.0              ;# ps at FF
set timing_hold_sinks 300

proc hold_endpoints {margin} {
  set found {}
  foreach scene {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      dict set found $scene [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
  }
  return $found
}

proc try_hold_swap {driver master endpoint} {
  global timing_hold_margin timing_setup_margin timing_branch_late
  set old_master [[$driver getMaster] getName]
  set before [hold_endpoints $timing_hold_margin]
  set setup_before [slack SS max]
  set slack_before [get_property [get_pins $endpoint] slack_min]
  replace_cell [$driver getName] $master
  set accepted [expr {[get_property [get_pins $endpoint] slack_min] > $slack_before
    && [slack SS max] >= min($setup_before, $timing_setup_margin)}]
  dict for {scene pins} [hold_endpoints $timing_hold_margin] {
    dict for {pin value} $pins {
      if {$pin ne $endpoint && (![dict exists $before $scene $pin] || $value < [dict get $before $scene $pin])} {
        set accepted 0
      }
    }
  }
  if {$accepted} {
    set latencies [register_latencies]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    foreach pin [branch_sinks [[$driver findITerm Y] getNet]] {
      if {[dict exists $latencies $pin] && [dict get $latencies $pin] > $mean + $timing_branch_late} {
        set accepted 0
      }
    }
  }
  if {!$accepted} {
    replace_cell [$driver getName] $old_master
  }
  return $accepted
}

set hold_swaps 0
set hold_undone 0

# A register's or macro's clock pin, or NULL for a block or a port.
proc clock_iterm {pin} {
  global blackboxes
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    return NULL
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getName] in $blackboxes} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $timing_hold_margin -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set launch [clock_iterm [get_property $path_end startpoint]]
  set capture [clock_iterm [get_property $path_end endpoint]]
  if {$launch eq "NULL" || $capture eq "NULL"} {
    continue
  }

  # Launch clock later
  set net [$launch getNet]
  while {[get_property [get_pins $endpoint] slack_min] < $timing_hold_margin && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || [llength [branch_sinks [[$driver findITerm Y] getNet]]] > $timing_hold_sinks} {
      break
    }
    if {![string match *_R $master]} {
      if {![try_hold_swap $driver [regsub {_(L|SL)$} $master _R] $endpoint]} {
        incr hold_undone
        break
      }
      incr hold_swaps
    }
    set net [[$driver findITerm A] getNet]
  }

  # Capture clock earlier
  set net [$capture getNet]
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[get_property [get_pins $endpoint] slack_min] < $timing_hold_margin && [llength [$net getITerms]] == 2
      && [string match BUF* $master] && ![string match *_SL $master]} {
    if {[try_hold_swap $driver [regsub {_(L|R)$} $master _SL] $endpoint]} {
      incr hold_swaps
    } else {
      incr hold_undone
    }
  }
}

set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    dict set swaps [$inst getName] $master
  }
}
unset_case_analysis [get_ports scan_en]
set shift_hold [list [slack SS min] [slack FF min]]
set_case_analysis 0 [get_ports scan_en]

# REPORT
set after [list [slack SS max] [tns SS] [slack SS min] [slack FF min]]
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set file [open $build/reports/eco_timing.txt w]
puts $file "func constraints, extracted parasitics of the ECO's route"
puts $file [format "%-28s %10s %10s" "" before after]
puts $file [format "%-28s %10.1f %10.1f" "setup wns SS (ps)" [lindex $before 0] [lindex $after 0]]
puts $file [format "%-28s %10.1f %10.1f" "setup tns SS (ps)" [lindex $before 1] [lindex $after 1]]
puts $file [format "%-28s %10.1f %10.1f" "hold wns SS (ps)" [lindex $before 2] [lindex $after 2]]
puts $file [format "%-28s %10.1f %10.1f" "hold wns FF (ps)" [lindex $before 3] [lindex $after 3]]
puts $file [format "%-28s %10s %10.1f" "hold wns SS, scan free (ps)" "" [lindex $shift_hold 0]]
puts $file [format "%-28s %10s %10.1f" "hold wns FF, scan free (ps)" "" [lindex $shift_hold 1]]
puts $file [format "threshold voltage swaps      %d cells, %d of them clock gate feeds" [dict size $swaps] $feed_swaps]
puts $file [format "clock gates left as they were %d, since their registers would end over %.0f ps late" $feed_undone $timing_branch_late]
puts $file [format "hold swaps                   %d clock buffers, %d taken back" $hold_swaps $hold_undone]
puts $file [format "SLVT cells                   %d of %d instances" $slvt [llength [$block getInsts]]]
puts $file [format "max slew violations          %d" [sta::max_slew_violation_count]]
close $file
puts [exec cat $build/reports/eco_timing.txt]
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 >> $build/reports/eco_timing.txt
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 >> $build/reports/eco_timing.txt
report_check_types -max_slew -violators >> $build/reports/eco_timing.txt

# OUTPUT
# The resizer's swaps take the wires of the swapped cells' nets with them
# (25 open nets on P31), so this session's database is not written. The
# same masters go into a fresh copy of the ECO database, whose wires stay.
set copy [odb::dbDatabase_create]
odb::read_db $copy $build/5_3_eco.odb
set copy_block [[$copy getChip] getBlock]
dict for {name master} $swaps {
  if {![[$copy_block findInst $name] swapMaster [$copy findMaster $master]]} {
    utl::error FLW 61 "$name does not take $master"
  }
}
set open_nets {}
foreach net [$copy_block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  utl::error FLW 62 "[llength $open_nets] nets lost their wires, such as [lrange $open_nets 0 4]"
}
odb::write_db $copy $build/5_4_eco_timing.odb
