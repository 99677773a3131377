# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set radius $::env(SPARE_RADIUS)

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cover a set of points with diamonds of the given radius
# The distance is measured along the rows and columns, as a wire runs. The
# centres are taken from a grid of the given pitch over the points. Five
# covers are drawn and the one with fewest centres is kept: the greedy one
# takes the centre that reaches most of the points still uncovered, and four
# sweeps take the points from each side in turn, and for each point still
# uncovered the centre within its reach that reaches most. The sweeps do
# better on the narrow PE fences, the greedy cover on wide areas.
proc cover_points {points radius pitch} {
  set bins {}
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend bins [expr {int(floor($x / $radius))}],[expr {int(floor($y / $radius))}] $index
    incr index
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]

  # List the points that each candidate centre reaches, and the reverse
  # The grid spans the registers. A register that no open centre on it
  # reaches, as one over a macro before legalization, gets the grid's points
  # outside that span within its reach as well.
  set candidates {}
  set reached {}
  set counts {}
  set reachers [lrepeat [llength $points] {}]
  set grid {}
  set i 0
  for {set x $x0} {$x <= $x1 + $pitch / 2} {set x [expr {$x + $pitch}]} {
    set j 0
    for {set y $y0} {$y <= $y1 + $pitch / 2} {set y [expr {$y + $pitch}]} {
      dict set grid $i,$j 1
      add_candidate $x $y
      incr j
    }
    incr i
  }
  foreach point_reachers $reachers point $points {
    if {[llength $point_reachers] > 0} {
      continue
    }
    lassign $point px py
    set steps [expr {int(ceil($radius / $pitch))}]
    set pi [expr {int(round(($px - $x0) / $pitch))}]
    set pj [expr {int(round(($py - $y0) / $pitch))}]
    for {set i [expr {$pi - $steps}]} {$i <= $pi + $steps} {incr i} {
      for {set j [expr {$pj - $steps}]} {$j <= $pj + $steps} {incr j} {
        set x [expr {$x0 + $i * $pitch}]
        set y [expr {$y0 + $j * $pitch}]
        if {[dict exists $grid $i,$j] || abs($x - $px) + abs($y - $py) > $radius} {
          continue
        }
        dict set grid $i,$j 1
        add_candidate $x $y
      }
    }
  }

  # A point that no open centre reaches even so is left to its neighbours'
  # clusters and reported. The distance check after routing judges it.
  set unreached {}
  foreach point_reachers $reachers point $points {
    if {[llength $point_reachers] == 0} {
      lappend unreached [format "(%.2f, %.2f)" {*}$point]
    }
  }
  if {[llength $unreached] > 0} {
    utl::warn FLW 63 "[llength $unreached] registers have no open place for a spare cluster within\
      [format %.2f $radius] um, at [join [lrange $unreached 0 4] {, }]."
  }

  set orders [list {}]
  foreach axis {0 1} {
    set position -1
    set sweep [lmap entry [lsort -real -index 0 [lmap point $points { list [lindex $point $axis] [incr position] }]] {
      lindex $entry 1
    }]
    lappend orders $sweep [lreverse $sweep]
  }

  set cover {}
  foreach anchors $orders {
    set centers [drop_redundant [cover_with $anchors $reached $reachers $counts] $reached [llength $points]]
    if {[llength $cover] == 0 || [llength $centers] < [llength $cover]} {
      set cover $centers
    }
  }
  return [lmap index $cover { lindex $candidates $index }]
}

# Take a grid point as a candidate centre if a cluster may stand there and
# it reaches a point
# It adds to the lists of the calling cover_points.
proc add_candidate {x y} {
  upvar candidates candidates reached reached counts counts reachers reachers bins bins points points radius radius
  if {[cluster_blocked $x $y]} {
    return
  }
  set near [points_near $bins $points [list $x $y] $radius]
  if {[llength $near] == 0} {
    return
  }
  set candidate [llength $candidates]
  lappend candidates [list $x $y]
  lappend reached $near
  lappend counts [llength $near]
  foreach other $near {
    lset reachers $other end+1 $candidate
  }
}

