# CORE PERIOD
# The core period in ps, set here alone: the core clock of functional mode and the bound of one core
# period on the crossings and resets, in both modes, follow it. A timing probe of a layout at
# another period sets core_period_ps before it reads the constraints; the flow and the sign-off
# never set it.
if {![info exists ::core_period_ps]} {
  set ::core_period_ps 800
}
