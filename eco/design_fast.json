{
 "top": "iwate_bf",
 "files": [
  "build/fast/src/rtl/bf_pkg.sv",
  "build/fast/src/rtl/bf_clock_gate.sv",
  "build/fast/src/rtl/bf_collar.sv",
  "build/fast/src/rtl/bf_counters.sv",
  "build/fast/src/rtl/bf_delay_store.sv",
  "build/fast/src/rtl/bf_fft.sv",
  "build/fast/src/rtl/bf_fft_butterfly.sv",
  "build/fast/src/rtl/bf_fft_cmul.sv",
  "build/fast/src/rtl/bf_fft_control.sv",
  "build/fast/src/rtl/bf_fft_split.sv",
  "build/fast/src/rtl/bf_fft_twiddle.sv",
  "build/fast/src/rtl/bf_fft_twiddle_rom.sv",
  "build/fast/src/rtl/bf_handshake.sv",
  "build/fast/src/rtl/bf_ifft.sv",
  "build/fast/src/rtl/bf_ifft_butterfly.sv",
  "build/fast/src/rtl/bf_ifft_control.sv",
  "build/fast/src/rtl/bf_ifft_product.sv",
  "build/fast/src/rtl/bf_ifft_twiddle.sv",
  "build/fast/src/rtl/bf_lane.sv",
  "build/fast/src/rtl/bf_link.sv",
  "build/fast/src/rtl/bf_match.sv",
  "build/fast/src/rtl/bf_mbist.sv",
  "build/fast/src/rtl/bf_phase.sv",
  "build/fast/src/rtl/bf_record_parser.sv",
  "build/fast/src/rtl/bf_reg_sync.sv",
  "build/fast/src/rtl/bf_regs.sv",
  "build/fast/src/rtl/bf_reset_sync.sv",
  "build/fast/src/rtl/bf_rotator.sv",
  "build/fast/src/rtl/bf_seq.sv",
  "build/fast/src/rtl/bf_sine_table.sv",
  "build/fast/src/rtl/bf_skid_buffer.sv",
  "build/fast/src/rtl/bf_spectrum_store.sv",
  "build/fast/src/rtl/bf_sram_128x64.sv",
  "build/fast/src/rtl/bf_sram_2048x39.sv",
  "build/fast/src/rtl/bf_sram_256x256.sv",
  "build/fast/src/rtl/bf_sram_256x64.sv",
  "build/fast/src/rtl/bf_stream_in.sv",
  "build/fast/src/rtl/bf_sync2.sv",
  "build/fast/src/rtl/bf_tree.sv",
  "build/fast/src/rtl/bf_voxel_out.sv",
  "build/fast/src/rtl/iwate_bf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.625,
   "target_ns": 0.625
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
   "build/fast/src/tb/iwate_bf_tb.sv"
  ],
  "inc": [
   "build/fast/src/tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mbist +flip=g_lane[1].u_lane.u_ref_store.g_macro[2].:85:37:66700,g_lane[1].u_lane.u_delay_store.g_macro[2].:85:200:66700,u_fft.g_memory[5].:85:63:66700,u_ifft.g_bank[6].:85:1:66700,g_lane[0].u_lane.u_echo_store.g_macro[2].:1500:0:80100",
   "+test=mbist_fault +stuck_macro=g_lane[1].u_lane.u_ref_store.g_macro[1]. +stuck_bit=5 +stuck_value=1 +stuck_word=2002 +fail_kind=ref +fail_lane=1 +fail_index=1",
   "+test=mbist_fault +stuck_macro=u_macro +stuck_bit=0 +stuck_value=0 +fail_kind=all",
   "+test=bist_guard +stuck_macro=u_ifft.g_bank[1]. +stuck_bit=40 +stuck_value=0 +stuck_word=118",
   "+test=lost_shot",
   "+test=config +stuck_macro=g_lane[0].u_lane.u_delay_store.g_macro[3]. +stuck_bit=130 +stuck_value=1 +stuck_word=237",
   "+test=reset_core +flip=g_lane[1].u_lane.u_echo_store.g_macro[3].:2000:20:13100,u_ifft.g_bank[3].:127:62:52100,g_lane[0].u_lane.u_ref_store.g_macro[3].:2047:9:121000",
   "+test=reset_reg +stuck_macro=g_lane[1].u_lane.u_echo_store.g_macro[2]. +stuck_bit=21 +stuck_value=0 +stuck_word=1965",
   "+test=saturate +stuck_macro=g_lane[0].u_lane.u_echo_store.g_macro[3]. +stuck_bit=38 +stuck_value=1",
   "+test=marker_hold +stuck_macro=u_fft.g_memory[7]. +stuck_bit=32 +stuck_value=0 +stuck_word=218",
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
   "constraints/fast/func.sdc"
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
