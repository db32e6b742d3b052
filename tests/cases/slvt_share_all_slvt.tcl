# every RVT cell swapped to its SLVT twin, in memory only
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    $inst swapMaster [$db findMaster $twin]
  }
}
