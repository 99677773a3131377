# ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stem [file rootname $::env(ECO_SOURCE)]
read_db $::env(ECO_SOURCE)
read_sdc $source_stem.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $source_stem.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off's fanout limit and the spread of arrivals between leaves
set max_fanout 24
set arrival_spread 9.0
set arrival_limit 10.0
set slow_corner [lindex $::env(CORNERS) 0]

proc sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# Tell whether a sink clocks an SRAM through its own buffer
proc clocks_macro {iterm} {
  set output [[$iterm getInst] findITerm Y]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    return 0
  }
  foreach load [sinks [$output getNet]] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Find the clock nets over the limit
set overloaded {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [sinks $net]] > $max_fanout} {
    lappend overloaded $net
    puts [format "Clock net %s drives %d sinks" [$net getName] [llength [sinks $net]]]
  }
}

# Write the result as the input of the finish stage
# The finish stage copies its constraints from the routing stage, which this
# work folder lacks, so the final name is written here too.
proc write_result {source_stem} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  foreach stage {6_1_fill 6_final} {
    file copy -force $source_stem.sdc $::env(RESULTS_DIR)/$stage.sdc
  }
  puts "ECO written to $::env(RESULTS_DIR)/6_1_fill.odb"
}

# Find the nets that routing left with violations
# The router's last report names the nets of each violation. A violation with
# no signal net among them cannot be mended by routing again, so it stops the
# stage.
set violating {}
set drc_source $::env(ECO_ROUTE_DRC)
if {![file exists $drc_source]} {
  utl::error FLW 73 "No routing violation report $drc_source"
}
set report [open $drc_source]
set violations 0
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set nets {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 74 "A routing violation involves no signal net: $line"
  }
  lappend violating {*}$nets
}
close $report
set violating [lsort -unique $violating]
puts "Routing left $violations violations on [llength $violating] nets"
foreach net $violating {
  puts "Route again: [$net getName]"
}

# Connections of every signal net, and the master and place of every instance
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
    }
  }
  return $pins
}

proc inst_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Repair slew and capacitance on the routed extraction
# The repair after global routing judges the global routes, and detailed
# routing can take a longer way round: the top's test mode net to
# u_cluster3 read 139 ps of slew at sign-off against 120 ps, where its
# global route met the limit. The test inputs' case analysis is lifted, as
# for that repair, since the timer gives a constant net no slew. New and
# resized cells are legalized with every other cell locked, and their nets
# are routed again below.
set test_ports [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
unset_case_analysis $test_ports
set pins_before [net_pins $block]
set places_before [inst_places $block]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set repaired {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    lappend new_cells $inst
  } elseif {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
set pins_after [net_pins $block]
set places_after [inst_places $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend repaired [$block findNet $name]
  }
}
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend repaired [$iterm getNet]
      }
    }
  }
}
set repaired [lsort -unique $repaired]
set_case_analysis 0 $test_ports
puts [format "Routed repair: %d cells added or resized, %d nets to route again" [llength $new_cells] [llength $repaired]]
foreach net $repaired {
  puts "Route again: [$net getName]"
}

