# Every other RVT cell is swapped to its SLVT twin.
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[incr count] % 2 == 0} {
    set twin [$db findMaster [regsub {_R$} $name _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
