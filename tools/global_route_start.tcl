# Start of the layout tool's global route

# Keep the clock trunk on its layers
# Its nets keep to CLOCK_TRUNK_LAYERS but for the ways into pins, so that the
# trunk rule can leave M3 at its own width.
if {[info exists ::env(CLOCK_TRUNK_NETS)] && [info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  set trunk_nets {}
  foreach pattern $::env(CLOCK_TRUNK_NETS) {
    lappend trunk_nets {*}[get_nets -quiet $pattern]
  }
  set trunk_layers "[lindex $::env(CLOCK_TRUNK_LAYERS) 0]-[lindex $::env(CLOCK_TRUNK_LAYERS) end]"
  set_net_routing -layers $trunk_layers $trunk_nets
  puts "Clock trunk: [llength $trunk_nets] nets kept to $trunk_layers"
}

# Repair setup, then hold with the hold buffers
source $::env(LAYOUT_SCRIPTS)/hold_repair.tcl
