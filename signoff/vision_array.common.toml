# Sign-off settings of the top, shared by its variants

[[mode]]
name = "func"
sdc = ["constraints/vision_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vision_array_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

# Hardened partition, placed four times
[[macro]]
name = "pe_cluster"
lef = "build/pe_cluster/final/pe_cluster.lef"
gds = "build/pe_cluster/final/pe_cluster.gds"
lib = { slow = "build/pe_cluster/final/pe_cluster_slow.lib", typical = "build/pe_cluster/final/pe_cluster_typical.lib", fast = "build/pe_cluster/final/pe_cluster_fast.lib" }

# Scan flip-flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.u_write.write_line_gray", "u_ingress_fifo.u_read.read_line_gray"]
reason = "Gray-coded line pointers of the ingress FIFO, one bit changing for each line"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.u_write.line_drops"]
to = ["u_ingress_fifo.u_read.read_drops"]
reason = "drop count stored beside each committed line a clk_pix cycle ahead of its Gray line pointer, taken only for a line that the synchronized pointer shows"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.u_write.drop_toggle"]
reason = "drop events of the ingress FIFO, each a toggle that holds until the next drop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_port.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to = ["u_reg_port.csr_write", "u_reg_port.csr_addr", "u_reg_port.csr_wdata"]
reason = "request fields held from the request toggle until the acknowledge, taken on the synchronized toggle; neither side resets them, so a reset asserted on either side cannot split their capture"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.answer_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held from the acknowledge toggle until the next request, taken on the synchronized toggle; answer_rdata has no reset, and reg_rdata takes its reset through a two-stage synchronizer on clk_reg, so an acknowledge in the edge that meets a reset assertion carries whole data"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_reg_n"]
reason = "reset ports, asserted asynchronously and released through a reset synchronizer in their domain; the assertion reaches the synchronous resets of its own domain, which stays in reset for at least two edges after any split first capture"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.chain[2]", "u_pix_reset.chain[1]", "u_reg_reset.chain[1]", "u_ingress_fifo.u_core_reset_pix.chain[1]", "u_reg_port.u_core_reset_reg.chain[1]", "u_reg_port.u_request_reset_core.chain[2]"]
reason = "synchronized resets of one domain that reset a structure spanning two, released into the other domain through its own reset synchronizer and asserted there at once. In the register port only the request bit, the acknowledge and the handshake state take the assertion from the other side; the fields and read data load without a reset, so an access is made whole or not at all. In the ingress FIFO read side a split first capture keeps each bit at its value before the assertion or clears it, so the line writer takes the step it would take with the assertion one edge later or none, and a line it starts then is abandoned before a beat is sent (Design review, R37)"

