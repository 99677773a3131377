# Revision tie cells

set block [ord::get_db_block]
set db [ord::get_db]
set partner_suffix _flip
set partner_masters {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}

# Find the tie cell of each bit of ID
set ties {}
for {set bit 0} {$bit < 16} {incr bit} {
  set tie [$block findInst u_csr.u_revision$bit.tie.u_cell]
  if {$tie == "NULL"} {
    utl::error FLW 80 "No tie cell for bit $bit of ID."
  }
  if {![dict exists $partner_masters [[$tie getMaster] getName]]} {
    utl::error FLW 81 "Bit $bit of ID comes from [[$tie getMaster] getName], not from a tie cell."
  }
  lappend ties $tie
}

# Keep the ties and their nets from tie repair, buffering and sizing
# This runs before the floorplan's tie repair too, which would otherwise replace
# each tie by a new cell under another name.
foreach tie $ties {
  $tie setDoNotTouch 1
  [[$tie getFirstOutput] getNet] setDoNotTouch 1
}

# Place a tie of the other polarity beside each placed tie, with its output open
# A metal and via change then moves the bit's net over to it.
set added 0
foreach tie $ties {
  if {![$tie isPlaced]} {
    continue
  }
  set name [$tie getName]$partner_suffix
  if {[$block findInst $name] != "NULL"} {
    continue
  }
  set master [$db findMaster [dict get $partner_masters [[$tie getMaster] getName]]]
  set partner [odb::dbInst_create $block $master $name]
  lassign [$tie getLocation] x y
  $partner setOrient [$tie getOrient]
  $partner setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
  $partner setPlacementStatus PLACED
  $partner setDoNotTouch 1
  incr added
}
if {$added > 0} {
  global_connect
}

puts "ID ties: [llength $ties] kept, $added partners added beside them"
