source flow/load.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
read_db $::env(DB)
set block [ord::get_db_block]
set failures {}

# A case under tests/cases either edits the database (Tcl) or adds
# constraints (SDC) on top of the mode's own.
if {[string match *.tcl $case]} {
  source $case
}

# CONSTRAINTS
# Every STA warning about an object that was not found counts as a
# constraint that matched nothing.
utl::redirectStringBegin
set sdc_error [catch {
  read_sdc constraints/$level.$mode.sdc
  if {[string match *.sdc $case]} {
    read_sdc $case
  }
} message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$sdc_error} {
  lappend failures "constraints: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+\].* not found} $line]} {
    lappend failures "constraints: $line"
  }
}

# ENDPOINTS
routing_setup
estimate_parasitics -placement
set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $errors {
  set objects [lrange $error 1 end]
  lappend failures "check_setup: [lindex $error 0] [lrange $objects 0 4]"
}

# check_setup does not count an output port without a delay, so each output
# that a path reaches must be timed.
set open_outputs {}
foreach port [all_outputs] {
  foreach end [find_timing_paths -to $port -unconstrained -path_delay max] {
    if {[$end is_unconstrained]} {
      lappend open_outputs [get_full_name $port]
    }
  }
}
if {[llength $open_outputs]} {
  lappend failures "endpoints: [llength $open_outputs] unconstrained outputs [lrange $open_outputs 0 4]"
}

# MACROS
# A macro must lie inside the core, on the manufacturing grid and on the
# rows' site grid (so that the rows cut cleanly around it), and overlap no
# other macro.
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set row_site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {($x - [$core xMin]) % [$row_site getWidth] != 0 || ($y - [$core yMin]) % [$row_site getHeight] != 0} {
    lappend failures "macro: $name is off the site grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 5} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 5} {
  lappend failures "supply: [expr {$open_supplies - 5}] more open supply pins"
}
# The grid itself must be one piece that reaches every macro and tap. Cells
# from global placement are not on rows yet, so they are left out here.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] == 0} {
    lappend failures "supply: [$net getName] has no grid"
  } elseif {[catch {check_power_grid -net [$net getName] -floorplanning} message] || !$message} {
    lappend failures "supply: [$net getName] does not reach every fixed instance"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_stage $level $mode: FAIL ([llength $failures])"
  exit 1
}
puts "check_stage $level $mode: PASS"
