{
 "top": "pimc",
 "files": [
  "build/metal/rtl/pimc_pkg.sv",
  "build/metal/rtl/pimc_clock_gate.sv",
  "build/metal/rtl/pimc_sync.sv",
  "build/metal/rtl/pimc_reset_sync.sv",
  "build/metal/rtl/pimc_sram_256x64.sv",
  "build/metal/rtl/pimc_sram_128x64.sv",
  "build/metal/rtl/pimc_async_fifo.sv",
  "build/metal/rtl/pimc_cfg_fabric.sv",
  "build/metal/rtl/pimc_cfg_parser.sv",
  "build/metal/rtl/pimc_sat_counters.sv",
  "build/metal/rtl/pimc_cfg_registers.sv",
  "build/metal/rtl/pimc_cfg.sv",
  "build/metal/rtl/pimc_bulk.sv",
  "build/metal/rtl/pimc_nco.sv",
  "build/metal/rtl/pimc_envelope.sv",
  "build/metal/rtl/pimc_basis.sv",
  "build/metal/rtl/pimc_capwin.sv",
  "build/metal/rtl/pimc_term_select.sv",
  "build/metal/rtl/pimc_carry_save.sv",
  "build/metal/rtl/pimc_complex_multiply.sv",
  "build/metal/rtl/pimc_lane.sv",
  "build/metal/rtl/pimc_sum.sv",
  "build/metal/rtl/pimc_cordic.sv",
  "build/metal/rtl/pimc_rx.sv",
  "build/metal/rtl/pimc_divider.sv",
  "build/metal/rtl/pimc_booth_digits.sv",
  "build/metal/rtl/pimc_solver_multiply.sv",
  "build/metal/rtl/pimc_solver_select.sv",
  "build/metal/rtl/pimc_solver_engine.sv",
  "build/metal/rtl/pimc_solver.sv",
  "build/metal/rtl/pimc.sv"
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
   "build/metal/tb/pimc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload_clipped",
   "+test=partial",
   "+test=idle",
   "+test=resets",
   "+test=short_resets",
   "+test=counters",
   "+test=datapath",
   "+test=switching",
   "+test=solve_twice",
   "+test=solve_edge",
   "+test=solve_corner",
   "+test=solve_branches"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/metal/model/pimc_model.py",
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
