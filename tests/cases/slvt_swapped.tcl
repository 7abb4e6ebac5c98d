foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]

# LVT cells take their SLVT twins, in the DEF's order, until 29 % of the standard cells are SLVT.
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set target [expr {int(ceil(0.29 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $target} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}
if {$slvt < $target} {
  error "only $slvt of $target SLVT cells reached"
}
write_def $::env(BROKEN_DEF)
