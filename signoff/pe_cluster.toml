include = ["signoff/pe_cluster.limits.toml", "signoff/pe_cluster.common.toml"]
design = "designs/pe_cluster.json"

[files]
synth = "build/pe_cluster/synth/pe_cluster.v"
def = "build/pe_cluster/final/pe_cluster.def"
gds = "build/pe_cluster/final/pe_cluster.gds"
