# The M3 routing blockage over the PLL keep-out is removed.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
