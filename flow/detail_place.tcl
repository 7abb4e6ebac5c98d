source flow/setup.tcl

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# GRID AT THE ROW ENDS
source flow/row_end_straps.tcl

# SUPPLIES
# Buffers from repair join the supply nets here, and every cell must reach both of them.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_failing_paths -format tsv -slack_max 60 -max_count 200 -file $reports/failing_paths.tsv

set report [open $reports/summary.rpt w]
puts $report "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
dict for {name value} [size_figures] {
  puts $report "$name $value"
}
close $report

write_db $stage_out
write_def [file rootname $stage_out].def
