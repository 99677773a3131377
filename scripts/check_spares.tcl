# Spare cell distances

set design $::env(CHECK_DESIGN)
set clocks $::env(CHECK_CLOCKS)
set distance_max $::env(SPARE_DISTANCE_MAX)
set gate_kinds {inv nand2 nor2 andor orand xor2 buf}
set failures 0

# Read the final layout, the cell libraries and the functional constraints
suppress_message STA 1212
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
puts "reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "FAIL: the layout is of [$block getName], not $design"
  exit 1
}
puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set dbu [$block getDbUnitsPerMicron]

# Give the centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Sort the spare cells by kind
# A spare is named spare_CLUSTER_KIND_COPY, at the top of the level or
# inside a hierarchy. The tie cells feed the spare inputs and are not
# measured.
set spare_name {(?:^|[./])spare_(.+)_(inv|nand2|nor2|andor|orand|xor2|buf|flop|tie)_([0-9]+)$}
set spare_kind {}
set clusters {}
foreach kind [concat $gate_kinds flop tie] {
  set spare_centres($kind) {}
  set spare_count($kind) 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(?:^|[./])spare_[^./]*$} $name]} {
    continue
  }
  if {![regexp $spare_name $name -> cluster kind copy]} {
    puts "FAIL: spare cell $name is not named spare_CLUSTER_KIND_COPY with a known kind"
    incr failures
    continue
  }
  if {![$inst isPlaced]} {
    puts "FAIL: spare cell $name is not placed"
    incr failures
    continue
  }
  dict set spare_kind $inst $kind
  dict set clusters $cluster 1
  incr spare_count($kind)
  if {$kind ne "flop"} {
    lappend spare_centres($kind) {*}[centre $inst]
  }
}
puts "spare cells of $design: [dict size $spare_kind] in [dict size $clusters] clusters, [join [lmap kind [concat $gate_kinds flop tie] {list $kind $spare_count($kind)}] {, }]"
foreach kind $gate_kinds {
  if {$spare_count($kind) == 0} {
    puts "FAIL: $design has no spare $kind"
    incr failures
  }
}
if {$spare_count(tie) == 0} {
  puts "FAIL: $design has no spare tie cell"
  incr failures
}
if {$spare_count(flop) == 0} {
  puts "FAIL: $design has no spare flip-flop"
  incr failures
}

# Find the nearest point of a flat list of centres
# Returns the squared distance, in database units.
proc nearest {x y points} {
  set best Inf
  foreach {px py} $points {
    set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Measure each clock
# Registers come from the timing graph. Macros and hardened partitions are
# left out, because their registers are not fixed with this level's spares.
set clocked_flops {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "FAIL: the constraints define no clock $clock"
    incr failures
    continue
  }
  set registers {}
  set flop_centres {}
  set flop_count 0
  set macros 0
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $spare_kind $inst]} {
      if {[dict get $spare_kind $inst] eq "flop"} {
        lappend flop_centres {*}[centre $inst]
        dict set clocked_flops $inst $clock
        incr flop_count
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr macros
      continue
    }
    if {![$inst isPlaced]} {
      puts "FAIL: register [$inst getName] is not placed"
      incr failures
      continue
    }
    lappend registers [list [$inst getName] {*}[centre $inst]]
  }
  puts "clock $clock: [llength $registers] registers, $flop_count spare flip-flops, $macros macros and partitions left out"
  if {[llength $registers] == 0} {
    puts "FAIL: no register on $clock"
    incr failures
    continue
  }
  if {$flop_count == 0} {
    puts "FAIL: no spare flip-flop on $clock"
    incr failures
  }

  # Find the register farthest from its nearest spare of each kind
  set measures {}
  if {$flop_count > 0} {
    lappend measures flop $flop_centres
  }
  foreach kind $gate_kinds {
    if {$spare_count($kind) > 0} {
      lappend measures $kind $spare_centres($kind)
    }
  }
  foreach {kind points} $measures {
    set worst -1
    set worst_register ""
    foreach register $registers {
      lassign $register name x y
      set distance [nearest $x $y $points]
      if {$distance > $worst} {
        set worst $distance
        set worst_register $name
      }
    }
    set worst_um [expr {sqrt($worst) / $dbu}]
    puts [format "  %-6s %7.2f um  %s" $kind $worst_um $worst_register]
    if {$worst_um > $distance_max} {
      puts [format "FAIL: %s %s lies %.2f um from the nearest spare %s (at most %s um)" \
        $clock $worst_register $worst_um $kind $distance_max]
      incr failures
    }
  }
}

# Check that every spare flip-flop takes a measured clock
# A spare flip-flop without a clock cannot be brought into use by metal alone.
set unclocked {}
dict for {inst kind} $spare_kind {
  if {$kind eq "flop" && ![dict exists $clocked_flops $inst]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  puts "FAIL: [llength $unclocked] spare flip-flops on none of $clocks: [lrange $unclocked 0 4]"
  incr failures
}

puts "distances are between cell centres, straight line, at most $distance_max um"
if {$failures > 0} {
  puts "FAIL: spare cells of $design ($failures failures)"
  exit 1
}
puts "PASS: spare cells of $design"
