include = ["signoff/vision_array.limits.toml", "signoff/vision_array.common.toml"]
name = "vision_array-revision"
design = "build/vision_array/eco_revision/design.json"

# Trial ECO on release 1.2: metal revision 1, bit 0 of ID from its partner tie
[files]
synth = "build/vision_array/eco_revision/synth/vision_array.v"
def = "build/vision_array/eco_revision/vision_array.def"
gds = "build/vision_array/eco_revision/vision_array.gds"

# The patch routes on M2 and M3 (eco/vision_array_revision/patch.txt).
[frozen]
start = "build/vision_array/final/vision_array.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change routes its nets on M2 and M3 and holds every other wire"

# Revision register after the patch
[[extra_bench]]
top = "vision_array_id_tb"
files = ["build/vision_array/eco_revision/source/tb/vision_array_id_tb.sv"]
plusargs = ["+seed=3"]
