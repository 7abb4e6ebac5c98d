set constraints [file dirname [info script]]

source $constraints/period.sdc
source $constraints/clocks_func.sdc
source $constraints/derates.sdc

# SCAN ENABLE
# Functional mode holds scan_en low, which opens every clock gate to its enable and selects D at every flop.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/multicycle.sdc
