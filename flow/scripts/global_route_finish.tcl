# Test input repair after global routing

# Repair the scan enable and the test mode input again with their case
# analysis lifted
# Power recovery at the end of global routing shrinks cells on nets that the
# functional constraints hold constant, which left the scan enable tree far
# over the slew limit, and the timer gives a constant net no slew, so the
# repairs before never see these trees. The top's test mode tree to the
# partitions went over the limit so (139 ps at SS against 120 ps). Both are
# repaired on their global routes, and the cells that move are routed again.
set test_ports [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
unset_case_analysis $test_ports
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
set_case_analysis 0 $test_ports
estimate_parasitics -global_routing
