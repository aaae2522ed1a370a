{
 "top": "haugesund_demod",
 "files": [
  "rtl/demod_pkg.sv",
  "rtl/aon_clamps.sv",
  "rtl/chirp_rom.sv",
  "rtl/clk_gate.sv",
  "rtl/combiner.sv",
  "rtl/core_clocks.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_cmul.sv",
  "rtl/fft_engine.sv",
  "rtl/fft_final_butterfly.sv",
  "rtl/fft_load.sv",
  "rtl/frag_matcher.sv",
  "rtl/haugesund_demod.sv",
  "rtl/host_bridge.sv",
  "rtl/host_regs.sv",
  "rtl/iso_and.sv",
  "rtl/iso_or.sv",
  "rtl/match_first_free.sv",
  "rtl/match_header_check.sv",
  "rtl/out_fifo.sv",
  "rtl/peak_chan_state.sv",
  "rtl/peak_lane.sv",
  "rtl/peak_mag.sv",
  "rtl/peak_unit.sv",
  "rtl/pwr_ctrl.sv",
  "rtl/ring_bank.sv",
  "rtl/sched_perf.sv",
  "rtl/sched_table.sv",
  "rtl/sram_sp.sv",
  "rtl/sram_tp.sv",
  "rtl/sync_2ff.sv",
  "rtl/sync_reset.sv",
  "rtl/twiddle_rom.sv",
  "rtl/viterbi.sv",
  "rtl/viterbi_acs.sv",
  "rtl/viterbi_branch.sv",
  "rtl/viterbi_output.sv",
  "rtl/viterbi_queue.sv",
  "rtl/viterbi_traceback.sv",
  "rtl/viterbi_trellis.sv",
  "rtl/window_sched.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "clk_host",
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
   "port": "rst_host_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "haugesund_demod_tb",
  "files": [
   "tb/haugesund_demod_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=clean",
   "+test=long",
   "+test=workload +period_ns=8.0",
   "+test=workload +cases=tests/cases/full_load +period_ns=8.0",
   "+test=rst_core",
   "+test=rst_host",
   "+test=power",
   "+test=pwr_loss",
   "+test=errors",
   "+test=overload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/make_cases.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
