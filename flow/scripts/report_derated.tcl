# Derated timing of one level or of the whole block

source [file join [file dirname [info script]] .. .. scripts handoff_design.tcl]
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

# Read the design with its hand-off constraints
# These time every port as the committed constraints do, and hold the
# derates of design_rules.sdc. A top is read flat, with its partitions'
# netlists and parasitics.
set sdc_file $views/${design}_${mode}_$corner.sdc
require_files $sdc_file
if {[info exists ::env(PARTITION_OUT)]} {
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_SDC) $sdc_file
  source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]
  set name flat_${mode}_$corner
} else {
  read_corner_libraries $corner $::env(MACRO_CELLS)
  foreach library $::env(BLOCK_LIBERTY) {
    require_files $library
    read_liberty $library
  }
  read_level $views $design $corner
  read_sdc $sdc_file
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $views/${design}_$corner.spef
  set name ${design}_${mode}_$corner
}

report_derated $name $::env(REPORT_DIR) $::env(PATH_COUNT)
puts "PASS: derated timing $name"
