source flow/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set failures {}

# A case under tests/cases edits the databases or the settings here.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# TARGETS
# These are the specification's, so the flow settings are held to them too.
set targets [dict create \
  prx_slice {aspect 1.3 layer M6 utilization 0.53 chains 8 first_chain 0} \
  prx_top {aspect 3.0 layer M7 chains 8 first_chain 32}]
set target [dict get $targets $level]
set keepout_side 30.0
set chain_limit 1000
set slice_channel_limit 12.0

proc fail {message} {
  global failures
  lappend failures $message
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# DIE AND CORE
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > [dict get $target aspect]} {
  fail [format "aspect %.3f is over %.1f" $aspect [dict get $target aspect]]
}

if {[dict exists $target utilization]} {
  set area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  lassign [box_um [$floorplan_block getCoreArea]] lx ly ux uy
  set start [expr {$area / (($ux - $lx) * ($uy - $ly))}]
  if {abs($start - [dict get $target utilization]) > 0.005} {
    fail [format "starting utilization %.2f%% is not %.0f%%" [expr {100 * $start}] [expr {100 * [dict get $target utilization]}]]
  }
}

# THRESHOLD FLAVORS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / max($cells, 1)}]
if {$slvt_share > 0.35} {
  fail [format "SLVT share %.1f%% is over 35%%" [expr {100 * $slvt_share}]]
}

# ROUTING LAYERS
if {$max_routing_layer ne [dict get $target layer]} {
  fail "flow settings route signals to $max_routing_layer, the limit is [dict get $target layer]"
}
set top_layer [[[ord::get_db] getTech] findLayer [dict get $target layer]]
set signal_bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_bterms $bterm
  }
}
foreach bterm $signal_bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}

# PINS
proc pin_place {bterm} {
  global die_lx die_ly die_ux die_uy
  set box [$bterm getBBox]
  lassign [box_um $box] lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  set edge none
  if {$ly <= $die_ly + 0.001} {
    set edge south
  } elseif {$uy >= $die_uy - 0.001} {
    set edge north
  } elseif {$lx <= $die_lx + 0.001} {
    set edge west
  } elseif {$ux >= $die_ux - 0.001} {
    set edge east
  }
  return [list $edge $x $y]
}

# Rules in order: pattern, edge, and the span along it in um.
set centre_x [expr {($die_lx + $die_ux) / 2}]
if {$level eq "prx_slice"} {
  set rules [list \
    {clk} north [list [expr {$centre_x - 1}] [expr {$centre_x + 1}]] \
    {dec_*} south [list $die_lx $die_ux] \
    {sec_*} north [list $centre_x $die_ux] \
    {*} north [list $die_lx $centre_x]]
} else {
  set keepout_top [expr {$die_ly + $keepout_side}]
  set rules [list \
    {clk test_clk rst_n test_mode} west [list $keepout_top [expr {$keepout_top + 25}]] \
    {req_*} north [list $centre_x $die_ux] \
    {host_*} north [list [expr {$die_lx + 0.3 * $die_width}] [expr {$die_lx + 0.7 * $die_width}]] \
    {cmd_*} east [list $die_ly $die_uy] \
    {scan_*} north [list $die_lx $centre_x]]
  for {set k 0} {$k < 4} {incr k} {
    set slice [$block findInst u_slice$k]
    lassign [box_um [$slice getBBox]] lx ly ux uy
    lappend rules dec${k}_* south [list $lx $ux]
  }
}

foreach bterm $signal_bterms {
  set name [$bterm getName]
  lassign [pin_place $bterm] edge x y
  set matched 0
  foreach {patterns side span} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set along [expr {$side in {north south} ? $x : $y}]
    if {$edge ne $side || $along < [lindex $span 0] || $along > [lindex $span 1]} {
      fail [format "pin %s lies on the %s edge at %.2f um, expected the %s edge from %.2f to %.2f um" \
        $name $edge $along $side {*}$span]
    }
    break
  }
  if {!$matched} {
    fail "pin $name has no side in the plan"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] $inst
  }
}
dict for {name orient} $macro_orient {
  if {![dict exists $macros $name]} {
    fail "macro $name is missing"
  } elseif {[[dict get $macros $name] getOrient] ne $orient} {
    fail "macro $name stands in [[dict get $macros $name] getOrient], drawn in $orient"
  }
}
if {[dict size $macros] != [dict size $macro_orient]} {
  fail "[dict size $macros] macros placed, [dict size $macro_orient] drawn"
}

