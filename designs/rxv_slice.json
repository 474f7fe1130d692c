{
 "top": "rxv_slice",
 "files": [
  "rtl/rxv_pkg.sv",
  "rtl/rxv_clock_gate.sv",
  "rtl/rxv_reset_sync.sv",
  "rtl/rxv_ring_node.sv",
  "rtl/rxv_slice.sv",
  "rtl/rxv_slice_advance.sv",
  "rtl/rxv_slice_classify.sv",
  "rtl/rxv_slice_fifo.sv",
  "rtl/rxv_slice_first_zero.sv",
  "rtl/rxv_slice_front.sv",
  "rtl/rxv_slice_loop.sv",
  "rtl/rxv_slice_results.sv",
  "rtl/rxv_slice_ring.sv",
  "rtl/rxv_slice_sack.sv",
  "rtl/rxv_slice_sweep.sv",
  "rtl/rxv_slice_tables.sv",
  "rtl/rxv_sram_256x128.sv",
  "rtl/rxv_sram_256x64.sv",
  "rtl/rxv_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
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
  "top": "rxv_tb",
  "files": [
   "rtl/rxv_regfile_64x64.sv",
   "rtl/core_pll.sv",
   "rtl/rxv_hub.sv",
   "rtl/rxv_hub_input.sv",
   "rtl/rxv_hub_queue.sv",
   "rtl/rxv_hub_ring.sv",
   "rtl/rxv_hub_setup.sv",
   "rtl/rxv_top.sv",
   "rtl/rxv_top_capture.sv",
   "rtl/rxv_top_merge.sv",
   "rtl/rxv_top_order.sv",
   "rtl/rxv_top_output.sv",
   "rtl/rxv_top_pll_control.sv",
   "rtl/rxv_top_ring.sv",
   "rtl/rxv_top_sleep.sv",
   "tb/rxv_tb_model.sv",
   "tb/rxv_tb_ring.sv",
   "tb/rxv_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=same_qp",
   "+test=idle",
   "+test=backpressure",
   "+test=window",
   "+test=ring",
   "+test=sleep",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_pll",
   "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/rxv_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "tools/pnr.mk",
  "sdc": [
   "constraints/rxv_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}