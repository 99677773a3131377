# Hand-off views in a timing session

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_files {args} {
  foreach file $args {
    if {![file readable $file] || [file size $file] == 0} {
      fail "$file is missing or empty"
    }
  }
}

# Read the standard cells of one corner, every threshold voltage, and the memories
# These are the libraries that flat_design.tcl reads, but for the flip-flop
# libraries, which come from HANDOFF_LIBERTY with the clock gates mended as
# sign-off mends them. The memories have a typical view only.
proc read_corner_libraries {corner macros} {
  set codes {slow SS typical TT fast FF}
  if {![dict exists $codes $corner]} {
    fail "unknown corner $corner (slow, typical or fast)"
  }
  set code [dict get $codes $corner]
  suppress_msg 1212
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  puts "reading the $corner libraries ($code)"
  if {![info exists ::env(HANDOFF_LIBERTY)]} {
    fail "HANDOFF_LIBERTY names no folder of mended flip-flop libraries"
  }
  foreach threshold {RVT LVT SLVT} {
    dict for {family date} $families {
      set folder [expr {$family eq "SEQ" ? $::env(HANDOFF_LIBERTY) : $library_dir}]
      set matches [glob -nocomplain $folder/asap7sc7p5t_${family}_${threshold}_${code}_nldm_${date}.lib*]
      if {[llength $matches] != 1} {
        fail "no single $family $threshold library at $code in $folder"
      }
      read_liberty [lindex $matches 0]
    }
  }
  foreach macro $macros {
    read_liberty $library_dir/$macro.lib
  }
}

# Read a level's hand-off netlist and its parasitics at one corner
# With HANDOFF_READ_LEFS the abstracts are read first, so that the port
# budgets of the committed constraints leave the clock pins of the macros and
# blocks out of the mean clock arrival, as they do in sign-off's session on
# the layout. Without the abstracts another register is taken as reference.
proc read_level {folder design corner} {
  set netlist $folder/$design.v
  set parasitics $folder/${design}_$corner.spef
  require_files $netlist $parasitics
  if {[info exists ::env(HANDOFF_READ_LEFS)]} {
    if {[info commands ::ord::get_db] eq ""} {
      fail "the abstracts can be read in the layout database only"
    }
    foreach lef $::env(HANDOFF_LEFS) {
      require_files $lef
      read_lef $lef
    }
  }
  puts "reading $netlist"
  read_verilog $netlist
  link_design $design
  puts "reading $parasitics"
  read_spef $parasitics
}

# Write the worst setup and hold paths in full, and give their worst slack
# Every path group gets its own count of paths, each to another endpoint.
# The worst slacks also go to NAME_worst.tsv in ns, in the lines of the
# sign-off's sta.tsv, for the comparison with sign-off.
proc report_derated {name folder count} {
  file mkdir $folder
  set figures {}
  foreach {check path_delay} {setup max hold min} {
    set report $folder/${name}_$check.rpt
    report_checks -path_delay $path_delay -format full_clock_expanded -fields {slew cap fanout input_pins} \
      -group_path_count $count -endpoint_path_count 1 -digits 1 > $report
    set worst [worst_slack -$path_delay]
    set total [total_negative_slack -$path_delay]
    if {abs($worst) > 1e6} {
      fail "no timed $check path for $name"
    }
    set paths [regexp -all -line {^Startpoint: } [read_text $report]]
    puts [format "derated %s %s: WNS %+.1f ps, TNS %.1f ps, %d paths in %s" $name $check $worst $total $paths $report]
    append figures [format "worst\t%s\t%.6f\n" $path_delay [expr {$worst * [sta::unit_scale time] * 1e9}]]
  }
  set output [open $folder/${name}_worst.tsv w]
  puts -nonewline $output $figures
  close $output
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
