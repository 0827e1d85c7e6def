{
 "top": "tain_pwo",
 "files": [
  "rtl/common/pwo_pkg.sv",
  "rtl/common/pwo_clock_gate.sv",
  "rtl/common/pwo_ram_check.sv",
  "rtl/common/pwo_ram_data.sv",
  "rtl/common/pwo_ram_window.sv",
  "rtl/common/pwo_ring_node.sv",
  "rtl/common/pwo_sync.sv",
  "rtl/slice/pwo_slice.sv",
  "rtl/slice/pwo_slice_correct.sv",
  "rtl/slice/pwo_slice_order.sv",
  "rtl/slice/pwo_slice_queue.sv",
  "rtl/slice/pwo_slice_recall.sv",
  "rtl/slice/pwo_slice_request.sv",
  "rtl/slice/pwo_slice_slots.sv",
  "rtl/slice/pwo_slice_window.sv",
  "rtl/slice/pwo_slice_writeback.sv",
  "rtl/top/pwo_allocator.sv",
  "rtl/top/pwo_broadcast_stage.sv",
  "rtl/top/pwo_port_buffer.sv",
  "rtl/top/pwo_release_sequencer.sv",
  "rtl/top/tain_pwo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tain_pwo_tb",
  "files": [
   "tb/pwo_tb_pkg.sv",
   "tb/pwo_tb_ring.sv",
   "tb/tain_pwo_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=sustained",
   "+test=quarter",
   "+test=idle",
   "+test=collide",
   "+test=ecc",
   "+test=backpressure",
   "+test=sparse",
   "+test=wrap",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=ring",
   "+test=recall"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/pwo_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_64x64",
  "fakeram_256x128",
  "pwo_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/tain_pwo_func.sdc",
   "constraints/tain_pwo_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_writes_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
