{
 "top": "iwate_bf",
 "files": [
  "rtl/bf_pkg.sv",
  "rtl/bf_clock_gate.sv",
  "rtl/bf_collar.sv",
  "rtl/bf_counters.sv",
  "rtl/bf_delay_store.sv",
  "rtl/bf_fft.sv",
  "rtl/bf_fft_butterfly.sv",
  "rtl/bf_fft_cmul.sv",
  "rtl/bf_fft_control.sv",
  "rtl/bf_fft_split.sv",
  "rtl/bf_fft_twiddle.sv",
  "rtl/bf_fft_twiddle_rom.sv",
  "rtl/bf_handshake.sv",
  "rtl/bf_ifft.sv",
  "rtl/bf_ifft_butterfly.sv",
  "rtl/bf_ifft_control.sv",
  "rtl/bf_ifft_product.sv",
  "rtl/bf_ifft_twiddle.sv",
  "rtl/bf_lane.sv",
  "rtl/bf_link.sv",
  "rtl/bf_match.sv",
  "rtl/bf_mbist.sv",
  "rtl/bf_phase.sv",
  "rtl/bf_record_parser.sv",
  "rtl/bf_reg_sync.sv",
  "rtl/bf_regs.sv",
  "rtl/bf_reset_sync.sv",
  "rtl/bf_rotator.sv",
  "rtl/bf_seq.sv",
  "rtl/bf_sine_table.sv",
  "rtl/bf_skid_buffer.sv",
  "rtl/bf_spectrum_store.sv",
  "rtl/bf_sram_128x64.sv",
  "rtl/bf_sram_2048x39.sv",
  "rtl/bf_sram_256x256.sv",
  "rtl/bf_sram_256x64.sv",
  "rtl/bf_stream_in.sv",
  "rtl/bf_sync2.sv",
  "rtl/bf_tree.sv",
  "rtl/bf_voxel_out.sv",
  "rtl/iwate_bf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.68,
   "target_ns": 0.68
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "iwate_bf_tb",
  "files": [
   "tb/iwate_bf_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mbist",
   "+test=mbist_fault +stuck_macro=g_lane[1].u_lane.u_ref_store.g_macro[1]. +stuck_bit=5 +stuck_value=1 +fail_kind=ref +fail_lane=1 +fail_index=1",
   "+test=mbist_fault +stuck_macro=u_macro +stuck_bit=0 +stuck_value=0 +fail_kind=all",
   "+test=bist_guard",
   "+test=lost_shot",
   "+test=config",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=saturate +stuck_macro=g_lane[0].u_lane.u_echo_store.g_macro[3]. +stuck_bit=38 +stuck_value=1",
   "+test=marker_hold",
   "+test=ready_toggle"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/iwate_bf_model.py",
 "macros": [
  "fakeram7_2048x39",
  "fakeram7_256x256",
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "line_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Three-Dimensional Ultrasound Imaging Utilizing Hardware Accelerator Based on FPGA (Satoh et al.)"
  ]
 }
}