source flow/load.tcl
read_db $build/3_1_gpl.odb
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count == 0} {
  utl::error FLW 20 "no scan flops to stitch"
}

# PARTITION
# Equal vertical strips west to east, one a chain. Each chain runs south
# through the west half of its strip and back north through the east half,
# so it starts and ends near the scan pins on the north edge.
set flops [lsort -real -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set south [lsort -real -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -real -increasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $south $north] {
    lappend order [lindex $entry 2]
  }
  lappend chains $order
}

# STITCH
set report {}
set chain 0
foreach order $chains {
  set index [expr {$scan_first_chain + $chain}]
  set length [llength $order]
  if {$length > $scan_max_length} {
    utl::warn FLW 21 "chain $index holds $length flops, over $scan_max_length"
  }

  # Chain input, behind its port buffer
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  set loads [$in_net getITerms]
  set buffered 0
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set in_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set buffered 1
  } elseif {[llength $loads] > 0} {
    utl::error FLW 22 "scan_in\[$index\] already drives logic"
  }
  set previous $in_net

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    set previous $net
  }

  # Chain output, replacing the tie that held the port low. Buffers that
  # only passed the tie along are removed, the port buffer stays.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$out_port getNet]
  set keep_buffer NULL
  set driver [driver_iterm $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    if {$keep_buffer eq "NULL"} {
      set keep_buffer $buffer
    } else {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      [$keep_buffer findITerm A] connect $input
    }
    set net $input
    set driver [driver_iterm $net]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 23 "scan_out\[$index\] is not held by a tie cell"
  }
  odb::dbInst_destroy [$driver getInst]
  if {$keep_buffer ne "NULL"} {
    [$keep_buffer findITerm A] connect $previous
  } else {
    $out_port connect $previous
  }
  odb::dbNet_destroy $net

  if {!$buffered} {
    set box [$in_port getBBox]
    insert_buffer -buffer_cell $port_buffer -net [$in_net getName] \
      -buffer_name port_buffer_scan_in_$index -net_name scan_in_${index}_buffered \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  lappend report [format "%-6d %-7d %-40s %s" $index $length [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
  incr chain
}

# REPORT
set file [open $build/reports/scan_chains.txt w]
puts $file [format "%-6s %-7s %-40s %s" chain length first last]
puts $file [join $report "\n"]
close $file
puts [exec cat $build/reports/scan_chains.txt]

# New cells join the supply nets by the rules kept in the database.
global_connect

write_db $build/3_1_scan.odb