if {$level eq "prx_slice"} {
  # Bank b in column b mod 4, banks 0 to 3 in the south row.
  for {set bank 0} {$bank < 4} {incr bank} {
    set south [dict get $macros "u_bank_buffer.g_bank\[$bank\].u_sram.u_macro"]
    set north [dict get $macros "u_bank_buffer.g_bank\[[expr {$bank + 4}]\].u_sram.u_macro"]
    if {[lindex [$south getLocation] 1] >= [lindex [$north getLocation] 1] ||
        [lindex [$south getLocation] 0] != [lindex [$north getLocation] 0]} {
      fail "banks $bank and [expr {$bank + 4}] do not share a column with $bank to the south"
    }
    if {$bank > 0} {
      set west [dict get $macros "u_bank_buffer.g_bank\[[expr {$bank - 1}]\].u_sram.u_macro"]
      if {[lindex [$west getLocation] 0] >= [lindex [$south getLocation] 0]} {
        fail "bank [expr {$bank - 1}] is not west of bank $bank"
      }
    }
  }
} else {
  # Slices west to east along the south edge, 0 beside the keep-out.
  set previous_ux [expr {$die_lx + $keepout_side}]
  for {set k 0} {$k < 4} {incr k} {
    lassign [box_um [[dict get $macros u_slice$k] getBBox]] lx ly ux uy
    set gap [expr {$lx - $previous_ux}]
    if {$gap < 0 || $gap > $slice_channel_limit} {
      fail [format "slice %d stands %.2f um from its west neighbour" $k $gap]
    }
    set previous_ux $ux
  }
}

# KEEP-OUT
proc inside_keepout {box} {
  global keepout
  lassign $keepout lx ly ux uy
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

if {$level eq "prx_top"} {
  set keepout [list [dbu $die_lx] [dbu $die_ly] [dbu [expr {$die_lx + $keepout_side}]] [dbu [expr {$die_ly + $keepout_side}]]]
  foreach row [$block getRows] {
    if {[inside_keepout [$row getBBox]]} {
      fail "row [$row getName] enters the keep-out"
    }
  }
  foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} {
      fail "cell [$inst getName] lies in the keep-out"
    }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign $keepout lx ly ux uy
    if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} {
      fail "no routing blockage covers the keep-out on $layer"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 7} {
          continue
        }
        if {[inside_keepout $wire]} {
          fail "[$net getName] has a [$layer getName] wire in the keep-out"
          break
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced back from its scan_out port through buffers and the
# SI pins of its flops to its scan_in port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_back {net} {
  # The first driver that is not a buffer, with the port if it is one.
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        return [list none {}]
      }
      continue
    }
    return [list iterm $driver]
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_lengths {}
for {set i 0} {$i < [dict get $target chains]} {incr i} {
  set index [expr {[dict get $target first_chain] + $i}]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    fail "scan_out\[$index\] is missing"
    continue
  }
  set length 0
  set shared 0
  lassign [trace_back [$out_port getNet]] kind object
  while {$kind eq "iterm" && $length <= [dict size $scan_flops]} {
    set inst [$object getInst]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [$object getMTerm] ne [[$inst getMaster] findMTerm QN]} {
      break
    }
    if {[dict get $scan_flops $name]} {
      incr shared
    }
    dict set scan_flops $name 1
    incr length
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} {
      set kind none
      break
    }
    lassign [trace_back $si] kind object
  }
  if {$length > $chain_limit} {
    fail "chain $index holds $length flops, over $chain_limit"
  }
  if {$length == 0} {
    fail "chain $index holds no flop"
  }
  if {$kind ne "port" || $object ne "scan_in\[$index\]"} {
    fail "chain $index does not reach scan_in\[$index\] ($length flops traced)"
  }
  if {$shared} {
    fail "chain $index shares $shared flops with another chain"
  }
  lappend chain_lengths $length
}
set left [llength [lsearch -all [dict values $scan_flops] 0]]
if {$left > 0} {
  fail "$left scan flops sit in no chain"
}
foreach name [dict keys $scan_flops] {
  foreach pattern $scan_excluded {
    if {[string match $pattern [plain $name]]} {
      fail "excluded flop [plain $name] is a scan flop"
    }
  }
}

if {$level eq "prx_top"} {
  # The slices' chains pass straight through the top.
  for {set k 0} {$k < 4} {incr k} {
    set slice [$block findInst u_slice$k]
    for {set j 0} {$j < 8} {incr j} {
      set index [expr {8 * $k + $j}]
      set in_net [[$slice findITerm "scan_in\[$j\]"] getNet]
      lassign [trace_back $in_net] kind object
      if {$kind ne "port" || $object ne "scan_in\[$index\]"} {
        fail "u_slice$k/scan_in\[$j\] is not fed by scan_in\[$index\]"
      }
      lassign [trace_back [[$block findBTerm "scan_out\[$index\]"] getNet]] kind object
      if {$kind ne "iterm" || [$object getInst] ne $slice || [[$object getMTerm] getName] ne "scan_out\[$j\]"} {
        fail "scan_out\[$index\] is not driven by u_slice$k/scan_out\[$j\]"
      }
    }
  }
}

# VERDICT
puts "chains [join $chain_lengths { }]"
puts [format "aspect %.3f" $aspect]
puts [format "slvt share %.1f%%" [expr {100 * $slvt_share}]]
if {[info exists start]} {
  puts [format "starting utilization %.2f%%" [expr {100 * $start}]]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan $level: FAIL ([llength $failures])"
  exit 1
}
puts "check_floorplan $level: PASS"
