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

# The cells that drive an instance's inputs. Buffers and inverters, which
# repair adds along long nets, are passed through and do not count as a
# level of the trace.
proc drivers_of {inst} {
  set result {}
  set pending [list $inst]
  set passed 0
  while {[llength $pending] && $passed < 256} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set driver_inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$driver_inst getMaster] getName]]} {
          lappend pending $driver_inst
          incr passed
        } else {
          lappend result $driver_inst
        }
      }
    }
  }
  return $result
}

proc drivers_of_pin {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [drivers_of $inst]
    }
    return [list $inst]
  }
  return {}
}

# MACROS
puts $out [format "%-48s %s" macro controller]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  set frontier [drivers_of_pin [$inst findITerm ce_in]]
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
