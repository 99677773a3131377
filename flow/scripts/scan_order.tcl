# Scan chain order by clock leaf

source $::env(LAYOUT_SCRIPTS)/scan_chains.tcl
set block [ord::get_db_block]
set clock_of [scan_clock_map]

# Name the cell that drives a flip-flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    utl::error FLW 24 "Scan flip-flop [$inst getName] has no clock net."
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# Order the flip-flops of one leaf by nearest neighbour from a point
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign $flop inst x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Take old scan link buffers out
# A repair before the tree may have buffered a link that now has no reader.
# Nets are kept by name, because a net that is destroyed must not be read
# again through its old handle.
proc remove_unread_buffers {block names} {
  set removed 0
  set names [lsort -unique $names]
  while {[llength $names] > 0} {
    set name [lindex $names 0]
    set names [lrange $names 1 end]
    set net [$block findNet $name]
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr readers
      }
    }
    if {$readers > 0 || $driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input == "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream != "NULL" && [lsearch -exact $names [$upstream getName]] < 0} {
      lappend names [$upstream getName]
    }
  }
  return $removed
}

# Stitch the chains of each clock again, leaf by leaf
# The leaves are cut into one band per chain from west to east, with equal
# numbers of flip-flops. A band runs north through its west half and back
# south through its east half. The flip-flops of each leaf follow one another,
# so that a link crosses to another leaf only between leaves, and the chains
# are cut from that sequence at equal lengths.
set stitched 0
set old_links {}
foreach {clock first_bit chain_count} $::env(SCAN_CHAINS) {
  set groups {}
  foreach flop [scan_flops $clock] {
    dict lappend groups [clock_leaf [lindex $flop 0]] $flop
    set net [[[lindex $flop 0] findITerm SI] getNet]
    if {$net != "NULL"} {
      lappend old_links [$net getName]
    }
  }
  set leaves {}
  set flop_count 0
  dict for {leaf flops} $groups {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set size [llength $flops]
    lappend leaves [list $leaf [expr {$x / $size}] [expr {$y / $size}] $size]
    incr flop_count $size
  }
  if {$flop_count < $chain_count} {
    utl::error FLW 21 "Clock $clock has $flop_count scan flip-flops for $chain_count chains."
  }

  # Cut the leaves into bands and halves by flip-flop count
  set leaves [lsort -real -index 1 $leaves]
  set bands [lrepeat [expr {2 * $chain_count}] {}]
  set counted 0
  foreach leaf $leaves {
    set middle [expr {$counted + [lindex $leaf 3] / 2.0}]
    set half [expr {min(2 * $chain_count - 1, int($middle * 2 * $chain_count / $flop_count))}]
    lset bands $half [concat [lindex $bands $half] [list $leaf]]
    incr counted [lindex $leaf 3]
  }
  set sequence {}
  set x 0
  set y 0
  for {set half 0} {$half < 2 * $chain_count} {incr half} {
    set direction [expr {$half % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach leaf [lsort -real $direction -index 2 [lindex $bands $half]] {
      set order [nearest_order [dict get $groups [lindex $leaf 0]] $x $y]
      lassign [lindex $order end] inst x y
      lappend sequence {*}[lmap flop $order { list {*}$flop [lindex $leaf 0] }]
    }
  }

  # Cut the chains and stitch them
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set order [end_off_synchronizer [lrange $sequence $first $last] $clock $clock_of]
    set bit [expr {$first_bit + $chain}]
    stitch_chain $block $bit $order
    set crossings 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[lindex $order $index 3] ne [lindex $order $index-1 3]} {
        incr crossings
      }
    }
    puts "Scan chain $bit on $clock: [llength $order] flip-flops"
    puts "Scan order $bit: [llength [lsort -unique [lmap flop $order { lindex $flop 3 }]]] leaves, $crossings links between leaves"
    incr stitched [llength $order]
  }
}

check_scan_inputs $block
puts "Scan link buffers removed: [remove_unread_buffers $block $old_links]"
puts "Scan stitch: $stitched flip-flops on chains"
