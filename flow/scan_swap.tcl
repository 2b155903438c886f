source flow/load.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]

# SYNCHRONIZER
# The reset synchronizer's flops are the only ones with an asynchronous pin,
# and that pin is fed from the rst_n port. They keep their plain cells.
proc from_reset_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "rst_n"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc is_synchronizer {inst} {
  foreach pin {SETN RESETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [from_reset_port [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# SWAP
# Each plain flop becomes its scan twin under the same name. D, CLK and QN
# keep their nets, so the function is unchanged. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  set skip 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  set storage 0
  foreach pattern {DFF* SDF* DHL* DLL*} {
    if {[string match $pattern $cell]} {
      set storage 1
    }
  }
  if {$skip} {
    if {$storage} {
      lappend excluded $name
    }
    continue
  }
  if {![dict exists $scan_twin $cell]} {
    if {$storage && [is_synchronizer $inst]} {
      lappend excluded $name
    } elseif {$storage} {
      utl::error FLW 10 "$name ($cell) has no scan twin"
    }
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $cell]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  $twin setLocation {*}$location
  if {$status ne "NONE"} {
    $twin setPlacementStatus $status
  }
  incr swapped
}

# REPORT
set file [open $build/reports/scan_swap.txt w]
puts $file "swapped   $swapped"
puts $file "excluded  [llength $excluded]"
foreach name $excluded {
  puts $file "  $name"
}
close $file
puts [exec cat $build/reports/scan_swap.txt]

write_db $build/2_2_scan_swap.odb
