# Partition clock trunk

source $::env(LAYOUT_SCRIPTS)/clock_buffers.tcl
source $::env(LAYOUT_SCRIPTS)/macro_clocks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]

# Drop the PE fences
# They held each PE together through placement. Clock and repair buffers join
# no group, and from here on they stand beside the cells that they serve
# rather than in the channels.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region != "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer M5

# Take the line-store clock pins off the clock
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, so they are hung on the register tree once it is
# built (see clock_tree_finish.tcl).
set ::macro_clock_pins [take_macro_clock_pins $block $clock_net]

# Measure the PE rows, which stand above the line store
set pe_y0 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pe_y0 [expr {max($pe_y0, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set row_split [expr {($pe_y0 + $core_y1) / 2.0}]
set columns [expr {$::env(PE_COUNT) / 2}]
set column_pitch [expr {($core_x1 - $core_x0) / $columns}]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# Choose the trunk cells
set cells {
  root BUFx16f_ASAP7_75t_L
  spine BUFx16f_ASAP7_75t_L
  feed BUFx16f_ASAP7_75t_L
  branch BUFx16f_ASAP7_75t_L
  leaf BUFx12f_ASAP7_75t_L
}

# Sort the clock sinks into leaf regions
# Each PE column has a leaf in the north row and one in the middle row. The
# registers between the SRAMs are split at their median into two leaves of
# about the size of a PE's. The clock gates are kept apart by row.
proc row_of {y} {
  upvar 1 pe_y0 pe_y0 row_split row_split
  if {$y >= $row_split} {
    return north
  }
  return [expr {$y >= $pe_y0 ? "middle" : "south"}]
}

set sinks {}
set gates {}
set south {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row [row_of $y]
  if {[$inst findITerm GCLK] != "NULL"} {
    dict lappend gates $row $iterm
  } elseif {$row eq "south"} {
    lappend south [list $iterm $x $y]
  } else {
    set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $column_pitch)))}]
    dict lappend sinks ${row}_$column [list $iterm $x $y]
  }
}
set south [lsort -real -index 1 $south]
set half [expr {[llength $south] / 2}]
dict set sinks south_0 [lrange $south 0 [expr {$half - 1}]]
dict set sinks south_1 [lrange $south $half end]


# Place a leaf buffer at the centre of its sinks and move them onto it
set trunk_buffers {}
set gate_cells {}
set leaf_nets {}
set leaf_rows {north {} middle {} south {}}
dict for {leaf members} $sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set net [new_clock_net $block clock_leaf_$leaf]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend leaf_nets clock_leaf_$leaf
  dict lappend leaf_rows [lindex [split $leaf _] 0] [list $leaf $x $y]
  puts [format "Clock leaf %-9s at %6.2f %6.2f, %d sinks" $leaf $x $y [llength $members]]
}

# Draw the branches
# Each row of leaves hangs on an M6 branch whose driver stands on the trunk
# column at the row's mean height.
set branch_y {}
dict for {row leaves} $leaf_rows {
  if {[llength $leaves] == 0} {
    continue
  }
  set sum_y 0.0
  foreach leaf $leaves {
    set sum_y [expr {$sum_y + [lindex $leaf 2]}]
  }
  dict set branch_y $row [expr {$sum_y / [llength $leaves]}]
  set branch_net [new_clock_net $block clock_branch_$row]
  foreach leaf $leaves {
    lassign $leaf name x y
    lappend trunk_buffers [add_clock_buffer $block clock_leaf_buffer_$name [dict get $cells leaf] \
      $x $y $branch_net [$block findNet clock_leaf_$name]]
  }
}

# Draw the trunk
# The root at the clock pin drives the M5 trunk up the centre column to the
# spine buffer on the middle branch. That wire is shared by every register,
# so its length costs no skew. The spine buffer drives a feed buffer for
# each row on the trunk column, and the feed drives the row's branch buffer
# and its clock gates. A clock gate has the drive of a small buffer, so the
# tree below it takes one level more than that below a leaf buffer, and every
# register is then six cells from the pin.
set trunk_net [new_clock_net $block clock_trunk]
set spine_net [new_clock_net $block clock_spine]
set spine_y [dict get $branch_y middle]
lappend trunk_buffers [add_clock_buffer $block clock_root [dict get $cells root] \
  $trunk_x [expr {$core_y0 + 0.27}] $clock_net $trunk_net]
lappend trunk_buffers [add_clock_buffer $block clock_spine_buffer [dict get $cells spine] \
  $trunk_x [expr {$spine_y - 0.54}] $trunk_net $spine_net]
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
dict for {row y} $branch_y {
  set feed_net [new_clock_net $block clock_feed_$row]
  lappend trunk_buffers [add_clock_buffer $block clock_feed_buffer_$row [dict get $cells feed] \
    $trunk_x [expr {$row eq "middle" ? $y - 1.08 : $y - 0.54}] $spine_net $feed_net]
  lappend trunk_buffers [add_clock_buffer $block clock_branch_buffer_$row [dict get $cells branch] \
    $trunk_x $y $feed_net [$block findNet clock_branch_$row]]
  if {![dict exists $gates $row]} {
    continue
  }

  # Hang the row's clock gates on its feed
  # The worst setup paths run from ungated registers into the accumulators
  # behind the clock gates. With the gates on a feed buffer of their own,
  # the two clock paths parted at the spine buffer, and on-chip variation on
  # the two feed buffers cost those paths about 20 ps at the slow corner
  # (runs signoff-5 and signoff-6).
  set gate_pins [dict get $gates $row]
  set gate_net $feed_net
  foreach iterm $gate_pins {
    set inst [$iterm getInst]
    $inst swapMaster $gate_master
    $iterm disconnect
    $iterm connect $gate_net
    lappend gate_cells [$inst getName]
  }
}

# Legalize the trunk buffers and keep them
detailed_placement
foreach inst $trunk_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
foreach name $gate_cells {
  set_dont_touch [get_cells $name]
}

# Route the trunk wide and high
# Nets above the leaf buffers take the clock layers (MIN_CLK_ROUTING_LAYER up).
# The kit's width tables allow no double width, so the rule takes the next
# width that they list, with the spacing that it needs. M2 and M4 get a still
# wider rule, which keeps the router from running the trunk along them
# between the clock gates. The ways into pins are written as taper. M3 keeps
# its own width, because a taper there joins a wide and a narrow wire in one
# shape, which the kit's rule that M3 shapes be rectangles forbids.
create_ndr -name clock_trunk -width {M2 0.162 M4 0.216 M5 0.12 M6 0.16} \
  -spacing {M2 0.054 M4 0.072 M5 0.072 M6 0.096}
foreach net [$block getNets] {
  if {[regexp {^(clk_core|clock_trunk|clock_spine|clock_feed_.*|clock_branch_.*)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Build the trees below the leaves and the clock gates
# The gated nets are listed too, because the tree builder leaves a net that
# it is not given unbuffered.
set gated_nets {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  set gated_pin [$inst findITerm GCLK]
  if {$clock_pin != "NULL" && $gated_pin != "NULL" && [$gated_pin getNet] != "NULL"} {
    lappend gated_nets [[$gated_pin getNet] getName]
  }
}
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
set ::env(CTS_ARGS) [concat [list -clk_nets [concat $leaf_nets $gated_nets] \
  -buf_list $::env(CTS_BUF_LIST) -apply_ndr none] $tool_args]
puts "Clock trunk: [llength $trunk_buffers] buffers, [llength $leaf_nets] leaves, [llength $gated_nets] gated nets"
