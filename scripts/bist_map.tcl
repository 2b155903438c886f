# Writes which BIST controller tests which macro, traced in the netlist from
# each macro's chip-enable pin back to the controller's registers.
read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set out [open $::env(MAP) w]
set max_depth 8
set failures 0

proc drivers_of {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend result [$driver getInst]
      }
    }
  }
  return $result
}

# MACROS
puts $out [format "%-48s %s" macro controller]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  set enable [$inst findITerm ce_in]
  set frontier {}
  foreach driver [[$enable getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      lappend frontier [$driver getInst]
    }
  }
  set controllers {}
  set seen [dict create]
  for {set depth 0} {$depth < $max_depth && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach candidate $frontier {
      set name [$candidate getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[regexp {^(.*u_mbist)\.} $name whole controller]} {
        lappend controllers $controller
        continue
      }
      lappend next {*}[drivers_of $candidate]
    }
    set frontier $next
  }
  set controllers [lsort -unique $controllers]
  if {[llength $controllers] != 1} {
    puts $out [format "%-48s %s" [$inst getName] "UNMAPPED ($controllers)"]
    incr failures
  } else {
    puts $out [format "%-48s %s" [$inst getName] $controllers]
  }
}

# BLOCKS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    puts $out [format "%-48s %s" [$inst getName] "own controller [$inst getName].u_mbist, see its level's map"]
  }
}
close $out

if {$failures > 0} {
  puts "bist_map: FAIL $failures macros without exactly one controller"
  exit 1
}
puts "bist_map: PASS"
