# A tap cell is moved into the PLL keep-out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
    $inst setLocation 10000 10000
    break
  }
}
