# Check and netlist of an ECO variant

source $::env(SCRIPTS_DIR)/load.tcl

# Read the patched layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]

# Check the spacing and connections of the whole layout
set failures 0
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  puts "FAIL no violation report from the whole layout"
  incr failures
} else {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "Whole layout: $violations routing violations"
  if {$violations > 0} {
    puts "FAIL routing violations in the patched layout, see $drc_report"
    incr failures
  }
}
set wiring_faults [check_wiring]
puts "Wiring faults: $wiring_faults"
if {$wiring_faults != 0} {
  puts "FAIL $wiring_faults wiring faults"
  incr failures
}

# Write the netlist without the physical cells
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "Netlist written to $::env(RESULTS_DIR)/6_final.v"
if {$failures > 0} {
  utl::error FLW 91 "The ECO variant fails $failures checks."
}
