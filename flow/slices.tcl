source flow/setup.tcl

source flow/geometry.tcl
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]
set row_step [expr {round($row_height * $dbu)}]
set slice_height [expr {$slice_rows * $row_step}]

foreach {register stage word} $slice_registers {
  dict set register_stage $register $stage
  dict set register_word $register $word
}

# FILTER REGISTERS
# Bit b of register r in lane i, found by name in the flat netlist, where brackets may be escaped; a
# one-bit register such as sat_q counts as bit 0. Packed arrays such as
# prod_q come out as one vector, which the word width in the settings cuts into words, counted
# from the lowest bit that the netlist holds.
set found {}
set lowest {}
foreach inst [$block getInsts] {
  if {![regexp {^u_filter\.g_lane\\?\[(\d+)\\?\]\.u_lane\.(?:\w+\.)*(\w+?)(?:\\?\[(\d+)\\?\])?\$} [$inst getName] -> lane register bit]} continue
  if {$bit eq ""} {
    set bit 0
  }
  if {![dict exists $register_stage $register]} {
    error "[$inst getName] is a lane register without a column"
  }
  dict lappend found [list $lane $register] [list $bit $inst]
  dict set lanes_found $lane 1
  if {![dict exists $lowest $register] || $bit < [dict get $lowest $register]} {
    dict set lowest $register $bit
  }
}
if {![info exists lanes_found] || [dict size $lanes_found] != $lanes} {
  error "found filter registers in [expr {[info exists lanes_found] ? [dict size $lanes_found] : 0}] lanes, not $lanes"
}

# BAND ROWS
set band_rows {}
set row_orient {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  dict set row_orient $y [$row getOrient]
  if {$y >= $core_top - $lanes * $slice_height} {
    lappend band_rows $y
  }
}

# TAPS
# Taps stand at fixed places in the rows, so a column moves east until it clears every tap of the band.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc clear_of_taps {x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach y $::band_rows {
      if {![dict exists $::taps $y]} continue
      foreach span [dict get $::taps $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x $high
          set moved 1
        }
      }
    }
  }
  return $x
}

# COLUMNS
# A word stands in bit order from the top of its slice and folds into the next column where it is
# taller than the slice. The columns of a stage stand side by side around the stage's centre, and the
# widest stages stand above the logic south of the band, where their wires can leave it. The stage
# whose columns form the widest wall is moved east in odd lanes, so that its wall covers only half
# of the band at any place.
set column_width 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
  }
}
set column_pitch [expr {$column_width + round(0.108 * $dbu)}]

set stage_columns {}
foreach {register stage word} $slice_registers {
  set width 0
  dict for {key bits} $found {
    if {[lindex $key 1] eq $register} {
      set width [expr {max($width, [llength $bits])}]
    }
  }
  set folds [expr {($word + $slice_rows - 1) / $slice_rows}]
  for {set index 0} {$index < ($width + $word - 1) / $word} {incr index} {
    for {set fold 0} {$fold < $folds} {incr fold} {
      dict lappend stage_columns $stage [list $register $index $fold]
    }
  }
}

# The odd lanes' columns of the staggered stage are cleared of taps one after another, each east of
# the one before, so that a column moved by a tap cannot land on the next.
set column_x {}
set odd_column_x {}
dict for {stage columns} $stage_columns {
  set centre [expr {$core_left + [lindex $stage_centres $stage] * ($core_right - $core_left)}]
  set x [expr {round($centre - [llength $columns] * $column_pitch / 2.0)}]
  set x [expr {$x - $x % round(0.054 * $dbu)}]
  set odd_next {}
  foreach column $columns {
    set x [clear_of_taps $x $column_width]
    dict set column_x {*}$column $x
    if {$stage == $staggered_stage} {
      set odd_x [expr {$x + round($lane_stagger * $dbu)}]
      if {$odd_next ne "" && $odd_x < $odd_next} {
        set odd_x $odd_next
      }
      set odd_x [clear_of_taps $odd_x $column_width]
      dict set odd_column_x {*}$column $odd_x
      set odd_next [expr {$odd_x + $column_pitch}]
    }
    set x [expr {$x + $column_pitch}]
  }
}

# PLACEMENT
set placed 0
dict for {key bits} $found {
  lassign $key lane register
  set slice_top [expr {$core_top - $lane * $slice_height}]
  set word [dict get $register_word $register]
  foreach entry $bits {
    lassign $entry bit inst
    set bit [expr {$bit - [dict get $lowest $register]}]
    set offset [expr {$bit % $word}]
    set column [list $register [expr {$bit / $word}] [expr {$offset / $slice_rows}]]
    if {$lane % 2 && [dict get $register_stage $register] == $staggered_stage} {
      set x [dict get $odd_column_x {*}$column]
    } else {
      set x [dict get $column_x {*}$column]
    }
    set y [expr {$slice_top - ($offset % $slice_rows + 1) * $row_step}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
}

set report [open $reports/slices.rpt w]
puts $report "placed $placed"
dict for {register columns} $column_x {
  puts $report "$register $columns"
}
dict for {register columns} $odd_column_x {
  puts $report "$register in odd lanes $columns"
}
close $report

write_db $stage_out
