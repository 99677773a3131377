# Scan enable repair after global routing

# Repair the scan enable again with its case analysis lifted
# Power recovery at the end of global routing shrinks cells on nets that the
# functional constraints hold constant, which left the scan enable tree far
# over the slew limit. It is repaired on its global routes, and the cells
# that move are routed again.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -global_routing
