# Hand-off netlists and abstract

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
file mkdir $folder

# Load the final layout
# The Liberty tells the logic cells from the physical ones, which the timing
# netlist leaves out.
read_db $::env(HANDOFF_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[[ord::get_db_block] getName] ne $design} {
  utl::error FLW 40 "$::env(HANDOFF_SOURCE) holds [[ord::get_db_block] getName], not $design."
}

# Write the netlists
write_verilog -remove_cells [find_physical_only_masters] $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_supply.v
puts "Wrote $design.v and ${design}_supply.v"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $folder/$design.lef
puts "Wrote $design.lef"

puts "PASS: hand-off layout views of $design"
