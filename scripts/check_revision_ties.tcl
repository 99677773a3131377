# Revision tie pairs of the final layout

set design $::env(CHECK_DESIGN)
set distance_max $::env(PAIR_DISTANCE_MAX)
set partner_suffix $::env(PARTNER_SUFFIX)
set flipped [expr {[info exists ::env(REVISION_FLIPPED)] ? $::env(REVISION_FLIPPED) : {}}]
set failures 0

proc judge {ok message} {
  global failures
  if {$ok} {
    puts "  $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read the final layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
puts "reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "FAIL: the layout is of [$block getName], not $design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Give the output pin of a tie cell, or NULL for another cell
proc tie_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} {
    return [$inst findITerm H]
  }
  if {[string match TIELO* $master]} {
    return [$inst findITerm L]
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Check each bit: its tie drives the bit's net alone, and an open tie of the
# other polarity stands beside it. A bit that a metal-only change has flipped
# is driven by the partner, and the first tie is the open one.
set worst 0.0
for {set bit 0} {$bit < 16} {incr bit} {
  set name u_csr.u_revision$bit.tie.u_cell
  set tie [$block findInst $name]
  set partner [$block findInst $name$partner_suffix]
  if {$tie == "NULL" || $partner == "NULL"} {
    judge 0 "bit $bit: [expr {$tie == "NULL" ? $name : "$name$partner_suffix"}] is missing"
    continue
  }
  set output [tie_output $tie]
  set partner_output [tie_output $partner]
  if {$output == "NULL" || $partner_output == "NULL"} {
    judge 0 "bit $bit: [[$tie getMaster] getName] and [[$partner getMaster] getName] are not both tie cells"
    continue
  }
  set tie_master [[$tie getMaster] getName]
  set partner_master [[$partner getMaster] getName]
  judge [expr {[string range $tie_master 0 4] ne [string range $partner_master 0 4]}] \
    "bit $bit: $tie_master with $partner_master beside it"

  # Swap the roles of a flipped bit's pair
  set driver_name $name
  set open_name $name$partner_suffix
  set open_output $partner_output
  if {$bit in $flipped} {
    set output $partner_output
    set open_output [tie_output $tie]
    set driver_name $name$partner_suffix
    set open_name $name
    puts "  bit $bit: flipped by metal"
  }

  # The bit's net has the tie as its one driver and at least one reader
  set net [$output getNet]
  set expected "u_csr.revision\[$bit\]"
  if {$net == "NULL"} {
    judge 0 "bit $bit: $driver_name drives no net"
  } else {
    set drivers 0
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr readers
      }
    }
    set readers [expr {$readers + [llength [$net getBTerms]]}]
    judge [expr {[string map {\\ {}} [$net getName]] eq $expected && $drivers == 1 && $readers > 0}] \
      "bit $bit: $driver_name drives [$net getName], with $drivers drivers and $readers readers"
  }
  judge [expr {[$open_output getNet] == "NULL"}] "bit $bit: the output of $open_name is open"

  # The pair stands within the distance
  lassign [centre $tie] x0 y0
  lassign [centre $partner] x1 y1
  set distance [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
  set worst [expr {max($worst, $distance)}]
  judge [expr {[$tie isPlaced] && [$partner isPlaced] && $distance <= $distance_max}] \
    [format "bit %d: pair at (%.3f, %.3f) um, %.3f um apart" $bit [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $distance]
}

puts [format "  pairs at most %.3f um apart, limit %.1f um" $worst $distance_max]
if {$failures > 0} {
  puts "FAIL: $failures findings on the revision ties"
  exit 1
}
puts "PASS: every bit of ID has its own tie cell with a partner beside it"
