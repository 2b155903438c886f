# Writes the die, rows, blockages, macros and standard cells of a database as
# boxes for scripts/layout_picture.py.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BOXES) w]

proc put {out kind box} {
  global dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

put $out die [$block getDieArea]

foreach blockage [$block getBlockages] {
  put $out placement_blockage [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  put $out routing_blockage [$obstruction getBBox]
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put $out macro [$inst getBBox]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  } elseif {[$inst isPlaced]} {
    set name [$inst getName]
    set kind cell
    if {[regexp {^(u_[^.]+)\.} $name whole unit]} {
      set kind cell_$unit
    }
    put $out $kind [$inst getBBox]
  }
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    put $out pin [$pin getBBox]
  }
}
close $out
