# SESSION
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/kit.tcl
source flow/${level}_settings.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
file mkdir $build/reports

# VIEWS
# The top reads the hardened slice from its own abstract and timing views.
set block_lefs {}
set block_libs {}
foreach block $blackboxes {
  set block_dir $::env(BLOCK_DIR)
  lappend block_lefs $block_dir/$block.lef
  lappend block_libs $block_dir/${block}_$corner.lib
}
foreach lib [concat [cell_libs $corner] $sram_libs $block_libs] {
  read_liberty $lib
}

proc read_views {} {
  global tech_lef cell_lefs sram_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $lef
  }
}

proc routing_setup {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
