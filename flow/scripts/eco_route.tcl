# Metal-only ECO of a routed level

source $::env(SCRIPTS_DIR)/load.tcl

# Read the released layout
# The session starts from the DEF, because holding nets as special wiring
# fails on a database read from the flow's own format.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(ECO_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find an instance or net by the name that the netlist or the DEF gives it
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object != "NULL"} {
      return $object
    }
  }
  utl::error FLW 81 "The patch names [string tolower $kind] $name, which the layout does not hold."
}

# Find a pin of the patch, and free its instance for the change
# Spare gates and tie cells are kept from repair by dont_touch, which the DEF
# does not carry. It is cleared all the same, so that the patch also applies
# to a database that has it.
proc find_pin {instance_name pin_name} {
  set instance [find_object Inst $instance_name]
  set pin [$instance findITerm $pin_name]
  if {$pin == "NULL"} {
    utl::error FLW 82 "Instance $instance_name has no pin $pin_name."
  }
  if {[$instance isDoNotTouch]} {
    $instance setDoNotTouch 0
    puts "Clear dont_touch on [$instance getName]"
  }
  return $pin
}

# Apply the patch
# Each line is one operation: net NAME, disconnect INSTANCE PIN, or connect
# INSTANCE PIN NET. A line layers LOW HIGH gives the layers that the changed
# nets may use.
set layers {M2 M3}
set changed {}
set operations 0
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set operation [lindex $words 0]
  set arguments [lrange $words 1 end]
  switch -- "$operation [llength $arguments]" {
    "layers 2" {
      set layers $arguments
    }
    "net 1" {
      set name [lindex $arguments 0]
      if {[$block findNet $name] != "NULL"} {
        utl::error FLW 83 "Net $name exists already."
      }
      lappend changed [odb::dbNet_create $block $name]
      puts "New net $name"
      incr operations
    }
    "disconnect 2" {
      set pin [find_pin {*}$arguments]
      set net [$pin getNet]
      if {$net == "NULL"} {
        utl::error FLW 84 "Pin [join $arguments /] is on no net."
      }
      lappend changed $net
      $pin disconnect
      puts "Disconnect [join $arguments /] from [$net getName]"
      incr operations
    }
    "connect 3" {
      set pin [find_pin {*}[lrange $arguments 0 1]]
      if {[$pin getNet] != "NULL"} {
        utl::error FLW 85 "Pin [join [lrange $arguments 0 1] /] is on net [[$pin getNet] getName]: disconnect it first."
      }
      set net [find_object Net [lindex $arguments 2]]
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        utl::error FLW 86 "Net [$net getName] is a supply net."
      }
      $pin connect $net
      lappend changed $net
      puts "Connect [join [lrange $arguments 0 1] /] to [$net getName]"
      incr operations
    }
    default {
      utl::error FLW 87 "The patch line '$line' is no operation."
    }
  }
}
close $patch
set changed [lsort -unique $changed]
if {$operations == 0} {
  utl::error FLW 88 "The patch $::env(ECO_PATCH) holds no operation."
}
puts "Patch: $operations operations on [llength $changed] nets, routed on [join $layers -]"

# Take the old wiring off the changed nets
foreach net $changed {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other net as special wiring
# The router moves the wires of any signal net that it sees, whatever their
# wire type. Held as special nets, they are obstacles that it leaves in place.
set held 0
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          odb::dbSBox_create $special [$shape getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held $held nets with $held_shapes shapes"

# Route the changed nets
# Global routing sees only the nets that are not special.
set_routing_layers -signal [join $layers -]
global_route -verbose
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Check the routing of the changed nets
# The router's last check also reports the held nets against each other,
# because their wiring, as special wiring, is not merged into shapes. Those
# stood clean in the released layout and are checked again on the spliced
# one, so only violations that touch a changed net count here.
set failures 0
if {![file exists $drc_report]} {
  utl::error FLW 90 "The router wrote no violation report $drc_report."
}
set changed_names [lmap net $changed {$net getName}]
set report [open $drc_report]
set violations 0
set held_violations 0
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set touched 0
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $changed_names $name] >= 0} {
      set touched 1
    }
  }
  if {$touched} {
    puts "FAIL routing violation on a changed net: $sources"
    incr violations
    incr failures
  } else {
    incr held_violations
  }
}
close $report
puts "Detailed route: $violations violations on the changed nets, $held_violations between held nets"
set names [open $::env(ECO_NETS) w]
foreach net $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  set length [expr {$wire == "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts [format "Net %s: %d pins, %.2f um of wire" [$net getName] $pins $length]
  if {$pins > 1 && $wire == "NULL"} {
    puts "FAIL net [$net getName] is not routed"
    incr failures
  }
  puts $names [$net getName]
}
close $names
if {$failures > 0} {
  utl::error FLW 89 "The ECO fails $failures checks."
}

# Write the session for the splice
write_def $::env(ECO_ROUTED_DEF)
puts "Changed nets written to $::env(ECO_ROUTED_DEF)"
