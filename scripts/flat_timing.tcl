set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "none"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "none"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

# Output of a command is printed and handed back, so that its warnings can
# be counted.
proc logged {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  return $log
}

proc report_path {title args} {
  global report
  set file [open $report a]
  puts $file "\n$title"
  close $file
  report_checks {*}$args -format full_clock_expanded >> $report
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# A Tcl error anywhere below still ends in the FAIL verdict.
if {[catch {
  if {$mode ni {func mbist shift} || $corner ni {SS FF}} {
    error "MODE must be func, mbist or shift and CORNER SS or FF"
  }
  sta::set_thread_count 4

  # LIBERTY
  source flow/kit.tcl
  suppress_msg 1212                       ;# the kit's timing groups on output ports
  foreach lib [concat [cell_libs $corner] $sram_libs] {
    read_liberty $lib
  }

  # NETLISTS
  # The slices are timed through their own cells and wires, never through
  # their Liberty views.
  foreach netlist [list $build/prx_slice/6_final.v $build/prx_top/6_final.v] {
    puts "netlist $netlist"
    read_verilog $netlist
  }
  set log [logged {link_design prx_top}]
  foreach {line module} [regexp -all -inline {module (\S+) not found} $log] {
    if {![string match FILLER* $module] && ![string match TAPCELL* $module]} {
      fail "link: $module has no timing view"
    }
  }

  # PARASITICS
  # The top's SPEF goes first. Read after the slices' it leaves the nets
  # across their ports partly annotated.
  set spefs [list {} $build/prx_top/6_final.spef]
  foreach slice $slices {
    lappend spefs $slice $build/prx_slice/6_final.spef
  }
  foreach {path spef} $spefs {
    if {![file exists $spef]} {
      fail "parasitics: $spef is missing"
      continue
    }
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    puts "parasitics $spef $options"
    set log [logged {read_spef {*}$options $spef}]
    set warnings [regexp -all -line {^Warning} $log]
    if {$warnings} {
      fail "parasitics: $warnings warnings reading $spef $options"
    }
  }

  # Drivers without a net (the clock trees' dummy loads) have nothing to
  # annotate and are not counted.
  set out $build/flat
  file mkdir $out
  report_parasitic_annotation -report_unannotated > $out/$mode.$corner.annotation
  set file [open $out/$mode.$corner.annotation]
  set unannotated {}
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] ne "NULL"} {
      lappend unannotated $name
    }
  }
  close $file
  puts "unannotated nets         [llength $unannotated]"
  if {[llength $unannotated]} {
    fail "parasitics: [llength $unannotated] unannotated nets, such as [join [lrange $unannotated 0 2] {, }]"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  set log [logged {read_sdc constraints/prx_top.$mode.sdc}]
  foreach line [split $log "\n"] {
    if {[regexp {^Warning.* not found} $line]} {
      fail "constraints: $line"
    }
  }

  # A case under tests/cases changes the design or its constraints here.
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
  }

  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      fail "clock [get_name $clock] is not propagated"
    }
  }

  # ENDPOINTS
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    puts [lindex $error 0]
    foreach object [lrange $error 1 end] {
      puts "  $object"
    }
    fail "check_setup: [lindex $error 0]"
  }

  # check_setup does not count an output port without a delay.
  set open_outputs {}
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -unconstrained -path_delay max] {
      if {[$end is_unconstrained]} {
        lappend open_outputs [get_full_name $port]
      }
    }
  }
  puts "unconstrained outputs    [llength $open_outputs]"
  if {[llength $open_outputs]} {
    fail "endpoints: [llength $open_outputs] unconstrained outputs, such as [join [lrange $open_outputs 0 2] {, }]"
  }

  # WORST PATHS
  set report $out/$mode.$corner.rpt
  close [open $report w]
  set sides {min hold}
  if {$corner eq "SS"} {
    set sides {max setup min hold}
    set setup_wns [worst_slack -max]
    puts [format "setup wns (ps)           %.1f" $setup_wns]
    puts [format "setup tns (ps)           %.1f" [total_negative_slack -max]]
    if {$setup_wns < 0} {
      fail [format "setup wns %.1f ps" $setup_wns]
    }
    report_path "Worst setup path of each group" -path_delay max
  }
  set hold_wns [worst_slack -min]
  puts [format "hold wns (ps)            %.1f" $hold_wns]
  if {$hold_wns < 0} {
    fail [format "hold wns %.1f ps" $hold_wns]
  }
  report_path "Worst hold path of each group" -path_delay min

  # Each slice's worst paths in and out through its ports.
  foreach slice $slices {
    set ports [get_pins $slice/*]
    foreach {side check} $sides {
      puts [format "%-8s %-5s wns (ps)   %s" $slice $check [worst -through $ports -path_delay $side]]
      report_path "Worst $check path through the ports of $slice" -through $ports -path_delay $side
    }
  }

  # CLOCK ARRIVAL
  # Latency is taken at each register's clock pin, midway between early and
  # late, as the port budgets take it. Macros are left out.
  set latencies [::clock_arrival::latencies {fakeram_256x64 fakeram7_256x256}]
  if {![dict size $latencies]} {
    error "no propagated clock reaches a register"
  }
  dict for {clock pins} $latencies {
    # The top's own registers come first, as the reference for the slices.
    set groups [dict create top {}]
    foreach slice $slices {
      dict set groups $slice {}
    }
    dict for {pin corners} $pins {
      set group top
      set name [get_full_name $pin]
      foreach slice $slices {
        if {[string match $slice/* $name]} {
          set group $slice
        }
      }
      dict lappend groups $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }

    puts "\nclock $clock latency (ps)"
    puts [format "%-9s %6s %8s %8s %8s %8s %8s" group count min mean max skew offset]
    dict for {group values} $groups {
      if {![llength $values]} {
        error "clock $clock reaches no register of $group"
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$group eq "top"} {
        set top_mean $mean
      }
      set offset [expr {$mean - $top_mean}]
      puts [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high [expr {$high - $low}] $offset]
      if {abs($offset) > 30.0} {
        fail [format "clock %s reaches %s registers %.1f ps from the top's own mean, the limit is 30 ps" $clock $group $offset]
      }
    }
  }
} message]} {
  fail "stopped: $message"
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flat_timing $mode $corner: FAIL ([llength $failures])"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
