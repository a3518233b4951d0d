rtl/bic_pkg.sv
rtl/bic_clock_gate.sv
rtl/bic_net_butterfly.sv
rtl/bic_net_half_butterfly.sv
rtl/bic_net_carry_save_butterfly.sv
rtl/bic_net_compressor.sv
rtl/bic_net_product.sv
rtl/bic_net_twiddle.sv
rtl/bic_fwd_network.sv
rtl/bic_inv_network.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/unit/network/tb_bic_network.sv
