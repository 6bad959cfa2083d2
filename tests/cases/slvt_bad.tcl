# Threshold mix over the SLVT limit for the utilization check

# Swap every LVT and RVT inverter and buffer for its SLVT twin, leaving the do-not-touch spare cells as they are
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {[regexp {^((?:INV|BUF|HB|NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\S*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
