{
 "top": "cobar_cms",
 "files": [
  "rtl/cms_pkg.sv",
  "rtl/cms_clock_gate.sv",
  "rtl/cms_tile_tag_group.sv",
  "rtl/cms_tile_tags.sv",
  "rtl/cms_tile_wbuf.sv",
  "rtl/cms_tile_refill.sv",
  "rtl/cms_tile_barrier.sv",
  "rtl/cms_tile_xbar.sv",
  "rtl/cms_tile.sv",
  "rtl/cms_sync.sv",
  "rtl/cms_reset_sync.sv",
  "rtl/cms_l1_ram.sv",
  "rtl/cms_bank_ram.sv",
  "rtl/cms_bank.sv",
  "rtl/cms_xbar_fifo.sv",
  "rtl/cms_xbar_arbiter.sv",
  "rtl/cms_xbar_port.sv",
  "rtl/cms_xbar.sv",
  "rtl/cms_barrier.sv",
  "rtl/cms_bist.sv",
  "rtl/cms_apb.sv",
  "rtl/cms_regs.sv",
  "rtl/cms_dma_fifo.sv",
  "rtl/cms_dma_burst.sv",
  "rtl/cms_dma_output.sv",
  "rtl/cms_dma.sv",
  "rtl/cobar_cms.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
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
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cms_tb",
  "files": [
   "tb/cms_ref_model.sv",
   "tb/cms_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=barrier",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_crossing",
   "+test=bist",
   "+test=flush",
   "+test=dma",
   "+test=dma_burst",
   "+test=cases",
   "+test=random +seed=1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/cms_ref_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64",
  "cms_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cobar_cms.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}