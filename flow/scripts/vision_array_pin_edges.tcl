# Keep M5 wires off the pin edges of the FIFO SRAMs
# The pins are 24 nm squares on M4 at the edge, and the ends of the SRAM's M4
# supply bars stand 24 nm inside them. Where M5 is free over the edge, the
# router ran pin wires along it over the SRAM and dropped vias onto the pins,
# and the M4 of those vias reached into the bars: 194 violations at the west
# SRAM (run route-1). At the east SRAM a supply stripe of the macro grid
# covers the edge, so the router reached those pins along M4 from outside,
# with no violation. An M5 obstruction over the first 0.2 um of each pin edge,
# drawn after the grid so that it cuts no stripe, does the same at both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set depth [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [$box xMin]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [$box xMax]
    set x0 [expr {$x1 - $depth}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  puts [format "M5 kept off the pin edge of %s from x = %.3f to %.3f um" [$inst getName] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
