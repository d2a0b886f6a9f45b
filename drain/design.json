{
 "top": "pimc",
 "files": [
  "build/drain/rtl/pimc_pkg.sv",
  "build/drain/rtl/pimc_clock_gate.sv",
  "build/drain/rtl/pimc_sync.sv",
  "build/drain/rtl/pimc_reset_sync.sv",
  "build/drain/rtl/pimc_sram_256x64.sv",
  "build/drain/rtl/pimc_sram_128x64.sv",
  "build/drain/rtl/pimc_async_fifo.sv",
  "build/drain/rtl/pimc_cfg_fabric.sv",
  "build/drain/rtl/pimc_cfg_parser.sv",
  "build/drain/rtl/pimc_sat_counters.sv",
  "build/drain/rtl/pimc_cfg_registers.sv",
  "build/drain/rtl/pimc_cfg.sv",
  "build/drain/rtl/pimc_bulk.sv",
  "build/drain/rtl/pimc_nco.sv",
  "build/drain/rtl/pimc_envelope.sv",
  "build/drain/rtl/pimc_basis.sv",
  "build/drain/rtl/pimc_capwin.sv",
  "build/drain/rtl/pimc_term_select.sv",
  "build/drain/rtl/pimc_carry_save.sv",
  "build/drain/rtl/pimc_complex_multiply.sv",
  "build/drain/rtl/pimc_lane.sv",
  "build/drain/rtl/pimc_sum.sv",
  "build/drain/rtl/pimc_cordic.sv",
  "build/drain/rtl/pimc_rx.sv",
  "build/drain/rtl/pimc_divider.sv",
  "build/drain/rtl/pimc_booth_digits.sv",
  "build/drain/rtl/pimc_solver_multiply.sv",
  "build/drain/rtl/pimc_solver_select.sv",
  "build/drain/rtl/pimc_solver_engine.sv",
  "build/drain/rtl/pimc_solver.sv",
  "build/drain/rtl/pimc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.67817,
   "target_ns": 0.67817
  },
  {
   "port": "clk_fabric",
   "period_ns": 4.06901,
   "target_ns": 4.06901
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fabric_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pimc_tb",
  "files": [
   "sim/fakeram_256x64.sv",
   "sim/fakeram7_128x64.sv",
   "build/drain/tb/pimc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload_clipped",
   "+test=resets",
   "+test=short_resets",
   "+test=counters",
   "+test=datapath",
   "+test=switching",
   "+test=solve_twice",
   "+test=solve_edge",
   "+test=solve_corner",
   "+test=solve_branches",
   "+test=crossings",
   "+test=capture_enable"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/drain/model/pimc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pimc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_rx_samples_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
