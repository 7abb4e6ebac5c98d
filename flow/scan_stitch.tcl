source flow/setup.tcl

# CLOCK DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    dict lappend flops [lindex $source 0] $inst
  }
}

# CHAIN PORTS
# The ring clock's chains take the highest scan port numbers, as the constraints expect.
set ports 0
foreach term [$block getBTerms] {
  if {[string match "scan_in*" [$term getName]]} {
    incr ports
  }
}
set ring_count [llength [dict get $flops ring_clk]]
set core_count [llength [dict get $flops clk]]
set core_chains [expr {$ports - $ring_chains}]
if {[dict size $flops] != 2} {
  error "scan flops in [dict size $flops] clock domains: [dict keys $flops]"
}
if {$ring_count > $ring_chains * $chain_limit || $core_count > $core_chains * $chain_limit} {
  error "$core_count core and $ring_count ring flops do not fit $core_chains and $ring_chains chains of $chain_limit"
}

# ORDER BY PLACE
# Flops are taken in stripes of the stripe height, west to east and back, and the run is cut into
# chains of equal length, so each chain covers one compact patch.
proc by_place {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / ($::stripe_height * $::dbu))}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# STITCHING
# SDFH has only QN, so every chain inverts at each flop.
proc stitch {insts port} {
  set scan_in [$::block findBTerm "scan_in\[$port\]"]
  set scan_out [$::block findBTerm "scan_out\[$port\]"]
  set previous [$scan_in getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  # The RTL ties scan_out low, and that tie goes.
  set old [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$old getITerms] {
    set cell [$iterm getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $scan_out connect $previous
}

set report [open $reports/scan_chains.rpt w]
set port 0
foreach {domain chains} [list clk $core_chains ring_clk $ring_chains] {
  set ordered [by_place [dict get $flops $domain]]
  set length [expr {([llength $ordered] + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    stitch $members $port
    puts $report "chain $port $domain [llength $members]"
    incr port
  }
}
close $report

write_db $stage_out
