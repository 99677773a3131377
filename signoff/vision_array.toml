include = ["signoff/vision_array.limits.toml", "signoff/vision_array.common.toml"]
design = "design.json"

[files]
synth = "build/vision_array/synth/vision_array.v"
def = "build/vision_array/final/vision_array.def"
gds = "build/vision_array/final/vision_array.gds"

# Revision register and the other registers after reset
[[extra_bench]]
top = "vision_array_id_tb"
files = ["tb/vision_array_id_tb.sv"]
plusargs = ["+seed=3"]

# A run of 4,400 dropped lines, and the read data after a reset of each side
[[extra_bench]]
top = "vision_array_long_tb"
files = ["tb/vision_array_long_tb.sv"]
plusargs = ["+test=drops +seed=3", "+test=rdata +seed=3"]
