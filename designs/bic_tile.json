{
 "top": "bic_tile",
 "files": [
  "rtl/bic_pkg.sv",
  "rtl/bic_clock_gate.sv",
  "rtl/bic_partial_product.sv",
  "rtl/bic_complex_multiply.sv",
  "rtl/bic_rebuild.sv",
  "rtl/bic_sdf_stage.sv",
  "rtl/bic_serial_fft.sv",
  "rtl/bic_twiddle_rom.sv",
  "rtl/bic_lane_twiddle.sv",
  "rtl/bic_mixer.sv",
  "rtl/bic_squarer.sv",
  "rtl/bic_delay_line.sv",
  "rtl/bic_reorder.sv",
  "rtl/bic_equalize.sv",
  "rtl/bic_tile_control.sv",
  "rtl/bic_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.68,
   "target_ns": 0.68
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "bic_tile_main_tb",
  "files": [
   "tb/bic_tile_main_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/tile"
  ],
  "seconds": 5,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=reset",
   "+test=peaks",
   "+test=random_a",
   "+test=random_b",
   "+test=random_c",
   "+test=random_d",
   "+test=random_e",
   "+test=random_f"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/bic_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/bic_tile_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}