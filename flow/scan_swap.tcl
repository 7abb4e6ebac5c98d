source flow/setup.tcl

# SCAN ENABLE
set enable_net [[$block findBTerm $scan_enable] getNet]

# FLOP SWAP
# Every flop becomes its scan twin with SE on the scan enable and SI left open for stitching.
# The first stage of each synchronizer stays plain, since it samples a signal of another clock.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain flavour]} continue
  if {[string match $sync_first_stage [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_master_map $plain]_ASAP7_75t_$flavour]

  # The scan twin has two more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

set report [open $reports/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

# PLAIN FLOPS LEFT
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match $sync_first_stage [$inst getName]]} {
    error "[$inst getName] is a $master_name without a scan twin"
  }
}

write_db $stage_out
