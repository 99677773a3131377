# Floorplan and scan check

set design $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "3_place"}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/$stage.def"}]
set failures 0
set checks 0

proc check {ok message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Find the side of the die that a point lies on
proc die_side {x y} {
  set die [[ord::get_db_block] getDieArea]
  set tolerance [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  if {abs($y - [$die yMin]) <= $tolerance} { return bottom }
  if {abs($y - [$die yMax]) <= $tolerance} { return top }
  if {abs($x - [$die xMin]) <= $tolerance} { return left }
  if {abs($x - [$die xMax]) <= $tolerance} { return right }
  return none
}

# Set the targets of the floorplan
set targets {
  pe_cluster {
    utilization 53
    aspect 2.0
    placed_utilization_max 70
    top_layer M6
    supply_layer M6
    pin_sides {exchange_west_* left exchange_east_* right * bottom}
    clock_pin clk_core
    macros {fakeram_256x64 2}
    facing {fakeram_256x64 centre}
  }
  vision_array {
    top_layer M7
    supply_layer M9
    pin_sides {pixel_* top exchange_west_* left exchange_east_* right * bottom}
    clock_pin {}
    macros {fakeram7_2048x39 1 fakeregfile_128x64 2 pe_cluster 4}
    facing {fakeram7_2048x39 east fakeregfile_128x64 outward}
    pin_lane {fakeregfile_128x64 FIFO_PIN_LANE}
    channel_max 10.0
  }
}
if {![dict exists $targets $design]} {
  puts "FAIL: no floorplan targets for $design"
  exit 1
}
set target [dict get $targets $design]

# Read the layout
if {![file exists $layout]} {
  puts "FAIL: layout $layout is missing"
  exit 1
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
puts "Checking $layout"

# Check the flow settings
check [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] \
  "signals route up to [dict get $target top_layer] (MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER))"
set limits [file join $::env(PROJECT_DIR) signoff $design.limits.toml]
set limits_text ""
if {[file exists $limits]} {
  set limits_file [open $limits]
  set limits_text [read $limits_file]
  close $limits_file
}
check [regexp "top_layer = \"[dict get $target top_layer]\"" $limits_text] \
  "the sign-off limits name [dict get $target top_layer] as the top routing layer"
check [regexp "top_supply_layer = \"[dict get $target supply_layer]\"" $limits_text] \
  "the sign-off limits name [dict get $target supply_layer] as the top supply layer"
if {[dict exists $target utilization]} {
  check [expr {abs($::env(CORE_UTILIZATION) - [dict get $target utilization]) <= 1.0}] \
    "starting utilization is within one point of [dict get $target utilization]% (CORE_UTILIZATION $::env(CORE_UTILIZATION))"
}

# Check the core shape and the placed utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area $utilization]
if {[dict exists $target aspect]} {
  set aspect [expr {double([$core dy]) / [$core dx]}]
  check [near $aspect [dict get $target aspect] 0.05] \
    [format "core is %.2f times as tall as wide" $aspect]
}
if {[dict exists $target placed_utilization_max]} {
  check [expr {$utilization <= [dict get $target placed_utilization_max]}] \
    [format "placed utilization %.1f%% is at most %d%%" $utilization [dict get $target placed_utilization_max]]
}

# Check the macros and their keep-outs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
dict for {master count} [dict get $target macros] {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  check [expr {$found == $count}] "$count $master placed (found $found)"
}
set halo_dbu [expr {round(min($halo_x, $halo_y) * [$block getDbUnitsPerMicron]) - 1}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set intruders 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isCore]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo_dbu && [$cell_box xMin] < [$box xMax] + $halo_dbu &&
        [$cell_box yMax] > [$box yMin] - $halo_dbu && [$cell_box yMin] < [$box yMax] + $halo_dbu} {
      incr intruders
    }
  }
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
  check [expr {$intruders == 0}] "no cell within the halo of [$inst getName] ($intruders found)"
}

# Check that each SRAM faces its pins towards the logic
# The pins of every SRAM of the kit lie on one edge. The partition's SRAMs face
# the centre column, the top's store faces east and the FIFO SRAMs face away
# from each other.
dict for {master facing} [dict get $target facing] {
  set group [expr {[dict exists $macros $master] ? [dict get $macros $master] : {}}]
  set group_x 0.0
  foreach inst $group {
    set box [$inst getBBox]
    set group_x [expr {$group_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $group]}]
  }
  foreach inst $group {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
      }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x [expr {$sum_x / $pins - $centre_x}]
    set pin_y [expr {$sum_y / $pins - ([$box yMin] + [$box yMax]) / 2.0}]
    switch $facing {
      centre {
        set toward [expr {([$core xMin] + [$core xMax]) / 2.0 - $centre_x}]
      }
      east {
        set toward 1.0
      }
      outward {
        set toward [expr {$centre_x - $group_x}]
      }
    }
    set ok [expr {$pin_x * $toward > 0 && abs($pin_x) > abs($pin_y)}]
    check $ok "[$inst getName] ([$inst getOrient]) faces its pins $facing"
  }
}

