# Flat reading of the parasitics against the SPEF files
#
# Reads both levels flat, as the flat timing check does, and compares the
# wire capacitance that the timer gives each net with the SPEF files:
#   * a net inside one level, for every CHECK_STRIDE-th net of each SPEF,
#     must read the net's total in its SPEF;
#   * a net that crosses a partition's edge, for every such net, must read
#     at least the top's part and at most the top's part plus the parts of
#     the partitions' port nets that it joins.
# A partition's nets are compared with REFERENCE_SPEF, by default the SPEF
# that was read for it. The check fails on a net that differs, on a net that
# the netlist lacks, on a report that is not understood and on too small a
# sample.

source [file join [file dirname [info script]] flat_design.tcl]

set stride [expr {[info exists ::env(CHECK_STRIDE)] ? $::env(CHECK_STRIDE) : 10}]
set least_sample 500
set reference $partition_out/parasitics/$code.spef
if {[info exists ::env(REFERENCE_SPEF)] && $::env(REFERENCE_SPEF) ne ""} {
  set reference $::env(REFERENCE_SPEF)
}

# Nets of a SPEF: name, total in fF and connections, in file order
# Names escape brackets, dots and slashes with a backslash; the timer's
# patterns keep the escaped brackets and take the rest unescaped. A
# connection is a port (P name) or an instance pin (I instance pin), with
# the name map applied and the escapes removed.
proc spef_nets {file} {
  set input [open $file]
  set names [dict create]
  set nets {}
  set scale ""
  set net ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(PF|FF)} $line -> value unit]} {
      set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
    } elseif {$net eq "" && [regexp {^(\*[0-9]+)\s+(\S+)\s*$} $line -> key name]} {
      dict set names $key $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $line -> key total]} {
      if {$scale eq ""} {
        close $input
        puts "FAIL: $file has no *C_UNIT before its first net"
        exit 1
      }
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      regsub -all {\\([^][])} $name {\1} name
      set net [list $name [expr {$total * $scale}] {}]
    } elseif {$net ne "" && [regexp {^\*P\s+(\S+)} $line -> port]} {
      lset net 2 end+1 [list P [string map {\\ {}} $port]]
    } elseif {$net ne "" && [regexp {^\*I\s+(\S+):(\S+)} $line -> instance pin]} {
      if {[dict exists $names $instance]} {
        set instance [dict get $names $instance]
      }
      lset net 2 end+1 [list I [string map {\\ {}} $instance] [string map {\\ {}} $pin]]
    } elseif {$net ne "" && [string match {\*END*} $line]} {
      lappend nets $net
      set net ""
    }
  }
  close $input
  if {[llength $nets] == 0} {
    puts "FAIL: $file holds no net"
    exit 1
  }
  return $nets
}

# Wire capacitance of a net as the timer reads it, the larger of min and max
proc flat_wire {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?} $report -> low high]} {
    puts "FAIL: no wire capacitance in the report of $name"
    exit 1
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Find one net of the flat netlist
proc flat_net {label name} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    puts "FAIL: $label: net $name is not in the flat netlist"
    exit 1
  }
  return [get_full_name $net]
}

# Parts of the partitions' port nets, by port name
set port_parts [dict create]
set partition_nets [spef_nets $reference]
foreach net $partition_nets {
  lassign $net name total connections
  foreach connection $connections {
    if {[lindex $connection 0] eq "P"} {
      dict set port_parts [lindex $connection 1] $total
    }
  }
}

set differ {}
proc differs {name wire expected} {
  global differ
  lappend differ [format "%s %.4f/%s" $name $wire $expected]
}
proc within {wire total} {
  return [expr {abs($wire - $total) <= 0.001 + 0.001 * $total}]
}

# The top's nets: inside the top, every stride-th; across an edge, all
set inside 0
set across 0
set index 0
set unread [dict create]
foreach net [spef_nets $top_out/parasitics/$code.spef] {
  lassign $net name total connections
  set parts {}
  foreach connection $connections {
    lassign $connection kind instance pin
    if {$kind eq "I" && [lsearch -exact $partitions $instance] >= 0} {
      if {[dict exists $port_parts $pin]} {
        lappend parts [dict get $port_parts $pin]
      } else {
        # A port that nothing inside the partition reads has no net there
        lappend parts 0.0
        dict set unread $pin 1
      }
    }
  }
  if {[llength $parts] > 0} {
    set wire [flat_wire [flat_net $top $name]]
    set most [expr {$total + [tcl::mathop::+ {*}$parts]}]
    if {$wire < $total - 0.001 || $wire > $most + 0.001 + 0.001 * $most} {
      differs $name $wire [format "%.4f..%.4f" $total $most]
    }
    incr across
  } elseif {$index % $stride == 0} {
    set wire [flat_wire [flat_net $top $name]]
    if {![within $wire $total]} {
      differs $name $wire [format "%.4f" $total]
    }
    incr inside
  }
  incr index
}
puts [format "parasitics %s: %d nets inside and %d across an edge of %d compared with %s" \
  $top $inside $across $index [file tail $top_out/parasitics/$code.spef]]
if {[dict size $unread] > 0} {
  puts "parasitics $top: ports with no net in [file tail $reference], taken as 0 fF: [lsort [dict keys $unread]]"
}
if {$inside < $least_sample || $across == 0} {
  puts "FAIL: $top: too few nets compared"
  exit 1
}

# Each partition's nets that have no port, every stride-th
foreach partition $partitions {
  set inside 0
  set index 0
  foreach net $partition_nets {
    lassign $net name total connections
    if {[lsearch -index 0 $connections P] < 0 && $index % $stride == 0} {
      set wire [flat_wire [flat_net $partition $partition/$name]]
      if {![within $wire $total]} {
        differs $partition/$name $wire [format "%.4f" $total]
      }
      incr inside
    }
    incr index
  }
  puts [format "parasitics %s: %d nets inside of %d compared with %s" \
    $partition $inside $index [file tail $reference]]
  if {$inside < $least_sample} {
    puts "FAIL: $partition: only $inside nets compared, fewer than $least_sample"
    exit 1
  }
}

if {[llength $differ] > 0} {
  puts "FAIL: [llength $differ] nets differ (flat/SPEF fF), first [lrange $differ 0 4]"
  exit 1
}
puts "PASS: the flat reading takes each compared net's wire capacitance from its SPEF once"
