foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# PLACED STANDARD CELLS
# Fill, decap and taps are left out, as are the macros.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# SLVT SHARE
set limit $::env(SLVT_LIMIT_PCT)
if {$cells == 0} {
  puts "FAIL slvt_share: no placed standard cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set text [format "slvt_share: %.2f %% (%d of %d cells), limit %s %%" $share $slvt $cells $limit]
if {$share > $limit} {
  puts "FAIL $text"
  exit 1
}
puts "PASS $text"