# Check the lane without cells in front of each FIFO SRAM's pin edge
# Filler cells, which a routed layout puts there, are left out.
if {[dict exists $target pin_lane]} {
  lassign [dict get $target pin_lane] lane_master lane_env
  set lane [expr {$::env($lane_env) * [$block getDbUnitsPerMicron]}]
  set caps [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
  set halo_x_dbu [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
  set group [expr {[dict exists $macros $lane_master] ? [dict get $macros $lane_master] : {}}]
  check [expr {[llength $group] > 0}] "$lane_master placed for the pin lane check"
  foreach inst $group {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set x1 [expr {[$box xMin] - $halo_x_dbu - $caps}]
      set x0 [expr {$x1 - $lane}]
    } else {
      set x0 [expr {[$box xMax] + $halo_x_dbu + $caps}]
      set x1 [expr {$x0 + $lane}]
    }
    set intruders 0
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isCore] || [[$cell getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 &&
          [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
        incr intruders
      }
    }
    check [expr {$intruders == 0}] [format "no cell in the %.2f um pin lane of %s (%d found)" \
      [microns $lane] [$inst getName] $intruders]
  }
}

# Check the pin sides
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side {}
  foreach {pattern pattern_side} [dict get $target pin_sides] {
    if {[string match $pattern $name]} {
      set side $pattern_side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr unplaced
    continue
  }
  set pin_box [[lindex $pins 0] getBBox]
  set found [die_side [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$found ne $side} {
    lappend misplaced "$name ($found, not $side)"
  }
}
check [expr {$unplaced == 0}] "every signal pin is placed ($unplaced unplaced)"
check [expr {[llength $misplaced] == 0}] \
  "every signal pin is on its edge ([llength $misplaced] not: [lrange $misplaced 0 4])"
set clock_pin [dict get $target clock_pin]
if {$clock_pin ne ""} {
  set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set offset [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  check [expr {abs($offset) <= 1.0}] [format "%s is at the middle of the south edge (%.2f um off)" $clock_pin $offset]
}

# Check that power pins are straps on the supply layer
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  check [expr {[dict keys $layers] eq [list [dict get $target supply_layer]]}] \
    "$net_name pins are on [dict get $target supply_layer] (found [dict keys $layers])"
}

# Check the placement against the PE fences
if {$design eq "pe_cluster"} {
  set fences 0
  set outside 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region == "NULL"} {
      continue
    }
    incr fences
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        incr outside
      }
    }
  }
  check [expr {$fences == $::env(PE_COUNT)}] "$::env(PE_COUNT) PE fences ($fences found)"
  check [expr {$outside == 0}] "every PE cell lies in its fence ($outside outside)"
}

# Check the partition channels of the top
if {$design eq "vision_array"} {
  set clusters [lsort -dictionary [lmap inst [dict get $macros pe_cluster] {$inst getName}]]
  set previous {}
  foreach name $clusters {
    set box [[$block findInst $name] getBBox]
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
      check [expr {$channel > 0 && $channel <= [dict get $target channel_max]}] \
        [format "channel west of %s is %.2f um" $name $channel]
    }
    set previous $box
  }
}

# Follow the scan chains
# Find the scan inputs and output ports that a net reaches, also through
# buffers and the inverter pairs that repair makes
proc reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found si $inst
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend found {*}[reach [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port [$bterm getName]
    }
  }
  return $found
}

# Count plain and scan flip-flops
# Flip-flops with an asynchronous reset (the reset synchronizers) have no scan
# twin and stay plain.
# Spare flip-flops join the chains only at the restitch after the tree, and
# until then their scan input hangs on the tie cell of their cluster.
set plain_flops 0
set scan_flops 0
set spare_flops 0
set spare_flops_tied 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QN} $master_name]} {
    incr plain_flops
  }
  if {[string match SDF* $master_name]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      set scan_net [[$inst findITerm SI] getNet]
      if {$scan_net != "NULL" && [$scan_net getFirstOutput] != "NULL"
          && [string match TIELO* [[[[$scan_net getFirstOutput] getInst] getMaster] getName]]} {
        incr spare_flops_tied
      }
    } else {
      incr scan_flops
    }
  }
}
check [expr {$spare_flops_tied == $spare_flops}] \
  "every spare flip-flop waits for the restitch with its scan input tied low ($spare_flops_tied of $spare_flops)"
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? [llength $::env(SCAN_EXCLUDE)] : 0}]
check [expr {$scan_flops > 0 && ($plain_flops == 0 || $excluded > 0)}] \
  "flip-flops are scan flip-flops ($scan_flops scan, $plain_flops plain)"
set on_chains 0
set chains 0
foreach {clock first_bit chain_count} $::env(SCAN_CHAINS) {
  for {set bit $first_bit} {$bit < $first_bit + $chain_count} {incr bit} {
    set scan_in "$::env(SCAN_IN_PORT)\[$bit\]"
    set scan_out "$::env(SCAN_OUT_PORT)\[$bit\]"
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set ends_at_port 0
    set forks 0
    while {$net != "NULL" && $length <= $scan_flops} {
      set next "NULL"
      set scan_inputs 0
      foreach {kind object} [reach $net] {
        if {$kind eq "si"} {
          set next [[$object findITerm QN] getNet]
          incr scan_inputs
        } elseif {$object eq $scan_out} {
          set ends_at_port 1
        }
      }
      if {$scan_inputs > 1} {
        incr forks
      }
      if {$ends_at_port || $scan_inputs == 0} {
        break
      }
      incr length
      set net $next
    }
    check [expr {$ends_at_port && $length > 0 && $forks == 0}] \
      "scan chain $bit on $clock runs from $scan_in to $scan_out ($length flip-flops)"
    incr on_chains $length
    incr chains
  }
}
check [expr {$on_chains == $scan_flops}] \
  "the $chains chains hold every scan flip-flop but the spares ($on_chains of $scan_flops)"

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
