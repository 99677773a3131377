include = ["signoff/pe_cluster.limits.toml", "signoff/pe_cluster.common.toml"]
design = "designs/pe_cluster.json"

[files]
synth = "build/pe_cluster/synth/pe_cluster.v"
def = "build/pe_cluster/final/pe_cluster.def"
gds = "build/pe_cluster/final/pe_cluster.gds"

# Stuck shift and accumulator-read copies
# The release mutant draws reached two of the six copies of the PE's shift
# controls. Each of the other four is planted here stuck at 0 and at 1, and
# the partition's testbench must fail on every one.

[[fault]]
name = "shr_source_low_stuck_0"
patch = "tests/faults/shr_source_low_stuck_0.patch"
fails = "bench"

[[fault]]
name = "shr_source_low_stuck_1"
patch = "tests/faults/shr_source_low_stuck_1.patch"
fails = "bench"

[[fault]]
name = "shr_source_high_stuck_0"
patch = "tests/faults/shr_source_high_stuck_0.patch"
fails = "bench"

[[fault]]
name = "shr_source_high_stuck_1"
patch = "tests/faults/shr_source_high_stuck_1.patch"
fails = "bench"

[[fault]]
name = "shr_result_high_stuck_0"
patch = "tests/faults/shr_result_high_stuck_0.patch"
fails = "bench"

[[fault]]
name = "shr_result_high_stuck_1"
patch = "tests/faults/shr_result_high_stuck_1.patch"
fails = "bench"

[[fault]]
name = "rdacc_low_stuck_0"
patch = "tests/faults/rdacc_low_stuck_0.patch"
fails = "bench"

[[fault]]
name = "rdacc_low_stuck_1"
patch = "tests/faults/rdacc_low_stuck_1.patch"
fails = "bench"