# A layout with nothing to mend passes through as it is
set moves {}
set watched {}
if {[llength $overloaded] == 0 && [llength $violating] == 0 && [llength $repaired] == 0} {
  global_route -end_incremental
  puts "No clock net drives more than $max_fanout sinks, routing left no violation and no net is over its limits: the ECO changes nothing."
} else {

  # Choose a sink and a neighbouring leaf for each overloaded net
  # Neighbours hang on the same feed net. SRAM clock buffers are moved first,
  # because such a move shifts the clock of one SRAM and of no register.
  foreach net $overloaded {
    set driver [[$net getFirstOutput] getInst]
    set feed [[$driver findITerm A] getNet]
    set best {}
    foreach neighbour_driver [lsort -unique [lmap iterm [sinks $feed] {$iterm getInst}]] {
      set output [$neighbour_driver findITerm Y]
      if {$output == "NULL" || [$output getNet] == "NULL" || [$output getNet] == $net} {
        continue
      }
      set neighbour [$output getNet]
      set neighbour_sinks [sinks $neighbour]
      if {[$neighbour getSigType] ne "CLOCK" || [llength $neighbour_sinks] >= $max_fanout} {
        continue
      }
      foreach sink [sinks $net] {
        set rank [expr {[clocks_macro $sink] ? 0 : 1}]
        set nearest {}
        foreach pin [concat [list $output] $neighbour_sinks] {
          set gap [distance $sink $pin]
          if {$nearest eq {} || $gap < [lindex $nearest 1]} {
            set nearest [list $pin $gap]
          }
        }
        lassign $nearest pin gap
        set skew [expr {abs([arrival $sink] - [arrival $pin])}]
        if {$skew > $arrival_spread} {
          continue
        }
        if {$best eq {} || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $gap < [lindex $best 1])} {
          set best [list $rank $gap $sink $neighbour $pin]
        }
      }
    }
    if {$best eq {}} {
      utl::error FLW 71 "No leaf beside [$net getName] takes a sink within $arrival_spread ps."
    }
    lassign $best rank gap sink neighbour pin
    lappend moves [list $sink $net $neighbour [arrival $sink]]
    puts [format "Move %s from %s to %s, %.1f um from %s, arrivals %.1f and %.1f ps" \
      [pin_name $sink] [$net getName] [$neighbour getName] [expr {$gap / double($dbu)}] \
      [pin_name $pin] [arrival $sink] [arrival $pin]]
  }

  # Note the arrivals at the moved sinks and the pins below them
  foreach move $moves {
    set sink [lindex $move 0]
    lappend watched [list [pin_name $sink] [arrival $sink]]
    set output [[$sink getInst] findITerm Y]
    if {$output != "NULL" && [$output getNet] != "NULL"} {
      foreach load [sinks [$output getNet]] {
        lappend watched [list [pin_name $load] [arrival $load]]
      }
    }
  }

  # Reconnect the sinks and reroute the touched nets
  # The placement stays as it is, so the fillers stay too. The touched nets
  # and those with violations lose their wires and are routed again from the
  # global routes.
  set touched [concat $violating $repaired]
  foreach move $moves {
    lassign $move sink from to
    $sink disconnect
    $sink connect $to
    lappend touched $from $to
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  # Check the routing
  set failures 0
  if {![file exists $drc_report]} {
    puts "FAIL no routing violation report"
    incr failures
  } elseif {[file size $drc_report] > 0} {
    puts "FAIL routing violations are left, see $drc_report"
    incr failures
  } else {
    puts "Detailed route: 0 violations"
  }
  set wiring_faults [check_wiring]
  if {$wiring_faults != 0} {
    puts "FAIL $wiring_faults wiring faults"
    incr failures
  }

  # Check the fanout of every clock net
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    if {[llength [sinks $net]] > $max_fanout} {
      puts [format "FAIL clock net %s drives %d sinks" [$net getName] [llength [sinks $net]]]
      incr failures
    }
  }
  foreach move $moves {
    lassign $move sink from to
    puts [format "Clock net %s drives %d sinks, %s drives %d" [$from getName] [llength [sinks $from]] \
      [$to getName] [llength [sinks $to]]]
  }
  puts "Clock fanout: $clock_nets clock nets checked against $max_fanout"

  # Compare the arrivals at the slow corner on the extracted layout
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file $::env(RESULTS_DIR)/6_eco.spef
  write_spef $spef_file
  read_spef $spef_file
  foreach pin $watched {
    lassign $pin name before
    set after [get_property [get_pins $name] arrival_max_rise]
    set change [expr {$after - $before}]
    puts [format "Arrival at %s (%s): %.1f ps before, %.1f ps after, %+.1f ps" $name $slow_corner $before $after $change]
    if {abs($change) > $arrival_limit} {
      puts "FAIL arrival at $name moved by more than $arrival_limit ps"
      incr failures
    }
  }
  report_clock_skew -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {$failures > 0} {
    utl::error FLW 72 "The ECO fails $failures checks."
  }
}
write_result $source_stem
