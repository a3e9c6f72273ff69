{
 "top": "goldsinny_nnc",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/table_sram.sv",
  "rtl/weight_sram.sv",
  "rtl/tower_lane.sv",
  "rtl/tower_store.sv",
  "rtl/cluster_finder.sv",
  "rtl/mac_row.sv",
  "rtl/mac_array.sv",
  "rtl/output_layer.sv",
  "rtl/axi_slave.sv",
  "rtl/config_regs.sv",
  "rtl/nnc_control.sv",
  "rtl/goldsinny_nnc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.924,
   "target_ns": 0.924
  },
  {
   "port": "axi_clk",
   "period_ns": 1.848,
   "target_ns": 1.848
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "goldsinny_nnc_tb",
  "files": [
   "tb/goldsinny_nnc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=context",
   "+test=cuts",
   "+test=status",
   "+test=registers",
   "+test=cluster",
   "+test=arithmetic",
   "+test=core_reset",
   "+test=axi_reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/goldsinny_nnc.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Fast triggering in high-energy physics experiments using hardware neural networks"
  ]
 }
}
