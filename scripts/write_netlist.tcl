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
# Spare cells have no function until a metal change connects them.
set cells_removed 0
if {[info exists ::env(NETLIST_REMOVE_CELLS)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(NETLIST_REMOVE_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr cells_removed
        break
      }
    }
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
