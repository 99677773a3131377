# Hold of the routed layout against an extraction with the kit's rules

# Extract the routed layout with the kit's rules in the open tool
proc extract_routed {name} {
  set work $::env(OBJECTS_DIR)/routed_hold
  file mkdir $work
  write_def $work/$name.def
  set ::env(EXTRACT_DEF) $work/$name.def
  set ::env(EXTRACT_SPEF) $work/$name.spef
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  exec $::env(EXTRACTION_EXE) -no_init -no_splash -threads 1 -exit \
    $::env(LAYOUT_SCRIPTS)/extract_routed.tcl > $work/$name.log 2>@1
  read_spef $work/$name.spef
}

# Take the layout tool's own extraction
proc extract_own {name} {
  set work $::env(OBJECTS_DIR)/routed_hold
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/$name.spef
  read_spef $work/$name.spef
}

# Worst hold slack at each register's or partition's clock pin, in the user's time unit
proc register_hold_slacks {} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $::env(ROUTED_HOLD_WINDOW)] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [[sta::sta_to_db_inst [$pin instance]] getName]
    set clock_pin [lindex [get_pins -quiet [list $instance/CLK $instance/clk_core]] 0]
    if {$clock_pin eq ""} {
      continue
    }
    set clock_pin [get_full_name $clock_pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $clock_pin] || $slack < [dict get $slacks $clock_pin]} {
      dict set slacks $clock_pin $slack
    }
  }
  return $slacks
}

# Early arrivals at each clock tree cell, in the user's time unit
# A clock tree cell is a buffer or clock gate between two clock nets. Each
# entry holds the cell's input and output arrival and the cell that drives
# its input.
proc clock_cell_arrivals {} {
  set inputs {}
  set outputs {}
  set parents {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      set arrival [get_property $pin arrival_min_rise]
      if {$arrival eq ""} {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "output"} {
        set driver $instance
        dict set outputs $instance $arrival
      } else {
        lappend loads $instance
        dict set inputs $instance $arrival
      }
    }
    foreach instance $loads {
      dict set parents $instance $driver
    }
  }
  set arrivals {}
  dict for {instance output} $outputs {
    if {[dict exists $inputs $instance]} {
      dict set arrivals $instance [list [dict get $inputs $instance] $output [dict get $parents $instance]]
    }
  }
  return $arrivals
}

# Scale the delay of each clock tree cell so that the tree arrives as on the kit's rules
# Cells are taken in the order of their arrival. A cell's delay is scaled so
# that its output arrives where the kit's rules put it, given the shift that
# the cells above it have already made at its input. The clock's own derates
# stay as the base of each scale.
proc derate_clock_cells {reference own} {
  set ::derated_clock_cells {}
  set order [lsort -real -index 1 [lmap {name times} $own {list $name [lindex $times 1]}]]
  set shifts {}
  set largest 0.0
  foreach entry $order {
    set name [lindex $entry 0]
    if {![dict exists $reference $name]} {
      continue
    }
    lassign [dict get $own $name] own_input own_output parent
    lassign [dict get $reference $name] reference_input reference_output
    set input_shift [expr {[dict exists $shifts $parent] ? [dict get $shifts $parent] : 0.0}]
    set delay [expr {$own_output - $own_input}]
    set wanted [expr {$reference_output - $own_input - $input_shift}]
    if {$delay <= 0.0 || abs($wanted - $delay) < 0.5} {
      dict set shifts $name [expr {$input_shift}]
      continue
    }
    set scale [expr {min(2.0, max(0.5, $wanted / $delay))}]
    set cell [get_cells $name]
    set_timing_derate -cell_delay -early [expr {$::clock_derate_early * $scale}] $cell
    set_timing_derate -cell_delay -late [expr {$::clock_derate_late * $scale}] $cell
    lappend ::derated_clock_cells $cell
    dict set shifts $name [expr {$input_shift + ($scale - 1.0) * $delay}]
    set largest [expr {max($largest, abs($wanted - $delay))}]
  }
  puts [format "Routed hold: %d clock tree cells scaled to the kit's rules, by up to %.1f" \
          [llength $::derated_clock_cells] $largest]
}

