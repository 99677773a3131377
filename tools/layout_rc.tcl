# Layer parasitics and repair settings of the layout tool

# Read the platform's layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from the kit's extraction rules
# The rules stay in force when the platform's scripts set layer values again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# Leave out the noise cures
# Sign-off times one extraction without crosstalk, and no limit asks for
# noise. The cures buffered the top's nets over the partitions.
set_signoff_parts -noise_cures 0
