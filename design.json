{
 "top": "rsd_chip",
 "files": [
  "rtl/rsd_gf_pkg.sv",
  "rtl/rsd_async_fifo.sv",
  "rtl/rsd_buffers.sv",
  "rtl/rsd_chien.sv",
  "rtl/rsd_chien_word.sv",
  "rtl/rsd_chip.sv",
  "rtl/rsd_clock_gate.sv",
  "rtl/rsd_clock_mux.sv",
  "rtl/rsd_core.sv",
  "rtl/rsd_correct.sv",
  "rtl/rsd_pad_in.sv",
  "rtl/rsd_pad_out.sv",
  "rtl/rsd_regs.sv",
  "rtl/rsd_rx.sv",
  "rtl/rsd_solver.sv",
  "rtl/rsd_solver_roots.sv",
  "rtl/rsd_solver_unit.sv",
  "rtl/rsd_solver_window.sv",
  "rtl/rsd_spi.sv",
  "rtl/rsd_sram_256x32.sv",
  "rtl/rsd_sync.sv",
  "rtl/rsd_syndrome.sv",
  "rtl/rsd_test_mux.sv",
  "rtl/rsd_tx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.299,
   "target_ns": 7.299
  },
  {
   "port": "rx_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "spi_sclk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rsd_tb",
  "files": [
   "tb/rsd_tb_pkg.sv",
   "tb/rsd_spi_host.sv",
   "tb/rsd_tx_monitor.sv",
   "tb/rsd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=bursts",
   "+test=fallback",
   "+test=framing",
   "+test=reset_hard",
   "+test=reset_soft",
   "+test=reset_spi",
   "+test=spi",
   "+test=underrun +core_percent=125",
   "+test=test_mode",
   "+test=soft_reset_disabled",
   "+test=reset_release"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rsd_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/flow.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Hybrid Coding Systems Study, final report, sections 2.3.3 and 2.5.5",
   "Channel Coding, chapter 8, section 8.3"
  ]
 }
}
