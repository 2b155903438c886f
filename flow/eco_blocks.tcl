# A hardened block's registers must share the mean arrival of the level's
# own registers, taken as the block's pin arrival plus its insertion delay
# (the timing view's clock tree path, midway between min and max). The
# tree was balanced on placement estimates, and the routed wires move the
# long branches late. The extracted offsets set how many delay buffers go
# at the root of the register tree and on each early block's branch. The
# new nets have no extracted wires in this session, so each buffer counts
# as clock_delay_step and the counts are chosen once, for the smallest
# worst offset.
proc clock_tree_path {lib kind} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[^\"\]+)\"" $text -> value]} {
    utl::error FLW 51 "$lib has no $kind clock tree path"
  }
  return $value
}

proc block_offset {pin corner mean} {
  set inst [$pin getInst]
  set lib $::env(BLOCK_DIR)/[[$inst getMaster] getName]_$corner.lib
  set early [clock_tree_path $lib min]
  set late [clock_tree_path $lib max]
  set insertion [expr {$early > 0 ? ($early + $late) / 2 : $late}]
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$inst getName]/[[$pin getMTerm] getName]] vertices] 0]
  set arrival [sta::time_sta_ui [dict get [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] $corner]]
  return [expr {$arrival + $insertion - $mean}]
}

set block_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blackboxes} {
    lappend block_pins [$inst findITerm clk]
  }
}
set register_mean [mean_clock_arrival clk SS]
set offsets {}
foreach pin $block_pins {
  dict set offsets [[$pin getInst] getName] [block_offset $pin SS $register_mean]
}
set register_delays 0
set best_worst 1e9
for {set count 0} {$count <= $max_clock_delays} {incr count} {
  set worst 0.0
  dict for {name offset} $offsets {
    set left [expr {$offset - $count * $clock_delay_step}]
    set extra [expr {$left < 0 ? round(-$left / $clock_delay_step) : 0}]
    set worst [expr {max($worst, abs($left + $extra * $clock_delay_step))}]
  }
  if {$worst < $best_worst - 1.0} {
    set best_worst $worst
    set register_delays $count
  }
}

# The register tree hangs on the root net beside the blocks' branches,
# which are found by walking up from each block's clock pin through
# buffers that drive nothing else.
set branch_inputs {}
foreach pin $block_pins {
  set net [$pin getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set upper [$input getNet]
    set upper_loads 0
    foreach iterm [$upper getITerms] {
      if {[$iterm isInputSignal]} {
        incr upper_loads
      }
    }
    if {$upper_loads > 1} {
      break
    }
    set net $upper
  }
  set root_net $upper
  lappend branch_inputs $input
}
set register_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $branch_inputs} {
    lappend register_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set first_load $iterm
  }
}
lassign [[[$root_net getFirstOutput] getInst] getLocation] root_x root_y
set root_location [list [expr {double($root_x) / $dbu_um}] [expr {double($root_y) / $dbu_um}]]

# insert_buffer appends a number to the names that it is given, so each
# buffer of the chain finds its net from the loads.
for {set count 0} {$count < $register_delays} {incr count} {
  set register_net [[$first_load getNet] getName]
  insert_buffer -buffer_cell $clock_root_buffer -net $register_net -load_pins $register_loads \
    -location $root_location -buffer_name clkdly_registers_eco_$count -net_name clknet_registers_eco_$count
}
foreach pin $block_pins {
  set name [[$pin getInst] getName]
  set left [expr {[dict get $offsets $name] - $register_delays * $clock_delay_step}]
  set extra [expr {$left < 0 ? round(-$left / $clock_delay_step) : 0}]
  set box [$pin getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_um}]]
  set prefix [string map {. _} $name]
  for {set count 0} {$count < $extra} {incr count} {
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [list $name/clk] \
      -location $location -buffer_name clkdly_${prefix}_eco_$count -net_name clknet_${prefix}_eco_$count
  }
  lappend block_lines [format "%-10s %6.1f ps from the registers' mean (SS, extracted), %d branch delays, expected %6.1f ps" \
    $name [dict get $offsets $name] $extra [expr {$left + $extra * $clock_delay_step}]]
}
lappend block_lines [format "register tree root delays    %d (registers' mean %.1f ps at SS, extracted)" $register_delays $register_mean]
