rtl/bic_pkg.sv
rtl/bic_clock_gate.sv
tests/models/ICGx1_ASAP7_75t_R.sv
rtl/bic_partial_product.sv
rtl/bic_complex_multiply.sv
rtl/bic_rebuild.sv
rtl/bic_sdf_stage.sv
rtl/bic_serial_fft.sv
rtl/bic_twiddle_rom.sv
rtl/bic_lane_twiddle.sv
rtl/bic_mixer.sv
rtl/bic_squarer.sv
rtl/bic_delay_line.sv
rtl/bic_reorder.sv
rtl/bic_equalize.sv
rtl/bic_tile_control.sv
rtl/bic_tile.sv
tests/unit/tile/tb_bic_tile.sv
