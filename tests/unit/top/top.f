rtl/bic_pkg.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeregfile_64x64.sv
tests/models/ICGx1_ASAP7_75t_R.sv
rtl/bic_apb.sv
rtl/bic_apb_clk.sv
rtl/bic_apb_pclk.sv
rtl/bic_clock_gate.sv
rtl/bic_complex_multiply.sv
rtl/bic_delay_line.sv
rtl/bic_equalize.sv
rtl/bic_fwd_network.sv
rtl/bic_input.sv
rtl/bic_inv_network.sv
rtl/bic_lane_twiddle.sv
rtl/bic_memories.sv
rtl/bic_mixer.sv
rtl/bic_net_butterfly.sv
rtl/bic_net_carry_save_butterfly.sv
rtl/bic_net_compressor.sv
rtl/bic_net_half_butterfly.sv
rtl/bic_net_product.sv
rtl/bic_net_twiddle.sv
rtl/bic_output.sv
rtl/bic_partial_product.sv
rtl/bic_rebuild.sv
rtl/bic_regfile_64x64.sv
rtl/bic_reorder.sv
rtl/bic_reset_ctrl.sv
rtl/bic_reset_pipeline.sv
rtl/bic_reset_sync.sv
rtl/bic_reset_stage.sv
rtl/bic_sdf_stage.sv
rtl/bic_sequencer.sv
rtl/bic_serial_fft.sv
rtl/bic_squarer.sv
rtl/bic_sram_64x256.sv
rtl/bic_sync.sv
rtl/bic_tap_stage.sv
rtl/bic_twiddle_rom.sv
rtl/bic_tile.sv
rtl/bic_tile_control.sv
rtl/bic_top.sv
tests/unit/top/tb_bic_top.sv
