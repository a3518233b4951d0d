rtl/bic_pkg.sv
rtl/bic_clock_gate.sv
tests/models/ICGx1_ASAP7_75t_R.sv
rtl/bic_tap_stage.sv
tests/unit/tap/tb_bic_tap_stage.sv
