yosys -import

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/kit.tcl
source flow/${level}_settings.tcl
file mkdir $out/reports

# LIBRARIES
# Kit cells and SRAMs that the RTL names stay black boxes.
foreach lib [concat [cell_libs SS] $sram_libs] {
  read_liberty -lib $lib
}

# RTL
# A hardened block keeps its RTL ports and nothing inside.
set blackbox_args {}
foreach module $blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
read_slang {*}$::env(RTL_FILES) --top $level --ignore-assertions {*}$blackbox_args
hierarchy -check -top $level

# Registers that the constraints name keep their own net. Their flop may
# still take the name of another net that it drives.
foreach name $named_registers {
  setattr -set keep 1 w:$name
}

# GENERIC SYNTHESIS
# Memories in flop_memories become flops first, one register for each word
# as in the RTL. synth would widen their words into one, which the rtl check
# of sign-off cannot pair with the RTL's registers.
if {[info exists flop_memories]} {
  foreach memory $flop_memories {
    memory_collect $level/$memory
    memory_map $level/$memory
  }
}
synth -flatten -top $level -noabc
opt -purge

# FLOPS
# Each flop takes the name of a register net that it drives.
yosys rename -wire {t:$_*DFF*}
set flop_libs {}
foreach lib [cell_libs SS {RVT}] {
  if {[string match *SEQ* $lib]} {
    lappend flop_libs -liberty $lib
  }
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap {*}$flop_libs {*}$dont_use_args
opt

# LOGIC
# SLVT stays out of mapping and is left to timing repair, to hold its share down.
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
set abc_libs {}
foreach lib [cell_libs SS {RVT LVT}] {
  lappend abc_libs -liberty $lib
}
abc -D $abc_delay -constr $abc_constraints {*}$abc_libs {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# REPORTS
set stat_libs {}
foreach lib [concat [cell_libs SS] $sram_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/reports/synth_yosys_stat.txt stat {*}$stat_libs

proc count {selection} {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set cells [count t:*]
set srams [count t:fakeram*]
set flops [count {t:DFF* t:SDF*}]
set slvt [count t:*_ASAP7_75t_SL]
set blocks 0
foreach module $blackboxes {
  incr blocks [count t:$module]
}
set logic_cells [expr {$cells - $srams - $blocks}]

set file [open $out/reports/synth_stat.txt w]
puts $file "level            $level"
puts $file "cells            $logic_cells (estimate $cell_estimate)"
puts $file "flops            $flops (estimate $flop_estimate)"
puts $file "srams            $srams"
puts $file "hardened blocks  $blocks"
puts $file [format "slvt share       %.1f%% (%d cells, limit 35%%)" [expr {100.0 * $slvt / max($logic_cells, 1)}] $slvt]
puts $file ""
puts $file [exec grep -v "gzip magic" $out/reports/synth_yosys_stat.txt]
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
