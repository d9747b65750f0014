rtl/mmse_pkg.sv
rtl/mmse_clock_gate.sv
rtl/mmse_sync.sv
rtl/mmse_reset_sync.sv
rtl/mmse_sram_factor_256x128.sv
rtl/mmse_sram_factor_256x64.sv
rtl/mmse_sram_factor_256x32.sv
rtl/mmse_sram_regfile.sv
rtl/mmse_pingpong.sv
rtl/mmse_input_ring.sv
rtl/mmse_factor_store.sv
rtl/mmse_stream_in.sv
rtl/mmse_prefix_adder.sv
rtl/mmse_cordic_diag.sv
rtl/mmse_cordic_offdiag.sv
rtl/mmse_reciprocal.sv
rtl/mmse_rotation_array.sv
rtl/mmse_cmac_lane.sv
rtl/mmse_forward_subst.sv
rtl/mmse_back_subst.sv
rtl/mmse_stream_out.sv
rtl/mmse_sequencer.sv
rtl/mmse_core_link.sv
rtl/mmse_ahb_regs.sv
rtl/sezana_mmse.sv
