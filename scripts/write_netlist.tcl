# Netlist of a layout stage

set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "3_place"}]
set netlist $::env(NETLIST_FILE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Take off the ports that NETLIST_REMOVE_PORTS names, keeping their nets
set removed 0
if {[info exists ::env(NETLIST_REMOVE_PORTS)]} {
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(NETLIST_REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
        break
      }
    }
  }
}

# Take off the cells that NETLIST_REMOVE_CELLS names
# Spare cells have no function until a metal change connects them. Their
# gates and tie cells are dont_touch, which is cleared first.
set cells_removed 0
if {[info exists ::env(NETLIST_REMOVE_CELLS)]} {
  set doomed {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(NETLIST_REMOVE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        lappend doomed $inst
        break
      }
    }
  }
  foreach inst $doomed {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cells_removed
  }
}

# Leave out the cells without logic
set physical_cells [list $::env(TAP_CELL_NAME)]
if {[info exists ::env(FILL_CELLS)]} {
  lappend physical_cells {*}$::env(FILL_CELLS)
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical_cells $netlist
puts "Wrote $netlist from $stage, $removed ports and $cells_removed cells taken off"
