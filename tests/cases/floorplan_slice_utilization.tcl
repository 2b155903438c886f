# A third of the cells are taken out of the floorplan copy, so the starting utilization falls.
set count 0
foreach inst [$floorplan_block getInsts] {
  if {![[$inst getMaster] isBlock] && [incr count] % 3 == 0} {
    odb::dbInst_destroy $inst
  }
}
