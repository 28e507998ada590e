{
 "top": "banian_msd",
 "files": [
  "rtl/msd_clock_gate.sv",
  "rtl/msd_chest_in.sv",
  "rtl/msd_csr.sv",
  "rtl/msd_det_bits.sv",
  "rtl/msd_det_hold.sv",
  "rtl/msd_det_slice.sv",
  "rtl/msd_det_branch.sv",
  "rtl/msd_det_candidates.sv",
  "rtl/msd_det_context.sv",
  "rtl/msd_det_normalize.sv",
  "rtl/msd_det_rotate.sv",
  "rtl/msd_det_select.sv",
  "rtl/msd_detector.sv",
  "rtl/msd_llr_out.sv",
  "rtl/msd_packet_ctrl.sv",
  "rtl/msd_qr_argmin.sv",
  "rtl/msd_qr_norm.sv",
  "rtl/msd_qr_normalize.sv",
  "rtl/msd_qr_project.sv",
  "rtl/msd_qr_rsqrt.sv",
  "rtl/msd_qr_engine.sv",
  "rtl/msd_reset_sync.sv",
  "rtl/msd_sram.sv",
  "rtl/msd_tone_store.sv",
  "rtl/banian_msd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "csr_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "banian_msd_tb",
  "files": [
   "tb/msd_tb_pkg.sv",
   "tb/banian_msd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=constellations",
   "+test=backpressure",
   "+test=follow",
   "+test=core_reset",
   "+test=csr_reset",
   "+test=no_data",
   "+test=abort",
   "+test=framing",
   "+test=registers",
   "+test=test_mode",
   "+test=tag_reuse"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/msd_model.py",
 "macros": [
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Jung, Design and Implementation of Efficient Symbol Detector for MIMO Spatial Multiplexing Systems, Sections III and IV"
  ]
 }
}