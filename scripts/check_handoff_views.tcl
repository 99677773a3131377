# Hand-off abstract, model, netlist and parasitics read back

source [file join [file dirname [info script]] handoff_design.tcl]
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set abstract $views/$design.lef
set model $views/${design}_$corner.lib
require_files $abstract $model

# Read the kit, the blocks that the level holds and the level's own views
foreach lef [concat $::env(HANDOFF_LEFS) [list $abstract]] {
  require_files $lef
  read_lef $lef
}
read_corner_libraries $corner $::env(MACRO_CELLS)
foreach library [concat $::env(BLOCK_LIBERTY) [list $model]] {
  require_files $library
  read_liberty $library
}

# Collect the abstract's pins
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "$abstract holds no block named $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "abstract %s: %.3f by %.3f um" $design [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}]]
set abstract_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    fail "pin [$mterm getName] of the abstract has no shape"
  }
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$mterm getName] [list $type $shapes]
  } else {
    dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach type {POWER GROUND} {
  if {$type ni [lmap entry [dict values $supplies] {lindex $entry 0}]} {
    fail "the abstract has no $type pin"
  }
}
dict for {name entry} $supplies {
  puts "  supply pin $name: [lindex $entry 0], [lindex $entry 1] shapes"
}

# Count the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict incr obstructions [$layer getName]
  }
}
puts "  obstructions: [join [lmap {layer count} $obstructions {format "%s %d" $layer $count}] ", "]"
foreach layer $::env(OBSTRUCTION_LAYERS) {
  if {![dict exists $obstructions $layer]} {
    fail "the abstract has no obstruction on $layer"
  }
}

# Collect the model's pins
set cell [get_lib_cells -quiet $design/$design]
if {[llength $cell] != 1} {
  fail "$model holds no single cell $design"
}
set model_text [read_text $model]
dict for {name entry} $supplies {
  set type [expr {[lindex $entry 0] eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern [format {pg_pin\("%s"\) \{\s*pg_type : %s;} $name $type]
  if {![regexp $pattern $model_text]} {
    fail "$model has no $type pin $name"
  }
}
set model_pins {}
foreach pin [get_lib_pins -quiet $design/$design/*] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
# Leave out the buses, whose bits stand on their own
dict for {name direction} $model_pins {
  if {[llength [dict filter $model_pins key "$name\\\[*"]] > 0} {
    dict unset model_pins $name
  }
}

# Read the netlist and its parasitics
read_level $views $design $corner
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
puts "ports: [dict size $ports], abstract pins: [dict size $abstract_pins], model pins: [dict size $model_pins]"

# Compare the pins of the three views
set mismatches 0
foreach {label pins} [list abstract $abstract_pins model $model_pins] {
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      puts "FAIL: port $name is missing in the $label"
      incr mismatches
    } elseif {[dict get $pins $name] ne $direction} {
      puts "FAIL: port $name is $direction in the netlist, [dict get $pins $name] in the $label"
      incr mismatches
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      puts "FAIL: the $label has pin $name, which the netlist lacks"
      incr mismatches
    }
  }
}
if {$mismatches > 0} {
  fail "$mismatches pins differ between the views"
}

# Find loaded drivers without parasitics
# A port's net has the port's name. An input that nothing reads, such as
# the partition's test_mode, has no wire and so no parasitics.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "the parasitic annotation report was not understood"
}
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is not in the netlist"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
puts "parasitics: $listed drivers without, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
  fail "loaded nets without parasitics, first [lrange $loaded 0 9]"
}

# See that the blocks stand on their abstract and model
foreach block $::env(BLOCK_DESIGNS) {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {[llength $instances] == 0} {
    fail "$design holds no instance of $block"
  }
  foreach instance $instances {
    set inst [[ord::get_db_block] findInst [get_full_name $instance]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [get_property $instance liberty_cell] eq ""} {
      fail "[get_full_name $instance] is not linked to the abstract and model of $block"
    }
  }
  puts "blocks: [llength $instances] instances of $block on its abstract and model"
}

# Read each mode's constraints and time the main one
foreach mode $::env(HANDOFF_MODES) {
  set sdc_file $views/${design}_${mode}_$corner.sdc
  require_files $sdc_file
  with_output_to_variable messages [list read_sdc $sdc_file]
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    fail "$sdc_file: [join $warnings {; }]"
  }
  puts "read $sdc_file, no unmatched objects"
  if {$mode eq [lindex $::env(HANDOFF_MODES) 0]} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
      fail "no timed path in $design with the $mode constraints"
    }
    puts [format "timing %s %s %s: setup WNS %+.1f ps, hold WNS %+.1f ps" $design $mode $corner $setup $hold]
  }
}
puts "PASS: views of $design at $corner"
