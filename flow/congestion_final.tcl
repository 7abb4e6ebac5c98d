# Global route overflow of a final layout, measured in a scratch session that writes no database.
# The routed wires and the congestion markers of the flow's last global route are removed in memory,
# and every signal net is routed globally again with the flow's layers and layer adjustment. The
# figure is the sum of tracks over the adjusted capacity in the router's congestion markers. It is
# the same measure as the flow's first global route, taken on the placement that was finally routed,
# so the 1.0 and 1.1 layouts can be compared. A layout without routed wires is refused.
source flow/settings.tcl

set layout $::env(CONGESTION_DB)
set out $::env(CONGESTION_OUT)
file mkdir [file dirname $out]

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $layout
set block [ord::get_db_block]

# OLD ROUTES
set old [$block findMarkerCategory "Global route"]
if {$old ne "NULL"} {
  odb::dbMarkerCategory_destroy $old
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
if {$removed == 0} {
  puts "ERROR the layout holds no routed wires, so it is no final layout: $layout"
  exit 1
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [file rootname $out].rpt

# FIGURES
# The router stores a marker for each run of congested gcell edges, with the tracks over capacity in its
# comment. A marker without that figure stops the measure.
set markers 0
set tracks 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    if {![regexp {congestion:(\d+)} [$marker getComment] -> over]} {
      puts "ERROR a congestion marker without its figure: [$marker getComment]"
      exit 1
    }
    incr markers
    incr tracks $over
  }
}
set fh [open $out w]
puts $fh "layout $layout"
puts $fh "nets_rerouted $removed"
puts $fh "congestion_markers $markers"
puts $fh "tracks_over_adjusted_capacity $tracks"
close $fh
puts "MEASURED global route overflow: $tracks tracks over the adjusted capacity in $markers congestion markers ($removed nets routed again)"
