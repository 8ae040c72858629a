{
 "top": "honeyguide_dpd",
 "files": [
  "rtl/dpd_pkg.sv",
  "rtl/p_schedule_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/mbist_collar.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/coef_ram_64x64.sv",
  "rtl/reg_interface.sv",
  "rtl/core_bridge.sv",
  "rtl/envelope_unit.sv",
  "rtl/basis_term.sv",
  "rtl/carrier_frontend.sv",
  "rtl/sample_control.sv",
  "rtl/basis_generator.sv",
  "rtl/term_regfile.sv",
  "rtl/kernel_lane.sv",
  "rtl/coef_store.sv",
  "rtl/correction_output.sv",
  "rtl/capture_buffer.sv",
  "rtl/core_control.sv",
  "rtl/mbist_controller.sv",
  "rtl/rls_multiplier.sv",
  "rtl/rls_complex_mac.sv",
  "rtl/rls_round.sv",
  "rtl/rls_seed_table.sv",
  "rtl/rls_matrix_update.sv",
  "rtl/p_store.sv",
  "rtl/rls_update_engine.sv",
  "rtl/honeyguide_dpd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.8138,
   "target_ns": 0.8138
  },
  {
   "port": "clk_cfg",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "honeyguide_dpd_tb",
  "files": [
   "tb/honeyguide_dpd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=coefficients",
   "+test=band_delay",
   "+test=preload",
   "+test=freeze",
   "+test=reset_values",
   "+test=reset_adapt",
   "+test=mbist_pass",
   "+test=mbist_faults +fault0=capture_bank0:sa1:00:127 +fault1=capture_bank1:sa0:ff:0 +fault2=p_bank0:sa1:5a:63 +fault3=p_bank1:sa1:a5:36 +fault4=p_bank2:sa1:00:17 +fault5=p_bank3:sa0:c3:31 +fault6=coef_lane0:sa0:3f:40",
   "+test=mbist_rules +fault0=coef_lane0:cfdown1:0a:7:3f +fault1=p_bank1:cfup1:7e:50:40 +fault2=p_bank2:cfup0:21:9:70 +fault3=p_bank3:bridge:c7:20:21"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/dpd.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "sample_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "The Design of a Reconfigurable Continuous-Flow Mixed-Radix FFT Processor"
  ]
 }
}
