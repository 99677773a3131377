{
 "top": "vision_array",
 "files": [
  "rtl/reset_sync.v",
  "rtl/sync_cell.v",
  "rtl/clock_gate.v",
  "rtl/line_store_ram.v",
  "rtl/line_store.v",
  "rtl/pe.v",
  "rtl/pe_cluster.v",
  "rtl/instr_store_ram.v",
  "rtl/instr_link.v",
  "rtl/sequencer.v",
  "rtl/broadcast.v",
  "rtl/fifo_ram.v",
  "rtl/ingress_write.v",
  "rtl/ingress_read.v",
  "rtl/ingress_fifo.v",
  "rtl/line_writer.v",
  "rtl/egress_packer.v",
  "rtl/reg_port.v",
  "rtl/revision_tie.v",
  "rtl/csr.v",
  "rtl/vision_array.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_pix",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "clk_reg",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_pix_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vision_array_tb",
  "files": [
   "tb/vision_array_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=ops",
   "+test=workload",
   "+test=kernel,morph,register_reset",
   "+test=linestore,short_resets",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=backpressure,overrun",
   "+test=ingress_errors,dropped",
   "+test=ingress_errors,dropped +seed=2",
   "+test=resets,restart",
   "+test=resets +seed=2 +case=morph"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/vision_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_2048x39",
  "fakeregfile_128x64",
  "pe_cluster"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/vision_array/config.mk",
  "sdc": [
   "constraints/vision_array_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_macs_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Configurable 3D-integrated focal-plane cellular sensor-processor array architecture"
  ]
 }
}
