# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Stand the instruction store at the west end
# Its pins are on one M4 edge, which the router can reach only from the side
# (a turned store, lying along the south edge, left every pin without access).
# Mirrored, its pins face east to the channel beside partition 0, and its read
# data pins sit at its south end, next to the sequencer in the south strip.
set store [lindex [instances_of $block fakeram7_2048x39] 0]
set store_width [lindex [size_of $block $store] 0]
place_macro -macro_name $store -location [list $core_x0 $core_y0] -orientation MY

# Place the partitions west to east along the north edge
# u_cluster0 serves the westmost 256 columns. The channels between the
# partitions carry the exchange wires from one partition's east pins to the
# next one's west pins.
set partitions [instances_of $block pe_cluster]
lassign [size_of $block [lindex $partitions 0]] partition_width partition_height
set partitions_x0 [expr {$core_x0 + $store_width + $channel}]
set partition_y [expr {$core_y1 - $partition_height}]
set index 0
foreach name $partitions {
  set x [expr {$partitions_x0 + $index * ($partition_width + $channel)}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
  incr index
}

# Stand the two FIFO SRAMs under the channel between partitions 2 and 3
# The pixel pins lie on the north edge above that channel, so the pixel wires
# run straight down it. The two SRAMs stand back to back with their pins
# facing outwards.
set fifo [instances_of $block fakeregfile_128x64]
set fifo_width [lindex [size_of $block [lindex $fifo 0]] 0]
set centre_x [expr {$partitions_x0 + 3 * $partition_width + 2.5 * $channel}]
place_macro -macro_name [lindex $fifo 0] \
  -location [list [expr {$centre_x - $halo_x - $fifo_width}] $core_y0] -orientation R0
place_macro -macro_name [lindex $fifo 1] \
  -location [list [expr {$centre_x + $halo_x}] $core_y0] -orientation MY

# Keep cells out of a lane in front of each FIFO SRAM's pin edge
# Each SRAM has about 210 pins on one M4 edge, between the ends of its supply
# bars, which the router fans out on M3 and M5 in front of the edge. The lane
# gives that fan-out room beyond the halo in the crowded middle of the strip.
# The lane leaves out the 0.54 um next to the halo, where the end caps of the
# cut rows stand.
set lane $::env(FIFO_PIN_LANE)
set caps 0.54
foreach name $fifo {
  set box [[$block findInst $name] getBBox]
  set y0 [expr {[$box yMin] / double($dbu) - $halo_x}]
  set y1 [expr {[$box yMax] / double($dbu) + $halo_x}]
  if {[[$block findInst $name] getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] / double($dbu) - $halo_x - $caps}]
    set x0 [expr {$x1 - $lane}]
  } else {
    set x0 [expr {[$box xMax] / double($dbu) + $halo_x + $caps}]
    set x1 [expr {$x0 + $lane}]
  }
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "pin lane of %s: %.2f %.2f to %.2f %.2f" $name $x0 $y0 $x1 $y1]
}

foreach name [concat $partitions $store $fifo] {
  set inst [$block findInst $name]
  puts [format "%-40s %-6s at %.2f %.2f" $name [$inst getOrient] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
    [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}
