# SRAM clock pins on the register trees

# Disconnect the clock pins of the SRAMs on a net and return them with it
# Hardened partitions keep their clock pins, which the top's spine drives.
proc take_macro_clock_pins {block net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$iterm isInputSignal] && [string match fake* [$master getName]]} {
      lappend pins [list $iterm $net]
    }
  }
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  return $pins
}

# Tell whether a clock net lies under the given source net without a clock gate
proc under_source {net source} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net == $source} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Hang each pin beside the nearest buffer that clocks registers of its own
# clock without a gate. The pin then sees about the latency of the registers
# around it.
proc hang_macro_clock_pins {block pins} {
  foreach pin $pins {
    lassign $pin iterm source
    set pin_box [$iterm getBBox]
    set best "NULL"
    set best_distance 1e18
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output == "NULL" || [$output getNet] == "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set net [$output getNet]
      set clocks_registers 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm GCLK] == "NULL"} {
          set clocks_registers 1
          break
        }
      }
      if {!$clocks_registers} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$distance < $best_distance && [under_source [[$inst findITerm A] getNet] $source]} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best == "NULL"} {
      utl::error FLW 40 "No clock buffer of registers for [[$iterm getInst] getName]."
    }
    # Give the pin a buffer of its own beside the nearest one of the tree
    # An SRAM clock pin carries more than a register's, so it does not join
    # a cluster, whose slew it would spoil. A far pin gets a chain of them
    # from the feed of the leaves, one every 50 um or so, so that the leaf
    # nets carry no long wire. The chain's first buffer stands beside the
    # leaf buffer whose feed it taps, so that the feed carries none either.
    set dbu [$block getDbUnitsPerMicron]
    set source_net [[$best findITerm A] getNet]
    lassign [$best getLocation] x0 y0
    set stages 1
    if {$best_distance > 20 * $dbu} {
      set stages [expr {int(ceil(($best_distance / double($dbu)) / 50.0))}]
      set leaf_driver [$source_net getFirstOutput]
      if {$leaf_driver != "NULL" && [[$leaf_driver getInst] findITerm A] != "NULL"} {
        set leaf_buffer [$leaf_driver getInst]
        set source_net [[$leaf_buffer findITerm A] getNet]
        lassign [$leaf_buffer getLocation] x0 y0
      }
    }
    set x1 [$pin_box xMin]
    set y1 [$pin_box yMin]
    set master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]
    set net $source_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {$stages == 1 ? 1.0 : double($stage - 1) / $stages}]
      set name "clock_macro_buffer_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]_$stage"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    puts [format "Clock pin %s/%s hangs on %s through %d buffers, %.1f um from the nearest of the tree" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$source_net getName] $stages \
      [expr {$best_distance / double($dbu)}]]
  }
}
