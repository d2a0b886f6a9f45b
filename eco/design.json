{
 "top": "pimc",
 "files": [
  "build/eco/rtl/pimc_pkg.sv",
  "build/eco/rtl/pimc_clock_gate.sv",
  "build/eco/rtl/pimc_sync.sv",
  "build/eco/rtl/pimc_reset_sync.sv",
  "build/eco/rtl/pimc_sram_256x64.sv",
  "build/eco/rtl/pimc_sram_128x64.sv",
  "build/eco/rtl/pimc_async_fifo.sv",
  "build/eco/rtl/pimc_cfg_fabric.sv",
  "build/eco/rtl/pimc_cfg_parser.sv",
  "build/eco/rtl/pimc_sat_counters.sv",
  "build/eco/rtl/pimc_cfg_registers.sv",
  "build/eco/rtl/pimc_cfg.sv",
  "build/eco/rtl/pimc_bulk.sv",
  "build/eco/rtl/pimc_nco.sv",
  "build/eco/rtl/pimc_envelope.sv",
  "build/eco/rtl/pimc_basis.sv",
  "build/eco/rtl/pimc_capwin.sv",
  "build/eco/rtl/pimc_term_select.sv",
  "build/eco/rtl/pimc_carry_save.sv",
  "build/eco/rtl/pimc_complex_multiply.sv",
  "build/eco/rtl/pimc_lane.sv",
  "build/eco/rtl/pimc_sum.sv",
  "build/eco/rtl/pimc_cordic.sv",
  "build/eco/rtl/pimc_rx.sv",
  "build/eco/rtl/pimc_divider.sv",
  "build/eco/rtl/pimc_booth_digits.sv",
  "build/eco/rtl/pimc_solver_multiply.sv",
  "build/eco/rtl/pimc_solver_select.sv",
  "build/eco/rtl/pimc_solver_engine.sv",
  "build/eco/rtl/pimc_solver.sv",
  "build/eco/rtl/pimc.sv"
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
   "build/eco/tb/pimc_tb.sv"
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
   "+test=commit_strobe"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/model/pimc_model.py",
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
