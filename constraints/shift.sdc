set constraints [file dirname [info script]]

source $constraints/period.sdc
source $constraints/clocks_shift.sdc
source $constraints/derates.sdc

# SCAN ENABLE
# Shift mode holds scan_en high, which opens every clock gate and selects SI at every flop.
set_case_analysis 1 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/crossings.sdc