# Supply bumps
# VDD and VSS bumps stand on M9 straps of their rail, 43.2 um apart in x
# (every fourth strap of the rail) and 40 um in y, in five rows from 12.6 um
# above the south edge. The columns are set so that the VDD column at
# x = 245.28 um stands over the west FIFO SRAM and a VSS column at 264.28 um
# just east of the east one, where the drop was worst. Each bump feeds its strap over the 16 um
# of its pad, at five points. The SRAMs draw estimated figures that their
# Liberty does not give.
[power]
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeregfile_128x64 = 3.0
sources.VDD = [
  ["M9", 29.28, 4.6], ["M9", 29.28, 8.6], ["M9", 29.28, 12.6], ["M9", 29.28, 16.6], ["M9", 29.28, 20.6],
  ["M9", 29.28, 44.6], ["M9", 29.28, 48.6], ["M9", 29.28, 52.6], ["M9", 29.28, 56.6], ["M9", 29.28, 60.6],
  ["M9", 29.28, 84.6], ["M9", 29.28, 88.6], ["M9", 29.28, 92.6], ["M9", 29.28, 96.6], ["M9", 29.28, 100.6],
  ["M9", 29.28, 124.6], ["M9", 29.28, 128.6], ["M9", 29.28, 132.6], ["M9", 29.28, 136.6], ["M9", 29.28, 140.6],
  ["M9", 29.28, 164.6], ["M9", 29.28, 168.6], ["M9", 29.28, 172.6], ["M9", 29.28, 176.6], ["M9", 29.28, 180.6],
  ["M9", 72.48, 4.6], ["M9", 72.48, 8.6], ["M9", 72.48, 12.6], ["M9", 72.48, 16.6], ["M9", 72.48, 20.6],
  ["M9", 72.48, 44.6], ["M9", 72.48, 48.6], ["M9", 72.48, 52.6], ["M9", 72.48, 56.6], ["M9", 72.48, 60.6],
  ["M9", 72.48, 84.6], ["M9", 72.48, 88.6], ["M9", 72.48, 92.6], ["M9", 72.48, 96.6], ["M9", 72.48, 100.6],
  ["M9", 72.48, 124.6], ["M9", 72.48, 128.6], ["M9", 72.48, 132.6], ["M9", 72.48, 136.6], ["M9", 72.48, 140.6],
  ["M9", 72.48, 164.6], ["M9", 72.48, 168.6], ["M9", 72.48, 172.6], ["M9", 72.48, 176.6], ["M9", 72.48, 180.6],
  ["M9", 115.68, 4.6], ["M9", 115.68, 8.6], ["M9", 115.68, 12.6], ["M9", 115.68, 16.6], ["M9", 115.68, 20.6],
  ["M9", 115.68, 44.6], ["M9", 115.68, 48.6], ["M9", 115.68, 52.6], ["M9", 115.68, 56.6], ["M9", 115.68, 60.6],
  ["M9", 115.68, 84.6], ["M9", 115.68, 88.6], ["M9", 115.68, 92.6], ["M9", 115.68, 96.6], ["M9", 115.68, 100.6],
  ["M9", 115.68, 124.6], ["M9", 115.68, 128.6], ["M9", 115.68, 132.6], ["M9", 115.68, 136.6], ["M9", 115.68, 140.6],
  ["M9", 115.68, 164.6], ["M9", 115.68, 168.6], ["M9", 115.68, 172.6], ["M9", 115.68, 176.6], ["M9", 115.68, 180.6],
  ["M9", 158.88, 4.6], ["M9", 158.88, 8.6], ["M9", 158.88, 12.6], ["M9", 158.88, 16.6], ["M9", 158.88, 20.6],
  ["M9", 158.88, 44.6], ["M9", 158.88, 48.6], ["M9", 158.88, 52.6], ["M9", 158.88, 56.6], ["M9", 158.88, 60.6],
  ["M9", 158.88, 84.6], ["M9", 158.88, 88.6], ["M9", 158.88, 92.6], ["M9", 158.88, 96.6], ["M9", 158.88, 100.6],
  ["M9", 158.88, 124.6], ["M9", 158.88, 128.6], ["M9", 158.88, 132.6], ["M9", 158.88, 136.6], ["M9", 158.88, 140.6],
  ["M9", 158.88, 164.6], ["M9", 158.88, 168.6], ["M9", 158.88, 172.6], ["M9", 158.88, 176.6], ["M9", 158.88, 180.6],
  ["M9", 202.08, 4.6], ["M9", 202.08, 8.6], ["M9", 202.08, 12.6], ["M9", 202.08, 16.6], ["M9", 202.08, 20.6],
  ["M9", 202.08, 44.6], ["M9", 202.08, 48.6], ["M9", 202.08, 52.6], ["M9", 202.08, 56.6], ["M9", 202.08, 60.6],
  ["M9", 202.08, 84.6], ["M9", 202.08, 88.6], ["M9", 202.08, 92.6], ["M9", 202.08, 96.6], ["M9", 202.08, 100.6],
  ["M9", 202.08, 124.6], ["M9", 202.08, 128.6], ["M9", 202.08, 132.6], ["M9", 202.08, 136.6], ["M9", 202.08, 140.6],
  ["M9", 202.08, 164.6], ["M9", 202.08, 168.6], ["M9", 202.08, 172.6], ["M9", 202.08, 176.6], ["M9", 202.08, 180.6],
  ["M9", 245.28, 4.6], ["M9", 245.28, 8.6], ["M9", 245.28, 12.6], ["M9", 245.28, 16.6], ["M9", 245.28, 20.6],
  ["M9", 245.28, 44.6], ["M9", 245.28, 48.6], ["M9", 245.28, 52.6], ["M9", 245.28, 56.6], ["M9", 245.28, 60.6],
  ["M9", 245.28, 84.6], ["M9", 245.28, 88.6], ["M9", 245.28, 92.6], ["M9", 245.28, 96.6], ["M9", 245.28, 100.6],
  ["M9", 245.28, 124.6], ["M9", 245.28, 128.6], ["M9", 245.28, 132.6], ["M9", 245.28, 136.6], ["M9", 245.28, 140.6],
  ["M9", 245.28, 164.6], ["M9", 245.28, 168.6], ["M9", 245.28, 172.6], ["M9", 245.28, 176.6], ["M9", 245.28, 180.6],
  ["M9", 288.48, 4.6], ["M9", 288.48, 8.6], ["M9", 288.48, 12.6], ["M9", 288.48, 16.6], ["M9", 288.48, 20.6],
  ["M9", 288.48, 44.6], ["M9", 288.48, 48.6], ["M9", 288.48, 52.6], ["M9", 288.48, 56.6], ["M9", 288.48, 60.6],
  ["M9", 288.48, 84.6], ["M9", 288.48, 88.6], ["M9", 288.48, 92.6], ["M9", 288.48, 96.6], ["M9", 288.48, 100.6],
  ["M9", 288.48, 124.6], ["M9", 288.48, 128.6], ["M9", 288.48, 132.6], ["M9", 288.48, 136.6], ["M9", 288.48, 140.6],
  ["M9", 288.48, 164.6], ["M9", 288.48, 168.6], ["M9", 288.48, 172.6], ["M9", 288.48, 176.6], ["M9", 288.48, 180.6]
]
sources.VSS = [
  ["M9", 5.08, 4.6], ["M9", 5.08, 8.6], ["M9", 5.08, 12.6], ["M9", 5.08, 16.6], ["M9", 5.08, 20.6],
  ["M9", 5.08, 44.6], ["M9", 5.08, 48.6], ["M9", 5.08, 52.6], ["M9", 5.08, 56.6], ["M9", 5.08, 60.6],
  ["M9", 5.08, 84.6], ["M9", 5.08, 88.6], ["M9", 5.08, 92.6], ["M9", 5.08, 96.6], ["M9", 5.08, 100.6],
  ["M9", 5.08, 124.6], ["M9", 5.08, 128.6], ["M9", 5.08, 132.6], ["M9", 5.08, 136.6], ["M9", 5.08, 140.6],
  ["M9", 5.08, 164.6], ["M9", 5.08, 168.6], ["M9", 5.08, 172.6], ["M9", 5.08, 176.6], ["M9", 5.08, 180.6],
  ["M9", 48.28, 4.6], ["M9", 48.28, 8.6], ["M9", 48.28, 12.6], ["M9", 48.28, 16.6], ["M9", 48.28, 20.6],
  ["M9", 48.28, 44.6], ["M9", 48.28, 48.6], ["M9", 48.28, 52.6], ["M9", 48.28, 56.6], ["M9", 48.28, 60.6],
  ["M9", 48.28, 84.6], ["M9", 48.28, 88.6], ["M9", 48.28, 92.6], ["M9", 48.28, 96.6], ["M9", 48.28, 100.6],
  ["M9", 48.28, 124.6], ["M9", 48.28, 128.6], ["M9", 48.28, 132.6], ["M9", 48.28, 136.6], ["M9", 48.28, 140.6],
  ["M9", 48.28, 164.6], ["M9", 48.28, 168.6], ["M9", 48.28, 172.6], ["M9", 48.28, 176.6], ["M9", 48.28, 180.6],
  ["M9", 91.48, 4.6], ["M9", 91.48, 8.6], ["M9", 91.48, 12.6], ["M9", 91.48, 16.6], ["M9", 91.48, 20.6],
  ["M9", 91.48, 44.6], ["M9", 91.48, 48.6], ["M9", 91.48, 52.6], ["M9", 91.48, 56.6], ["M9", 91.48, 60.6],
  ["M9", 91.48, 84.6], ["M9", 91.48, 88.6], ["M9", 91.48, 92.6], ["M9", 91.48, 96.6], ["M9", 91.48, 100.6],
  ["M9", 91.48, 124.6], ["M9", 91.48, 128.6], ["M9", 91.48, 132.6], ["M9", 91.48, 136.6], ["M9", 91.48, 140.6],
  ["M9", 91.48, 164.6], ["M9", 91.48, 168.6], ["M9", 91.48, 172.6], ["M9", 91.48, 176.6], ["M9", 91.48, 180.6],
  ["M9", 134.68, 4.6], ["M9", 134.68, 8.6], ["M9", 134.68, 12.6], ["M9", 134.68, 16.6], ["M9", 134.68, 20.6],
  ["M9", 134.68, 44.6], ["M9", 134.68, 48.6], ["M9", 134.68, 52.6], ["M9", 134.68, 56.6], ["M9", 134.68, 60.6],
  ["M9", 134.68, 84.6], ["M9", 134.68, 88.6], ["M9", 134.68, 92.6], ["M9", 134.68, 96.6], ["M9", 134.68, 100.6],
  ["M9", 134.68, 124.6], ["M9", 134.68, 128.6], ["M9", 134.68, 132.6], ["M9", 134.68, 136.6], ["M9", 134.68, 140.6],
  ["M9", 134.68, 164.6], ["M9", 134.68, 168.6], ["M9", 134.68, 172.6], ["M9", 134.68, 176.6], ["M9", 134.68, 180.6],
  ["M9", 177.88, 4.6], ["M9", 177.88, 8.6], ["M9", 177.88, 12.6], ["M9", 177.88, 16.6], ["M9", 177.88, 20.6],
  ["M9", 177.88, 44.6], ["M9", 177.88, 48.6], ["M9", 177.88, 52.6], ["M9", 177.88, 56.6], ["M9", 177.88, 60.6],
  ["M9", 177.88, 84.6], ["M9", 177.88, 88.6], ["M9", 177.88, 92.6], ["M9", 177.88, 96.6], ["M9", 177.88, 100.6],
  ["M9", 177.88, 124.6], ["M9", 177.88, 128.6], ["M9", 177.88, 132.6], ["M9", 177.88, 136.6], ["M9", 177.88, 140.6],
  ["M9", 177.88, 164.6], ["M9", 177.88, 168.6], ["M9", 177.88, 172.6], ["M9", 177.88, 176.6], ["M9", 177.88, 180.6],
  ["M9", 221.08, 4.6], ["M9", 221.08, 8.6], ["M9", 221.08, 12.6], ["M9", 221.08, 16.6], ["M9", 221.08, 20.6],
  ["M9", 221.08, 44.6], ["M9", 221.08, 48.6], ["M9", 221.08, 52.6], ["M9", 221.08, 56.6], ["M9", 221.08, 60.6],
  ["M9", 221.08, 84.6], ["M9", 221.08, 88.6], ["M9", 221.08, 92.6], ["M9", 221.08, 96.6], ["M9", 221.08, 100.6],
  ["M9", 221.08, 124.6], ["M9", 221.08, 128.6], ["M9", 221.08, 132.6], ["M9", 221.08, 136.6], ["M9", 221.08, 140.6],
  ["M9", 221.08, 164.6], ["M9", 221.08, 168.6], ["M9", 221.08, 172.6], ["M9", 221.08, 176.6], ["M9", 221.08, 180.6],
  ["M9", 264.28, 4.6], ["M9", 264.28, 8.6], ["M9", 264.28, 12.6], ["M9", 264.28, 16.6], ["M9", 264.28, 20.6],
  ["M9", 264.28, 44.6], ["M9", 264.28, 48.6], ["M9", 264.28, 52.6], ["M9", 264.28, 56.6], ["M9", 264.28, 60.6],
  ["M9", 264.28, 84.6], ["M9", 264.28, 88.6], ["M9", 264.28, 92.6], ["M9", 264.28, 96.6], ["M9", 264.28, 100.6],
  ["M9", 264.28, 124.6], ["M9", 264.28, 128.6], ["M9", 264.28, 132.6], ["M9", 264.28, 136.6], ["M9", 264.28, 140.6],
  ["M9", 264.28, 164.6], ["M9", 264.28, 168.6], ["M9", 264.28, 172.6], ["M9", 264.28, 176.6], ["M9", 264.28, 180.6],
  ["M9", 307.48, 4.6], ["M9", 307.48, 8.6], ["M9", 307.48, 12.6], ["M9", 307.48, 16.6], ["M9", 307.48, 20.6],
  ["M9", 307.48, 44.6], ["M9", 307.48, 48.6], ["M9", 307.48, 52.6], ["M9", 307.48, 56.6], ["M9", 307.48, 60.6],
  ["M9", 307.48, 84.6], ["M9", 307.48, 88.6], ["M9", 307.48, 92.6], ["M9", 307.48, 96.6], ["M9", 307.48, 100.6],
  ["M9", 307.48, 124.6], ["M9", 307.48, 128.6], ["M9", 307.48, 132.6], ["M9", 307.48, 136.6], ["M9", 307.48, 140.6],
  ["M9", 307.48, 164.6], ["M9", 307.48, 168.6], ["M9", 307.48, 172.6], ["M9", 307.48, 176.6], ["M9", 307.48, 180.6]
]
