rtl/dpd_pkg.sv
rtl/p_schedule_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/mbist_collar.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/coef_ram_64x64.sv
rtl/reg_interface.sv
rtl/core_bridge.sv
rtl/envelope_unit.sv
rtl/basis_term.sv
rtl/carrier_frontend.sv
rtl/sample_control.sv
rtl/basis_generator.sv
rtl/term_regfile.sv
rtl/kernel_lane.sv
rtl/coef_store.sv
rtl/correction_output.sv
rtl/capture_buffer.sv
rtl/core_control.sv
rtl/mbist_controller.sv
rtl/rls_multiplier.sv
rtl/rls_complex_mac.sv
rtl/rls_round.sv
rtl/rls_seed_table.sv
rtl/rls_matrix_update.sv
rtl/p_store.sv
rtl/rls_update_engine.sv
rtl/honeyguide_dpd.sv
