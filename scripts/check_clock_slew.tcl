# Clock net slew of one level against the constraints' clock path limit
#
# The constraints limit the slew of clock nets to 70 ps at every corner
# (set_max_transition -clock_path). This check times one level's sign-off
# netlist on sign-off's extraction in one mode at one corner, and fails on any
# pin of a clock network whose slew exceeds that limit. Liberty's limits and
# the data limit are sign-off's electrical check.

set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set corner_codes {slow SS fast FF typical TT}
if {![dict exists $corner_codes $corner]} {
  puts "FAIL: unknown corner $corner (slow, fast or typical)"
  exit 1
}
set code [dict get $corner_codes $corner]

# Read the standard cells at the corner, every threshold voltage
# The file dates are those of the kit's own corner lists, which hold one
# file of each family.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach threshold {RVT LVT SLVT} {
  dict for {family date} $families {
    set matches [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${threshold}_${code}_nldm_${date}.lib*]
    if {[llength $matches] != 1} {
      puts "FAIL: no single $family $threshold library at $code in $library_dir"
      exit 1
    }
    read_liberty [lindex $matches 0]
  }
}

# Read the memories, which have a typical view only, and the views of the
# hardened partitions at the corner
foreach macro $::env(MACRO_CELLS) {
  read_liberty $library_dir/$macro.lib
}
foreach view $::env(BLOCK_VIEWS) {
  set file [string map [list %corner% $corner] $view]
  if {![file exists $file]} {
    puts "FAIL: no view $file"
    exit 1
  }
  read_liberty $file
}

# Read the sign-off netlist and extraction
foreach file [list $out/layout/final.v $out/parasitics/$code.spef] {
  if {![file exists $file]} {
    puts "FAIL: no $file"
    exit 1
  }
}
read_verilog $out/layout/final.v
link_design $design
read_spef $out/parasitics/$code.spef

# Record the clock path slew limits that the constraints set
# The timer keeps such a limit but leaves it out of its own slew checks, so
# this check applies it. Each clock must take one limit, for both edges.
set ::clock_slew_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    if {[llength $args] != 3 || [lindex $args 0] ne "-clock_path"} {
      puts "FAIL: set_max_transition $args is not understood"
      exit 1
    }
    foreach clock [lindex $args 2] {
      dict set ::clock_slew_limits [get_name $clock] [lindex $args 1]
    }
  }
  uplevel 1 [list check_set_max_transition {*}$args]
}

# Read the mode's constraints against the built tree, and the parasitics
# again, since the timer keeps a net's reduced model once the port budgets
# have asked for arrivals
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $out/parasitics/$code.spef

# One limit for every clock
set limits {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $::clock_slew_limits $name]} {
    puts "FAIL: the constraints set no clock path slew limit on $name"
    exit 1
  }
  lappend limits [dict get $::clock_slew_limits $name]
}
set limits [lsort -unique -real $limits]
if {[llength $limits] != 1} {
  puts "FAIL: the clocks take different slew limits ($limits)"
  exit 1
}
set limit [lindex $limits 0]

# Find the pins of the clock networks
# Without parasitics a clock net would show the slew of an unloaded wire.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  puts "FAIL: no pin of a clock network in $design"
  exit 1
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL: the parasitic annotation report was not understood"
  exit 1
}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::is_clock $pin]} {
    puts "FAIL: clock net driver $name has no parasitics"
    exit 1
  }
}

# Slew of every clock network pin, the later of its two edges
set over {}
set worst_slew -1
set worst_pin ""
foreach pin $clock_pins {
  set slew -1
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      puts "FAIL: no $property at [get_full_name $pin]"
      exit 1
    }
    set slew [expr {max($slew, $value)}]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]

puts [format "clock slew %s %s %s: %d clock network pins, worst %.1f ps at %s, limit %.1f ps; %d over" \
  $design $mode $corner [llength $clock_pins] $worst_slew $worst_pin $limit [llength $over]]
foreach item [lrange $over 0 9] {
  puts [format "  %-60s %6.1f ps" {*}$item]
}
if {[llength $over] > 0} {
  puts "FAIL: [llength $over] clock network pins over the $limit ps limit"
  exit 1
}
puts "PASS"
