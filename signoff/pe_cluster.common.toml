# Sign-off settings of the partition, shared by its variants

# Partition budgets, derived in the specification
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "exchange_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pe_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_cluster_shift.sdc"]

# Scan flip-flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# The grid is fed at its M6 straps, which are the partition's supply pins.
# Each SRAM draws an estimated 4 mW, which its Liberty does not give. The
# activity is the bench's run of the top's workload program.
[power]
macro_mw.fakeram_256x64 = 4.0
workload = "test=workload"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# The test mode port is part of the scan interface, and the muxed-D scan
# flip-flops and clock gates need only scan_en, so nothing reads it yet.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan interface port kept for the chip's test controller; the muxed-D scan needs only scan_en"
