# Scan chain stitching

source $::env(LAYOUT_SCRIPTS)/scan_chains.tcl
set block [ord::get_db_block]
set clock_of [scan_clock_map]

# Stitch the chains of each clock
# The flip-flops of a clock are cut into stripes from west to east, one chain
# each. A chain runs north through the west half of its stripe and back south
# through the east half, so that it starts and ends near the south edge, where
# the scan pins are. The clock tree step orders the chains again by leaf.
set stitched 0
foreach {clock first_bit chain_count} $::env(SCAN_CHAINS) {
  set flops [lsort -integer -index 1 [scan_flops $clock]]
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    utl::error FLW 21 "Clock $clock has $flop_count scan flip-flops for $chain_count chains."
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]
    set order [end_off_synchronizer $order $clock $clock_of]

    set bit [expr {$first_bit + $chain}]
    free_output_port $block "$::env(SCAN_OUT_PORT)\[$bit\]"
    stitch_chain $block $bit $order
    puts "Scan chain $bit on $clock: [llength $order] flip-flops"
    incr stitched [llength $order]
  }
}

check_scan_inputs $block
puts "Scan stitch: $stitched flip-flops on chains"
