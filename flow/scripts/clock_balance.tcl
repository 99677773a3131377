# Clock leaf balancing by cell size

# Find the net at the head of a register's clock tree
# The head is a leaf net (clock_leaf_*) or the output of a clock gate.
proc clock_group_head {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[string match clock_leaf_* [$net getName]]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] != "NULL"} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# Mean late arrival at the registers below each head net, in the time unit
proc clock_group_latencies {} {
  set block [ord::get_db_block]
  set sums {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net == "NULL"} {
      continue
    }
    set head [clock_group_head $net]
    if {$head == "NULL"} {
      continue
    }
    dict lappend sums [$head getName] $arrival
  }
  set means {}
  dict for {name arrivals} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Tell whether a clock net drives any buffer
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Raise every clock gate that drives buffers to the second size
# An ICGx1 on a line store's read gate gave the inputs of its three leaf
# buffers 121 ps of slew at sign-off, over the 120 ps limit, so such a gate
# never takes the smallest size.
proc raise_buffer_gates {} {
  set raised 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net == "NULL" || ![drives_buffers $net]} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
    $inst setDoNotTouch $kept
    incr raised
  }
  puts "Clock balance: $raised clock gates that drive buffers raised to ICGx2"
}

# Worst slew at the pins of a clock net, in the time unit
proc clock_net_slew {net} {
  set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
  if {[llength $pins] == 0} {
    utl::error FLW 60 "Clock net [$net getName] has no pins in the timer."
  }
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Tell whether a driver leaves its own net or the net at its input with a
# slew above the aim (CLOCK_SLEW_AIM)
proc clock_driver_over_aim {inst} {
  foreach name {GCLK Y CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [clock_net_slew [$iterm getNet]] > $::env(CLOCK_SLEW_AIM)} {
      return 1
    }
  }
  return 0
}

# Step the cell that drives a head net one size up or down
# Leaf buffers and clock gates move along their own ladders of sizes. A step
# that leaves the driver's net or its input net with a slew above the aim is
# taken back, so that a leaf buffer stays strong enough for a wide leaf and a
# larger one does not load its feed too much.
proc step_clock_driver {net step} {
  set ladders {
    {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  }
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $master]
    if {$index < 0} {
      continue
    }
    set next [expr {$index + $step}]
    if {$next < 0 || $next >= [llength $ladder]} {
      return 0
    }

    if {$next == 0 && [string match ICG* $master] && [drives_buffers $net]} {
      return 0
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
    set taken [expr {![clock_driver_over_aim $inst]}]
    if {!$taken} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setDoNotTouch $kept
    return $taken
  }
  return 0
}

# Even out the mean arrivals of the clock groups
# Groups more than a tolerance from the target (by default the mean of all
# groups) step their driver one size towards it, round by round, until none
# moves. A group that would step back stays where it is, since one step then
# spans its tolerance. The sizes of the round nearest the target are kept,
# because a step also changes the load on the shared feed.
proc balance_clock_groups {tolerance rounds {target_proc ""}} {
  set last_step {}
  set best_error 1e30
  set best_sizes {}
  raise_buffer_gates
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [clock_group_latencies]
    set values [dict values $means]
    if {$target_proc eq ""} {
      set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    } else {
      set target [$target_proc]
    }
    set error [expr {max($target - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $target)}]
    puts [format "Clock balance round %d: %d groups, mean arrival %.1f to %.1f, target %.1f" \
      $round [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
    if {$error < $best_error} {
      set best_error $error
      set best_sizes [clock_driver_sizes [dict keys $means]]
    }
    if {$round == $rounds} {
      break
    }
    set moved 0
    dict for {name mean} $means {
      set net [[ord::get_db_block] findNet $name]
      set step 0
      if {$mean < $target - $tolerance} {
        set step -1
      } elseif {$mean > $target + $tolerance} {
        set step 1
      }
      if {$step == 0 || ([dict exists $last_step $name] && [dict get $last_step $name] == -$step)} {
        continue
      }
      if {[step_clock_driver $net $step]} {
        dict set last_step $name $step
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
  }

  # Restore the sizes of the best round
  dict for {inst master} $best_sizes {
    if {[$inst getMaster] ne $master} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $kept
    }
  }
  estimate_parasitics -placement
  puts [format "Clock balance: groups within %.1f of the target" $best_error]
}

# The driver and its cell for each head net
proc clock_driver_sizes {names} {
  set sizes {}
  foreach name $names {
    set inst [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
    dict set sizes $inst [$inst getMaster]
  }
  return $sizes
}