# Drop each centre whose points the other centres reach too
proc drop_redundant {centers reached point_count} {
  set depth [lrepeat $point_count 0]
  foreach center $centers {
    foreach point [lindex $reached $center] {
      lset depth $point [expr {[lindex $depth $point] + 1}]
    }
  }
  set kept {}
  foreach center $centers {
    set needed 0
    foreach point [lindex $reached $center] {
      if {[lindex $depth $point] == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $center
      continue
    }
    foreach point [lindex $reached $center] {
      lset depth $point [expr {[lindex $depth $point] - 1}]
    }
  }
  return $kept
}

# Draw one cover from the lists of reach
# Without anchors every candidate is open, which gives the greedy cover.
proc cover_with {anchors reached reachers counts} {
  set covered [lmap point_reachers $reachers { expr {[llength $point_reachers] == 0} }]
  set left [llength [lsearch -all -exact $covered 0]]
  set everyone {}
  for {set index 0} {$index < [llength $counts]} {incr index} {
    lappend everyone $index
  }
  set centers {}
  set next 0
  while {$left > 0} {
    if {[llength $anchors] > 0} {
      set anchor [lindex $anchors $next]
      incr next
      if {[lindex $covered $anchor]} {
        continue
      }
      set open [lindex $reachers $anchor]
    } else {
      set open $everyone
    }
    set best -1
    set best_count -1
    foreach candidate $open {
      if {[lindex $counts $candidate] > $best_count} {
        set best $candidate
        set best_count [lindex $counts $candidate]
      }
    }
    foreach other [lindex $reached $best] {
      if {[lindex $covered $other]} {
        continue
      }
      lset covered $other 1
      incr left -1
      foreach candidate [lindex $reachers $other] {
        lset counts $candidate [expr {[lindex $counts $candidate] - 1}]
      }
    }
    lappend centers $best
  }
  return $centers
}

# List the points within the radius of one point
proc points_near {bins points point radius} {
  lassign $point x y
  set column [expr {int(floor($x / $radius))}]
  set row [expr {int(floor($y / $radius))}]
  set near {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach index [dict get $bins $key] {
        lassign [lindex $points $index] px py
        if {abs($px - $x) + abs($py - $y) <= $radius} {
          lappend near $index
        }
      }
    }
  }
  return $near
}

# Say whether a cluster centred on a point would stand on a macro, a
# partition or a placement blockage, or within SPARE_CLEARANCE (um) of one
# The legalizer would otherwise split the cluster to both sides of the
# obstacle, and its halves would lie farther from the registers than the
# cover assumed.
proc cluster_blocked {x y} {
  set x0 [expr {$x - $::spare_half_width - $::spare_clearance}]
  set x1 [expr {$x + $::spare_half_width + $::spare_clearance}]
  set y0 [expr {$y - $::spare_row_height - $::spare_clearance}]
  set y1 [expr {$y + $::spare_row_height + $::spare_clearance}]
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Sort the registers by clock and fence group
# A register belongs to the first clock of the scan chains that reaches it.
set register_sets {}
set seen {}
foreach {clock first_bit chain_count} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set group [$inst getGroup]
    set group_name [expr {$group == "NULL" ? "" : [$group getName]}]
    dict lappend register_sets [list $clock $group_name] [inst_center $inst]
  }
}

# Choose the cells of a cluster
# The flow sources this hook inside a procedure, so the cluster procedure
# finds them in the global namespace.
set ::spare_gates {}
foreach {kind master_name copies} $::env(SPARE_GATES) {
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 60 "Spare cell $master_name is not in the libraries."
  }
  lappend ::spare_gates $kind $master $copies
}
lassign $::env(SPARE_FLOP) flop_name ::spare_flop_copies
set ::spare_flop_master [$db findMaster $flop_name]
set ::spare_tie_master [$db findMaster $::env(SPARE_TIE)]
if {$::spare_flop_master == "NULL" || $::spare_tie_master == "NULL"} {
  utl::error FLW 61 "Spare cell $flop_name or $::env(SPARE_TIE) is not in the libraries."
}
set ::spare_scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Footprint of a cluster: its wider row, half each side of the centre, and a
# row above and below it
set dbu [$block getDbUnitsPerMicron]
set gate_width [expr {[$::spare_tie_master getWidth] / double($dbu)}]
foreach {kind master copies} $::spare_gates {
  set gate_width [expr {$gate_width + $copies * [$master getWidth] / double($dbu)}]
}
set flop_width [expr {$::spare_flop_copies * [$::spare_flop_master getWidth] / double($dbu)}]
set ::spare_half_width [expr {max($gate_width, $flop_width) / 2.0}]
set ::spare_row_height [expr {[$::spare_flop_master getHeight] / double($dbu)}]
set ::spare_clearance $::env(SPARE_CLEARANCE)