# The clock's own cell derates, from the design rules
proc read_clock_derates {} {
  set rules [open $::env(CONSTRAINTS_DIR)/design_rules.sdc]
  set text [read $rules]
  close $rules
  if {![regexp -line {^set_timing_derate -cell_delay -early ([0-9.]+)$} $text -> ::clock_derate_early] ||
      ![regexp -line {^set_timing_derate -cell_delay -late ([0-9.]+)$} $text -> ::clock_derate_late]} {
    utl::error FLW 92 "design_rules.sdc gives no global cell derates."
  }
}

# Bring the layout tool's reading of hold to the kit's rules
# The layout tool's own extraction read the hold slack of some registers, those
# behind the south clock gates most, up to 15 ps better than the kit's rules in
# the open tool, which sign-off extracts with, and at the top that of the
# partitions' inputs up to 15 ps better. Most of the gap lies in the clock
# tree, so the tree's cells are first scaled to arrive as on the kit's rules.
# That moves a launching and a capturing register on the same leaf alike. A
# hold uncertainty on each clock pin had put the whole gap of a register's
# worst input on its scan input too, and 66 of the partition's 109 routed hold
# buffers went to inputs that met the margin on the kit's rules. Where the
# tool still reads a register or a partition better, its clock pin then takes
# the rest of the difference on top of the clock's hold uncertainty.
proc calibrate_routed_hold {} {
  read_clock_derates
  extract_routed reference
  set reference_arrivals [clock_cell_arrivals]
  set reference [register_hold_slacks]
  extract_own own
  derate_clock_cells $reference_arrivals [clock_cell_arrivals]
  set own [register_hold_slacks]
  set ::calibrated_clock_pins {}
  set largest 0.0
  dict for {clock_pin slack} $reference {
    if {![dict exists $own $clock_pin]} {
      continue
    }
    set gap [expr {[dict get $own $clock_pin] - $slack}]
    if {$gap <= 0} {
      continue
    }
    set_clock_uncertainty -hold [expr {$::env(CLOCK_HOLD_UNCERTAINTY) + $gap}] [get_pins $clock_pin]
    lappend ::calibrated_clock_pins $clock_pin
    set largest [expr {max($largest, $gap)}]
  }
  puts [format "Routed hold: %d of %d clock pins read worse by the kit's rules, by up to %.1f" \
          [llength $::calibrated_clock_pins] [dict size $reference] $largest]
}

# Give the calibrated registers the clock's hold uncertainty again, and the tree its own derates
proc restore_routed_hold {} {
  foreach pin $::calibrated_clock_pins {
    set_clock_uncertainty -hold $::env(CLOCK_HOLD_UNCERTAINTY) [get_pins $pin]
  }
  foreach cell $::derated_clock_cells {
    set_timing_derate -cell_delay -early $::clock_derate_early $cell
    set_timing_derate -cell_delay -late $::clock_derate_late $cell
  }
}

# Report the worst hold slack on the kit's rules
proc report_routed_hold {} {
  extract_routed check
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Routed hold: worst slack %.1f by the kit's rules" $worst]
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1] {
    puts [format "  %.1f at %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}

# Hold the clock tree's cells in place
# Legalizing the new hold buffers must not move a clock cell, or the router
# reroutes a trunk net with a non-default rule, and a tapered end of such a
# net broke the kit's rule that M3 shapes be rectangles.
proc hold_clock_cells {} {
  set ::held_clock_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        lappend ::held_clock_cells $inst
        break
      }
    }
  }
  puts "Routed hold: [llength $::held_clock_cells] clock cells held in place"
}

proc release_clock_cells {} {
  foreach inst $::held_clock_cells {
    $inst setPlacementStatus PLACED
  }
}
