source flow/setup.tcl

# EQUIVALENCE NETLIST
# The RTL has no scan path, so the scan outputs leave this copy and their nets stay internal.
foreach term [$block getBTerms] {
  if {[string match "scan_out*" [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

# Taps have no function and no timing view.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $stage_out
