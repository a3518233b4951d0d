rtl/bic_sync.sv
rtl/bic_reset_sync.sv
rtl/bic_reset_stage.sv
rtl/bic_clock_gate.sv
rtl/bic_reset_ctrl.sv
rtl/bic_apb_pclk.sv
rtl/bic_apb_clk.sv
rtl/bic_apb.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/unit/apb/tb_bic_apb.sv