# Boxes where no cluster may stand: macros and partitions with their halos,
# and placement blockages
set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo == "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lassign $margins left bottom right top
  lappend ::spare_blocked [list [expr {([$box xMin] - $left) / double($dbu)}] [expr {([$box yMin] - $bottom) / double($dbu)}] \
    [expr {([$box xMax] + $right) / double($dbu)}] [expr {([$box yMax] + $top) / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "Spare cluster footprint %.2f x %.2f um, kept %.2f um clear of %d macros, partitions and blockages" \
  [expr {2 * $::spare_half_width}] [expr {2 * $::spare_row_height}] $::spare_clearance [llength $::spare_blocked]]

# Set down the cells of one cluster in two rows about its centre
# Legalization moves them onto the rows, into the fence group when given.
proc add_cluster {block cluster x y clock_net group} {
  set dbu [$block getDbUnitsPerMicron]
  set tie [odb::dbInst_create $block $::spare_tie_master spare_${cluster}_tie_0]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set kept [list $tie]

  foreach {kind master copies} $::spare_gates {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
      lappend kept $inst
    }
  }

  # Tie the scan input low as well until the restitch after the tree puts the
  # flip-flop on a chain, so that the placed design has no open input.
  set flops {}
  for {set copy 0} {$copy < $::spare_flop_copies} {incr copy} {
    set inst [odb::dbInst_create $block $::spare_flop_master spare_${cluster}_flop_$copy]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SI] connect $tie_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $::spare_scan_enable
    lappend flops $inst
  }

  # Put the flip-flops in the lower row and the gates in the upper one
  set rows [list $flops $cells]
  foreach row_cells $rows offset {-0.27 0.0} {
    set width 0.0
    foreach inst $row_cells {
      set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set left [expr {$x - $width / 2.0}]
    foreach inst $row_cells {
      $inst setLocation [expr {round($left * $dbu)}] [expr {round(($y + $offset) * $dbu)}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth] / double($dbu)}]
      if {$group != "NULL"} {
        $group addInst $inst
      }
    }
  }
  foreach inst $kept {
    set_dont_touch [get_cells [$inst getName]]
  }
  return [expr {[llength $cells] + [llength $flops]}]
}

# Place clusters over the registers of each clock and fence group
# Each cluster takes the clock of the registers that it serves, at the clock
# port, so that the tree takes its flip-flops as sinks. The scan restitch
# after the tree puts them on that clock's chains. Each fence gets clusters
# of its own. The fences come first, and registers outside them that a
# fence's cluster already reaches get no cluster of their own, since the
# channels between the fences are too narrow for one.
set before [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isCore] ? 1 : [continue]} }]]
set cluster 0
set spare_cells 0
set centers_of {}
set keys [lsort [dict keys $register_sets]]
set keys [concat [lsearch -all -inline -not -index 1 -exact $keys {}] [lsearch -all -inline -index 1 -exact $keys {}]]
foreach key $keys {
  lassign $key clock group_name
  set clock_port [$block findBTerm $clock]
  if {$clock_port == "NULL" || [$clock_port getNet] == "NULL"} {
    utl::error FLW 62 "Clock $clock has no port net for its spare flip-flops."
  }
  set registers [dict get $register_sets $key]
  set reached [expr {$group_name eq "" && [dict exists $centers_of $clock] ? [dict get $centers_of $clock] : {}}]
  set open [lmap point $registers {
    lassign $point x y
    set near 0
    foreach center $reached {
      if {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) <= $radius} {
        set near 1
        break
      }
    }
    expr {$near ? [continue] : $point}
  }]

  set group [expr {$group_name eq "" ? "NULL" : [$block findGroup $group_name]}]

  # Cover at up to 1 um inside the radius
  # The heuristic covers are not monotonic in the radius, so the smallest
  # radius of those that give the fewest clusters is kept.
  set centers {}
  foreach shrink {1.0 0.75 0.5 0.25 0.0} {
    if {[llength $open] == 0} {
      break
    }
    set trial [cover_points $open [expr {$radius - $shrink}] 1.0]
    if {[llength $centers] == 0 || [llength $trial] < [llength $centers]} {
      set centers $trial
    }
  }
  foreach center $centers {
    lassign $center x y
    incr spare_cells [add_cluster $block $cluster $x $y [$clock_port getNet] $group]
    incr cluster
    dict lappend centers_of $clock $center
  }
  puts [format "Spare clusters for %-8s %-6s %3d, over %4d registers, %4d of them open" $clock \
    [expr {$group_name eq "" ? "-" : $group_name}] [llength $centers] [llength $registers] [llength $open]]
}

# Join the supply pins of the new cells
global_connect

dict for {clock centers} $centers_of {
  puts "Spare clusters on $clock: [llength $centers]"
}
puts [format "Spare cells: %d clusters, %d cells, %.2f%% of the %d cells placed so far" $cluster $spare_cells \
  [expr {100.0 * $spare_cells / ($before + $spare_cells)}] [expr {$before + $spare_cells}]]
