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

# Give each clock pin the hold uncertainty that brings the two readings together
# The layout tool's own extraction read the hold slack of some registers, those
# behind the south clock gates most, up to 15 ps better than the kit's rules in
# the open tool, which sign-off extracts with, and at the top that of the
# partitions' inputs up to 15 ps better. Where it reads a register or a
# partition better, its clock pin takes the difference on top of the clock's
# hold uncertainty, so that a repair on the tool's own extraction aims at the
# lower reading.
proc calibrate_routed_hold {} {
  extract_routed reference
  set reference [register_hold_slacks]
  extract_own own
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

# Give the calibrated registers the clock's hold uncertainty again
proc restore_routed_hold {} {
  foreach pin $::calibrated_clock_pins {
    set_clock_uncertainty -hold $::env(CLOCK_HOLD_UNCERTAINTY) [get_pins $pin]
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
