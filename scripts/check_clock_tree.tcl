# The constraints run at global level and set variables of their own (clock, core, ring), so a
# session takes its settings again after reading them.
proc settings {} {
  uplevel #0 {
    set checked_clock clk
    set modes {func shift}
    set limits [dict create insertion_delay $::env(CLOCK_INSERTION_LIMIT_PS) skew $::env(CLOCK_SKEW_LIMIT_PS)]
    set out $::env(CHECK_OUT)
    set spef $out/routed.spef
  }
}
settings

# Reads the layout, and the libraries of one corner where one is named.
proc read_layout {{corner ""}} {
  if {$corner ne ""} {
    foreach lib $::env(CHECK_LIBS_$corner) {
      read_liberty $lib
    }
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

if {![info exists ::env(CLOCK_SESSION)]} {

  # PARASITICS
  file mkdir $out
  file delete $spef
  read_layout
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  write_spef $spef
  if {![file exists $spef]} {
    puts "FAIL parasitics: no SPEF written"
    exit 1
  }

  # SESSIONS
  # The timer runs one mode and one corner a session. The slow corner gives the insertion delay and
  # skew in every mode, and the other corners are read only where the constraints limit the slew on
  # clock paths.
  set failures 0
  foreach mode $modes {
    set corners SS
    for {set index 0} {$index < [llength $corners]} {incr index} {
      set corner [lindex $corners $index]
      set ::env(CLOCK_SESSION) "$mode $corner"
      set status [catch {exec openroad -no_splash -exit -threads 4 [info script] 2>@1} output options]
      set code 0
      if {$status} {
        lassign [dict get $options -errorcode] kind pid code
        if {$kind ne "CHILDSTATUS"} {
          set code -1
        }
      }
      set lines [regexp -all -inline -line {^(?:PASS|FAIL) .*$} $output]
      foreach line $lines {
        puts $line
        if {[string match FAIL* $line]} {
          incr failures
        }
      }
      if {$corner eq "SS"} {
        foreach figure [dict keys $limits] {
          if {![regexp -line "^(PASS|FAIL) $figure $checked_clock $mode SS:" $output]} {
            puts "FAIL $figure $checked_clock $mode SS: not measured"
            incr failures
          }
        }
        if {[regexp -line {^slew_limits (.*)$} $output -> slew_limits] && $slew_limits ne ""} {
          lappend corners TT FF
        }
      }
      if {![regexp -line {^session done$} $output] || $code ni {0 1}} {
        puts "FAIL session $mode $corner: ended with code $code before its figures, see $out.log"
        puts [join [lrange [split $output \n] end-10 end] \n]
        incr failures
      }
    }
  }
  exit [expr {$failures > 0}]
}

lassign $::env(CLOCK_SESSION) mode corner
read_layout $corner

# SLEW LIMITS ON CLOCK PATHS
# The constraints' own calls are recorded on their way to the timer.
set slew_limits {}
rename ::set_max_transition {}
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach object [lindex [lsearch -all -inline -not -glob $args -*] 1] {
      set name [get_name $object]
      if {![dict exists $::slew_limits $name] || $value < [dict get $::slew_limits $name]} {
        dict set ::slew_limits $name $value
      }
    }
  }
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC_$mode)
set_propagated_clock [all_clocks]
settings
lassign $::env(CLOCK_SESSION) mode corner

read_spef $spef
puts "slew_limits $slew_limits"

# SINKS
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set sinks [all_registers -clock $checked_clock -clock_pins]
set arrivals {}
set missing {}
set macro_sinks 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
    incr macro_sinks
  }
}

# INSERTION DELAY AND SKEW
# Late arrivals of the rising edge, with the constraints' derates, from the clock port at time 0.
set where "$checked_clock $mode $corner"
if {$corner eq "SS"} {
  if {![llength $arrivals] || [llength $missing] || $macro_sinks != [llength $macros]} {
    set text "[llength $sinks] sinks, [llength $missing] without an arrival [lrange $missing 0 2],\
      $macro_sinks of [llength $macros] macros"
    puts "FAIL insertion_delay $where: not measured, $text"
    puts "FAIL skew $where: not measured, $text"
  } else {
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] earliest first_pin
    lassign [lindex $sorted end] latest last_pin
    set limit [dict get $limits insertion_delay]
    verdict [expr {$latest <= $limit}] [format "insertion_delay %s: %.1f ps at %s, limit %s ps, over %d sinks" \
      $where $latest $last_pin $limit [llength $arrivals]]
    set limit [dict get $limits skew]
    set skew [expr {$latest - $earliest}]
    verdict [expr {$skew <= $limit}] [format "skew %s: %.1f ps (%.1f ps at %s to %.1f ps), limit %s ps" \
      $where $skew $earliest $first_pin $latest $limit]
  }
}

# CLOCK TREE SLEW
# Every pin from the clock port to the sinks: ports, buffers, gates, muxes and the clock pins.
dict for {name limit} $slew_limits {
  set tree {}
  set front {}
  foreach port [get_property [get_clocks $name] sources] {
    lappend tree $port
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    lappend front [get_nets [$net getName]]
  }
  array unset seen
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[info exists seen($load)]} continue
        set seen($load) 1
        lappend tree $load
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock] || [get_full_name $cell] in $macros} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          if {![info exists seen($output)]} {
            set seen($output) 1
            lappend tree $output
            lappend next {*}[get_nets -of_objects $output]
          }
        }
      }
    }
    set front $next
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set unread 0
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      incr unread
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  set where "$name $mode $corner"
  if {[llength $tree] < 2 || $unread} {
    puts "FAIL clock_path_slew $where: not measured, [llength $tree] pins, $unread without a slew"
  } else {
    verdict [expr {$over == 0}] [format "clock_path_slew %s: %.1f ps at %s, limit %s ps, %d of %d pins over" \
      $where $worst $worst_pin $limit $over [llength $tree]]
  }
}
puts "session done"
