include = ["signoff/pe_cluster.limits.toml", "signoff/pe_cluster.common.toml"]
name = "pe_cluster-spare"
design = "designs/pe_cluster.json"

# Trial ECO on release 1.2: one spare gate's inputs on two nets, its output open
[files]
synth = "build/pe_cluster/synth/pe_cluster.v"
def = "build/pe_cluster/eco_spare/pe_cluster.def"
gds = "build/pe_cluster/eco_spare/pe_cluster.gds"

# The patch routes on M2 and M3 (eco/pe_cluster_spare/patch.txt).
[frozen]
start = "build/pe_cluster/final/pe_cluster.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change routes its nets on M2 and M3 and holds every other wire"
