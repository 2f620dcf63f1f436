{
 "top": "vicosa_cbr",
 "files": [
  "rtl/cbr_ahb.sv",
  "rtl/cbr_aligner.sv",
  "rtl/cbr_block_pool.sv",
  "rtl/cbr_buffer.sv",
  "rtl/cbr_clock_buffer.sv",
  "rtl/cbr_clock_delay.sv",
  "rtl/cbr_clock_mux.sv",
  "rtl/cbr_clock_reset.sv",
  "rtl/cbr_csr.sv",
  "rtl/cbr_egress.sv",
  "rtl/cbr_gearbox.sv",
  "rtl/cbr_hec.sv",
  "rtl/cbr_merge.sv",
  "rtl/cbr_merge_table.sv",
  "rtl/cbr_parser.sv",
  "rtl/cbr_reader.sv",
  "rtl/cbr_reassembly.sv",
  "rtl/cbr_regfile_64x64.sv",
  "rtl/cbr_reset_sync.sv",
  "rtl/cbr_sram_256x32.sv",
  "rtl/cbr_sram_256x64.sv",
  "rtl/cbr_sync.sv",
  "rtl/cbr_test_select.sv",
  "rtl/cbr_writer.sv",
  "rtl/vicosa_cbr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_root",
   "period_ns": 0.88889,
   "target_ns": 0.88889
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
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
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vicosa_cbr_tb",
  "files": [
   "tb/cbr_ref_model.sv",
   "tb/vicosa_cbr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=1",
   "+test=mixed +seed=1",
   "+test=striped +seed=1",
   "+test=errors +seed=1",
   "+test=loss +seed=1",
   "+test=full +seed=1",
   "+test=ahb +seed=1",
   "+test=reset_datapath +seed=1",
   "+test=reset_ahb +seed=1",
   "+test=reset_min +seed=1",
   "+test=backpressure +seed=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/cbr_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/vicosa_cbr_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_commits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
