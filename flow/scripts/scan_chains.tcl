# Scan chain connections

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 20 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the cells that drive it
# The floorplan gives each port buffer of a constant output its own tie cell,
# so a tie cell is left driving nothing unless the removal goes on upstream.
proc remove_unread_net {net} {
  set drivers {}
  set readers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input [lsort -unique $inputs] {
      remove_unread_net $input
    }
  }
}

# Free a scan output port from the constant that the netlist gives it
proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return
  }
  $bterm disconnect
  remove_unread_net $net
}

# Map each flip-flop to its clock
proc scan_clock_map {} {
  if {[llength $::env(SCAN_CHAINS)] % 3 != 0} {
    utl::error FLW 23 "SCAN_CHAINS must list clock, first bit and count for each clock."
  }
  set clock_of {}
  foreach {clock first_bit chain_count} $::env(SCAN_CHAINS) {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [sta::sta_to_db_inst $cell] $clock
    }
  }
  return $clock_of
}

# Scan flip-flops of one clock, each with its location
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

# Tell whether a flip-flop samples a register of another clock
proc first_sync_stage {inst clock clock_of} {
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $clock_of $driver]
        && [dict get $clock_of $driver] ne $clock} {
      return 1
    }
  }
  return 0
}

# End no chain on the first stage of a synchronizer
# Its capture in shift would cross clock domains at the scan output.
proc end_off_synchronizer {order clock clock_of} {
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [first_sync_stage [lindex $order $swap 0] $clock $clock_of]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $order $swap]
    set order [concat [lreplace $order $swap $swap] [list $moved]]
  }
  return $order
}

# Find the net behind a port's buffer, or the port's own net
# Placement puts a buffer on each port. A chain stitched again keeps it
# between the port and the chain, so that the port's net serves the port alone.
proc port_buffer {net direction} {
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      set buffer [$iterm getInst]
    }
  }
  return $buffer
}

# Connect one chain from its scan input port to its scan output port
proc stitch_chain {block bit order} {
  set scan_in "$::env(SCAN_IN_PORT)\[$bit\]"
  set scan_out "$::env(SCAN_OUT_PORT)\[$bit\]"
  set previous [port_net $block $scan_in]
  set input_buffer [port_buffer $previous in]
  if {$input_buffer != "NULL" && [llength [$previous getITerms]] == 1} {
    set previous [[$input_buffer findITerm Y] getNet]
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] != "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
  }
  set bterm [$block findBTerm $scan_out]
  set output_buffer "NULL"
  if {[$bterm getNet] != "NULL"} {
    set output_buffer [port_buffer [$bterm getNet] out]
  }
  if {$output_buffer != "NULL" && [llength [[$bterm getNet] getITerms]] == 1} {
    set buffer_input [$output_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    return
  }
  if {[$bterm getNet] != "NULL"} {
    $bterm disconnect
  }
  $bterm connect $previous
}

# Check that no scan input is left open
proc check_scan_inputs {block} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL"} {
      utl::error FLW 22 "Scan flip-flop [$inst getName] is on no chain."
    }
  }
}
